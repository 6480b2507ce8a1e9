Release 2.3, clean clone
========================

The release run took a clean clone of commit 03a85e5, beside the folder that
holds the locked files, with an empty build folder, and ran ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff``, ``make bus-plan`` and the
top-level check of the views at 889 ps. The flow rebuilt the 2.1 layout byte
for byte (DEF SHA-256 beginning ``e1f2172e82dc6f05``), and the ECO 3 stage
rebuilt the 2.3 layout of the main build byte for byte (``136421ade2079960``).
``make signoff`` took 106 minutes at 8 threads and ended with 0.

.. code-block:: text

   SIGNOFF PASS mre_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS mre_fast_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS mre_eco3: 31 passed; not applicable: antenna, rebuilt, levels
   check: all passed
   spares: pass 50 complete clusters, 2 spares in use and every other one tied, 2.05% of the cells, reach 27.1 um
   eco3 table: pass, releases 2.1 2.2 2.3, every slack positive
   gds masks: masks that differ: V1 M2 V2 M3 V3 M4
   ndr spacing: PASS on 6 layers (2 s)
   eco3 drc: PASS, no violation touches a changed net, and the others are the start's
   eco3-checks: every check passed on the ECO 3 layout and the copy
   review: every one of the 52 rows is covered by a passing run

All four configurations passed the release bars with nothing open. The lock
check compared the twelve locked files, and the record check held each
configuration's figures to ``signoff.csv``. The frozen check of both ECO 3
configurations held ports, pins, pin order, outline, base layers, clock tree
and the layers V4 to M9 (16 of 16), with the goals at 0 cells added, removed,
resized and moved and 9 nets rerouted. Each configuration's faults failed the
runs that they must fail: ``keep_ttl`` in the ECO configurations.

``make handoff`` then wrote every view from the 2.3 database into
``build/eco3/handoff`` and passed every check on it in 4.2 minutes. The
top-level check held every port:

.. code-block:: text

   top check: SS (setup): 1859 ports timed on both sides and 20 on neither, top minus flat from +1.77 ps (eg_desc[55]) to +2.27 ps (hwdata[30]), largest +2.27 ps at hwdata[30]
   top check: FF (hold): 1859 ports timed on both sides and 20 on neither, top minus flat from +0.78 ps (eg_hdr[181]) to +1.12 ps (ing_data[68]), largest +1.12 ps at ing_data[68]
   top check: every port and group within the tolerance
   handoff: every view is in build/eco3/handoff and matches the block's sign-off

The same check at 889 ps (``VIEWS_SDC=constraints/mre_func.sdc`` against the
``mre_eco3`` sign-off) passed with the same ranges. ``make bus-plan`` wrote
doc/bus_plan.rst from the 2.3 database. The bad cases of the project's checks
(the ``-bad`` targets) were not run in this run; each was seen failing in the
main build when it was written.

A first release run
-------------------

A first run of the same kind on commit 6e2bea8 (107 minutes) gave ``SIGNOFF
PASS`` for ``mre_fast``, ``mre`` and ``mre_fast_eco3``, and every project
check and the review passed, but ``mre_eco3`` failed its fault check:

.. code-block:: text

   ERROR faults       0 of 1 items passed, 5 s
           error eco2_keep_ttl: the project could not be copied: [Errno 28] No space left on device: ...
   SIGNOFF FAIL mre_eco3 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The machine's disk had filled with the build folders of earlier runs, which
were then removed. ``make handoff`` of that run stopped too, because the
sign-off's export of the 2.3 DEF differed from the DEF in the trailing blanks
of seven lines of ``rd_out[53]``'s net, which the splice had dropped:

.. code-block:: text

   handoff-parasitics: FAIL the sign-off under build/signoff/fast_eco3 was not run on build/eco3/final/mre.def: run it on this layout first

Commit 03a85e5 makes the splice keep both files' lines as written, and this
run is the release run of that commit. Neither the layout's content nor any
figure changed.

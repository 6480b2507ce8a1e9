Release 2.2, clean clone
========================

The release run took a clean clone of commit e3ee69b, beside the folder that
holds the locked files, with an empty build folder, and ran ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make bus-plan``, and the
top-level check of the views at 889 ps. The flow rebuilt the 2.1 layout byte
for byte (DEF SHA-256 beginning ``e1f2172e82dc6f05``), and the ECO stage
rebuilt run 27's 2.2 layout byte for byte (``d9b10e6ecf94e10d``), so every
figure equals runs 25 and 27. ``make signoff`` took 115 minutes at 8 threads
and ended with 0.

.. code-block:: text

   SIGNOFF PASS mre_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS mre_fast_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS mre_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   check: all passed
   spares: pass 50 complete clusters, 0 spares in use and every other one tied, 2.05% of the cells, reach 27.1 um
   mutant 96: PROVED by profile-96 (93 s)
   clock-report: every corner passed against constraints/mre_func.sdc
   scan-sim: every chain shifts in the final netlists
   spares: pass 50 complete clusters, 2 spares in use and every other one tied, 2.05% of the cells, reach 27.1 um
   mutant 96: PROVED by profile-96 (41 s)
   eco2 table: pass, every slack positive
   gds masks: masks that differ: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   eco2-checks: every check passed on the ECO's layout and copy
   review: every one of the 42 rows is covered by a passing run

All four configurations passed the release bars with nothing open. The lock
check compared the ten locked files, the record check held each
configuration's figures within 2% of ``signoff.csv`` (17 of 17 items), and the
frozen check of both ECO configurations kept ports, pins, pin order, outline,
base layers and clock tree (6 of 6), with the goals at 0 cells added, removed,
resized and moved and 9 nets rerouted. Each configuration's faults failed the
runs that they must fail: ``keep_ttl`` in the ECO configurations. The ECO
copy's bench printed the 25 vectors whose expected output 2.1's rule would
change.

``make handoff`` then wrote every view from the 2.2 database into
``build/eco2/handoff`` and passed every check on it in 3.2 minutes. The
abstract and both latency files equal 2.1's byte for byte, and the SDCs differ
from 2.1's in their first line (the layout and commit they were written for).
The top-level check held every port:

.. code-block:: text

   top check: SS (setup): 1859 ports timed on both sides and 20 on neither, top minus flat from +1.78 ps (eg_desc[55]) to +2.27 ps (hwdata[30]), largest +2.27 ps at hwdata[30]
   top check: FF (hold): 1859 ports timed on both sides and 20 on neither, top minus flat from +0.78 ps (eg_hdr[181]) to +1.12 ps (ing_data[68]), largest +1.12 ps at ing_data[68]
   top check: every port and group within the tolerance
   handoff: every view is in build/eco2/handoff and matches the block's sign-off

The same check at 889 ps (``VIEWS_SDC=constraints/mre_func.sdc`` against the
``mre_eco2`` sign-off) passed with the same ranges. ``make bus-plan`` wrote
doc/bus_plan.rst, which differs from 2.1's in its run line and in one
segment's slack (260.0 to 260.1 ps, the VLAN map reads). The hand-off's bad
cases (``make handoff-bad``) were not run in this run; each was seen failing
when it was written.

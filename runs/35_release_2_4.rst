Release 2.4, clean clone
========================

The release run took a clean clone of commit 2ba1201 beside the folder that
holds the locked files, with an empty build folder, and ran ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff``, ``make bus-plan`` and the
top-level check at 889 ps. The flow rebuilt run 33's layout byte for byte
(DEF SHA-256 beginning ``236f3984b51913da``), and every figure equals run
34's. ``make signoff`` took 25 minutes at 8 threads and ended with 0, and the
hand-off, the bus plan and the 889 ps top check 2 minutes more.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 124 s
   PASS  mutants      7 of 7 items passed, 185 s
   PASS  faults       4 of 4 items passed, 59 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mre_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   clock-report: every corner passed against constraints/mre_fast_func.sdc
   clock-report: every corner passed against constraints/mre_func.sdc
   clock-slew: every pin within the limit in every mode and corner
   check: all passed
   vt: pass SLVT share 7.24% of cells, at most 25%
   scan: PASS 16 chains
   spares: pass 50 complete clusters, 0 spares in use and every other one tied, 2.14% of the cells, reach 28.6 um
   xcheck: PASS
   mutant 14: PROVED on the committed RTL by request, sequencer-14, walker, editor (13 s)
   mutant 23: PROVED on the committed RTL by request, sequencer-23, walker, editor (13 s)
   mutant 30: PROVED on the committed RTL by lifecycle, tracker-30 (67 s)
   mutant 96: PROVED on the committed RTL by profile-96 (12 s)
   review: every one of the 44 rows is covered by a passing run

Both configurations passed the release bars with nothing open. The lock check
compared the limits files and release 2.1's edit vectors in ``tests/cases``,
and the record check found all 17 figures of each within 2% of
``signoff.csv``, which run 34 wrote. The four faults (source-port exemption,
walk order, drain in the DRAIN cycle, keep-TTL term) each failed their run.

Hand-off
--------

``make handoff`` wrote and checked every view. The top-level check on the
timing views read the 1,859 ports timed on both sides from +1.80 to +2.29 ps
above flat timing at SS and from +0.74 to +1.05 ps at FF, within 4 and 3 ps,
and the same check at 889 ps passed. ``make bus-plan`` wrote the bus plan that
doc/bus_plan.rst holds.

CI
--

``.ci/run`` on a clean clone of commit 2ba1201 with an empty ``HOME`` passed
its four steps (model tests, lock, design, bench, coverage and mutants at
800 ps, lock, design and bench at 889 ps, and the flow through placement) in
4.6 minutes. A first try with every environment variable cleared failed in
the flow step, because the platform's path (``FLOW_HOME``) was unset; CI sets
it.

Not run
-------

The ``-bad`` targets of the project's checks were not run in the release
clone. On the main build's copy of the same layout, ``make check-review-bad``,
``clock-report-bad``, ``clock-slew-bad``, ``check-vt-bad``,
``picture-floorplan-bad``, ``bus-plan-bad`` and ``handoff-bad`` each failed
its bad input as it should, and so did ``make xcheck-bad``,
``scan-sim-bad`` and ``mutant-proofs-bad`` (every proof's bad case refuted,
mutants 23 and 30 included). CI runs the floorplan, scan-chain and spare bad
cases. Release 2.3's layout and its ECO stages were not rebuilt; they run at
commit 03a85e5.

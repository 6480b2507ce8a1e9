Release 2.1, clean clone
========================

The release run took a clean clone of commit c9bafdb, beside the folder that
holds the locked files, with an empty build folder, and ran ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make bus-plan``. The
flow rebuilt the layout of runs 23 and 24 byte for byte (DEF SHA-256 beginning
``e1f2172e82dc6f05``), and every figure equals run 24's. ``make signoff`` took
51.5 minutes at 8 threads and ended with 0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 308 s
   PASS  faults       2 of 2 items passed, 81 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mre_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   clock-report: every corner passed against constraints/mre_fast_func.sdc
   clock-report: every corner passed against constraints/mre_func.sdc
   clock-slew: every pin within the limit in every mode and corner
   check: all passed
   vt: pass SLVT share 4.85% of cells, at most 25%
   scan-sim: every chain shifts in the place final netlists
   spares: pass 50 complete clusters, 2.99% of the cells, reach 27.1 um
   spares: pass 50 complete clusters, 2.05% of the cells, reach 27.1 um
   xcheck: PASS
   review: every one of the 36 rows is covered by a passing run

Both configurations passed the release bars with nothing open, the lock check
compared the limits files and the edit vectors, and the record check found all
17 figures of each within 2% of ``signoff.csv``, which run 24 wrote. The
mutant proofs proved 14, 22, 29 and 96 again, and the review check judged G5
by the lock check here.

Figures
-------

==============================  =========================  =========================
Figure                          ``mre_fast`` (800 ps)      ``mre`` (889 ps)
==============================  =========================  =========================
Setup, worst at SS              +55.9 ps                   +144.9 ps
Hold, worst (FF)                +10.4 ps                   +10.4 ps
Static IR drop (worst rail)     2.42%                      2.23%
Power, workload at TT           81.8 mW                    74.8 mW
Mutants caught                  27 of 30, 19 of 20         27 of 30, 19 of 20
Spare cells, reach              850, 27.1 um               the same layout
==============================  =========================  =========================

Hand-off
--------

``make handoff`` wrote every view and passed every check: the SDC of each grade
and the shift SDC against the project's SDC of that grade, the abstract
(0.95 MB, 13,737 M7 obstructions clear of the 1,461 reserved tracks) and the
top-level check at 800 ps with the tolerances of run 23. Every group read the
top between +2.00 and +2.09 ps from flat timing at SS and between +0.86 and
+1.05 ps at FF, so the scan-input group (``scan_in[0]``, +2.06 ps) is no
longer the outlier. The largest reconvergence credit that a top cannot see is
17.2 ps at SS (``scan_out[10]``) and 11.2 ps at FF (``scan_out[6]``). The
check at 889 ps, run by hand against the ``mre`` sign-off
(``VIEWS_SDC=constraints/mre_func.sdc``), passed with every group's difference
equal to the one at 800 ps. ``make bus-plan`` wrote doc/bus_plan.rst at 800 ps:
every wide bus keeps at least 60.1 ps of setup slack per segment, the least on
the header output to the east pins (release 2.0: 53.2 ps).

The hand-off SDC check counts the 50 spare flops' clock pins, which
check_setup lists as unclocked, apart from the other gaps when a TIELO cell
drives them (commit 5358ed5). It was seen failing by hand on a copy of the
final netlist with ``spare_c00_flop``'s clock pin moved to the ``scan_en``
net:

.. code-block:: text

   handoff-sdc-check: func slow mre_fast_func.sdc: 49 spare flop clock pins tied low, not counted as unclocked
   MISS func slow mre_fast_func.sdc: check_setup: Warning: There are 50 unclocked register/latch pins.
   MISS func slow mre_fast_func.sdc: check_setup: spare_c00_flop/CLK
   handoff-sdc-check: func slow mre_fast_func.sdc: FAIL, 2 misses

That case is not a make target.

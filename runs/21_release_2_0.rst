Release 2.0, clean clone
========================

The release run took a clean clone of commit 1b9cdfe, beside the folder that
holds the locked files, with an empty build folder and ran ``make signoff SIGNOFF_ARGS=--release``, then ``make
handoff`` and ``make bus-plan``. The flow rebuilt the layout to the DEF of
run 20, byte for byte (sha256 0419219e...), and every figure equals run 20's.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 309 s
   PASS  faults       2 of 2 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mre_fast: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both configurations passed the release bars with nothing open, and the record
check found all 17 figures of each within 2% of ``signoff.csv``. Every project
check passed in the same run: the clock report at both grades, the clock slew
check with both functional SDCs and the shift SDC, the floorplan check, the
SLVT share (4.67%), the scan shift of the placed and routed netlists, the
four-state reset check, the mutant proofs (14, 22, 29 and 96 proved, 27 caught
by the 889 ps bench) and the review check (31 of 31 rows).

A first release run, on a clean clone outside the folder that holds the locked
files, also gave ``SIGNOFF PASS`` for both, but sign-off's lock check had
nothing to compare there (N/A), and the review check then failed row G5, whose
covering check was judged in neither configuration:

.. code-block:: text

   review: MISS G5 (Minor): check lock: judged in no configuration
   review: FAIL 1 of 31 rows not covered by a passing run

The run was made again beside that folder, as above. The first clone's
hand-off and bus plan passed too, and the top-level check at 889 ps
(``VIEWS_SDC=constraints/mre_func.sdc``, against the ``mre`` sign-off) passed
on its layout, the same DEF, with every group's difference between top and
flat timing equal to the one at 800 ps.

Figures
-------

==============================  =========================  =========================
Figure                          ``mre_fast`` (800 ps)      ``mre`` (889 ps)
==============================  =========================  =========================
Setup, worst at SS              +47.5 ps                   +136.5 ps
Hold, worst (FF)                +10.5 ps                   +10.5 ps
Static IR drop (worst rail)     2.41%                      2.21%
Power, workload at TT           81.1 mW                    74.1 mW
Mutants caught                  26 of 30, 19 of 20         27 of 30, 19 of 20
==============================  =========================  =========================

Hand-off
--------

``make handoff`` wrote every view and passed every check: the SDC of each grade
and the shift SDC against the project's SDC of that grade, the abstract
(0.95 MB, 13,897 M7 obstructions clear of the 1,461 reserved tracks) and the
top-level check at 800 ps. The largest reconvergence credit that a top cannot
see is 16.1 ps at SS (``hrdata[4]``) and 9.5 ps at FF (``hrdata[6]``). The
scan-input group reads the top 4.8 ps below flat timing at SS (``scan_in[0]``),
within the 5 ps tolerance by 0.2 ps. ``make bus-plan`` wrote doc/bus_plan.rst
at 800 ps: every wide bus keeps at least 53.2 ps of setup slack per segment,
the least on the header output to the east pins.

Release 2.1 sign-off, in a clone without the lock
=================================================

This run took a clean clone of commit a9607f7 into a folder with no lock
beside it, with an empty build folder, and ran ``make signoff
SIGNOFF_ARGS=--record``: the flow to GDS, the whole sign-off as ``mre_fast``
(800 ps) and as ``mre`` (889 ps), then every project check. ``make`` ended
with 0 after 58.7 minutes at 8 threads. The layout is run 23's, byte for byte
(DEF SHA-256 beginning ``e1f2172e82dc6f05``).

.. code-block:: text

   N/A   lock         nothing was compared: no lock beside this clone
   SIGNOFF PASS mre_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS mre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   clock-report: every corner passed against constraints/mre_fast_func.sdc
   clock-report: every corner passed against constraints/mre_func.sdc
   check: all passed
   vt: pass SLVT share 4.85% of cells, at most 25%
   scan-sim: every chain shifts in the place final netlists
   spares: pass 50 complete clusters, 2.99% of the cells, reach 27.1 um
   spares: pass 50 complete clusters, 2.05% of the cells, reach 27.1 um
   xcheck: PASS
   review: not judged G5 (Minor): the lock check had nothing to compare: no lock beside this clone (N/A in mre_fast and mre)
   review: 35 of the 36 rows are covered by a passing run, 1 not judged

The first line is sign-off's lock check, reworded. Every other check gave the
verdict that it gives beside the lock, and the review check reported the one
row that rests on the lock check as not judged instead of failing the run.
``record`` is not applicable in a run that writes the figures; the rows of
both configurations in ``signoff.csv`` come from this run. The mutant proofs
proved 14, 22, 29 and 96 again on this run's draws.

Figures
-------

==============================  ==========================  ==========================
Figure                          ``mre_fast`` (800 ps)       ``mre`` (889 ps)
==============================  ==========================  ==========================
Setup, worst at SS              +55.9 ps                    +144.9 ps
Setup, shift mode at SS         +357.6 ps                   +357.6 ps
Hold, worst (FF)                +10.4 ps                    +10.4 ps
Hold at SS                      +31.0 ps                    +31.0 ps
Port-register skew              13.8 ps                     13.8 ps
Static IR drop, VDD and VSS     2.42%, 2.14%                2.23%, 1.96%
Power, workload at TT           81.8 mW (macros 66.8)       74.8 mW (macros 60.9)
Mutants caught                  27 of 30, 19 of 20          27 of 30, 19 of 20
Coverage, lines and branches    99.73%, 98.11%              the same
Synthesis cells, placed cells   24,040, 41,558              the same
==============================  ==========================  ==========================

The clock report at SS gave 266.1 to 298.7 ps over 8,633 flops and 32.6 ps of
skew, against 40 and 320 ps at 800 ps; TT and FF gave 23.7 and 20.6 ps. The
worst clock-path slew is 52.7 ps at SS with each grade's SDC and the shift
SDC. The frozen check found release 1.1's ports, pins, pin order and outline
unchanged. The worst setup endpoint at both grades is the beat gate's enable
from ``ing_valid``.

The spare report gave 850 spare cells in 50 complete clusters, all fixed, and
every register within 27.1 um of a spare of each kind. Power with and without
the spares differs by their leakage:

.. code-block:: text

   spares: 41558 placed standard cells with spares, 40708 without; 6876 tap cells, 636768 fill cells and 22 macros not counted
   spares: SLVT share 4.85% with spares, 4.95% without
   spares: power of mre_fast 81.785 mW with spares, 81.784 mW without (leakage 2.933 mW with spares)
   spares: power of mre 74.750 mW with spares, 74.749 mW without (leakage 2.933 mW with spares)

The bench's ``hclk`` walked through the whole ``clk`` period in every run at
both grades, for example:

.. code-block:: text

   [1973] hclk 3.992 ns against clk 0.800 ns: 395 free-running edges walked over 792 of 800 ps, largest gap 8 ps
   [11946] hclk 4.007 ns against clk 0.800 ns: 2385 free-running edges walked over 799 of 800 ps, largest gap 1 ps
   [15865] hclk 4.008 ns against clk 0.889 ns: 3519 free-running edges walked over 888 of 889 ps, largest gap 1 ps

(``latency`` and ``reset_both`` at 800 ps, ``control`` at 889 ps.)

Against release 2.0
-------------------

Setup rose by 8.4 ps at both grades, hold at FF fell by 0.1 ps, skew by
1.0 ps, and the IR drop rose by 0.01 point. Power rose by 0.7 mW, of which the
spares' leakage is 1 uW; the rest is the 1,429 cells beyond release 2.0's
39,279 other than spares, mostly hold buffers that the rebuilt tree needed
(run 22). The tree's insertion at SS rose by 18 ps and stays 21 ps within its
limit at 800 ps.

What was not checked
--------------------

The hand-off and the bus plan were made in this clone afterwards, as a trial
of the release run's; the release run (run 25) makes and records them.

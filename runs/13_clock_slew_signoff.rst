Clock slew limit and the seventh whole sign-off
===============================================

Three changes since run 12 reached the layout or the bench. The limits now
hold 48,000 cells (twice the corrected planned size) and a goal on the die
area, 49,650 to 49,660 um², which is the outline frozen with the RTL at commit
bec95aa. Both SDCs set a clock-path transition limit. The bench's drain run has
a new timing case. The RTL is unchanged since bec95aa.

Clock-path slew
---------------

The SDCs set no transition limit on the clock paths, so the block gave the
chip no clock slew budget. Both modes now set ``set_max_transition
-clock_path 60 [all_clocks]``; the plan (Clocks) derives the value from the
cells' and macros' characterized clock-pin slews and from the sign-off's 60 ps
at TT. Synthesis reports such a limit as steering nothing (no tree exists
yet), so its run lets that one message pass (tools/).

The new script (``make clock-slew``) read the old tree first, with the limit
added to copies of the SDCs. One pin was over at SS::

    MISS clock clk at slow: 60.7 ps at clkbuf_leaf_43__11265_/A, over 60 ps
    clock clk at slow, mre_func.sdc: 1868 tree pins and 8656 sinks, worst slew 60.7 ps ... 1 over

With the limit in the SDC, the tree builder aims its leaves at 46.2 ps from
it, and the rebuilt tree meets the limit at every pin, in both modes, at every
corner. The tree builder now uses some of the allowance at the sinks, so the
sign-off's own clock slew figure (sinks at TT) rose from 23.3 to 32.4 ps::

    clock clk at slow, mre_func.sdc: 1972 tree pins and 8656 sinks, worst slew 55.3 ps at clkbuf_0__11201_/A (limit 60 ps), 0 over
    clock hclk at slow, mre_func.sdc: 38 tree pins and 197 sinks, worst slew 45.6 ps at clkbuf_0_hclk/A (limit 60 ps), 0 over
    clock clk at typical, mre_func.sdc: 1972 tree pins and 8656 sinks, worst slew 38.2 ps at clkbuf_leaf_39_clk/A (limit 60 ps), 0 over
    clock clk at fast, mre_func.sdc: 1972 tree pins and 8656 sinks, worst slew 35.6 ps at clkbuf_leaf_39_clk/A (limit 60 ps), 0 over

The shift mode gives the same figures. ``make clock-slew-bad`` swaps the leaf
buffer with the most sinks on the placed tree to ``BUFx2`` and fails as it
should (88.7 ps at that buffer's output and its 24 flops). The swap is made on
the placed tree, because on the routed one it leaves the leaf net open.

A trial with the flow's hold margin at 12 ps in place of 5 ps added 737 hold
buffers, raised the flow's final hold by 1 ps and lost 6.7 ps of setup, so the
margin was left at 5 ps.

DRAIN against a new walk
------------------------

The drain run did not catch a drain that misses a walk whose group read is
issued in the very cycle in which the core takes the DRAIN write. The run now
locks ``hclk`` to five ``clk`` periods, places the take cycle against ingress
with a PKT_IN read, and sweeps a walk's group read from three cycles before to
two cycles after it. The specification now states which walks a DRAIN covers
and the timing that the case relies on (interface specification, Control
registers). On the design::

    drain: a register access is taken 13 cycles after its hclk edge (PKT_IN counts beat 0 up to 10)
    drain: group read in the cycle in which the core takes the DRAIN write: DRAIN reads busy
    drain: group read 1 cycle after the cycle in which the core takes the DRAIN write: DRAIN reads idle

A fault copy that marks only the walks already busy
(``tests/faults/drain_same_cycle.patch``) fails it, and is listed as a
sign-off fault, which the whole run below caught::

    faults drain_same_cycle pass caught by bench:run/test=drain: BENCH FAIL [7041] drain: drain: DRAIN reads idle with a group read in the cycle in which the core takes the DRAIN write, expected busy

Seventh whole run
-----------------

``make signoff SIGNOFF_ARGS=--record`` at commit 9809b60, which rebuilt the
layout from synthesis with the new SDCs::

    PASS  bench        16 of 16 items passed, 88 s
    PASS  mutants      7 of 7 items passed, 252 s
    PASS  gatesim      24 of 24 items passed, 331 s
    PASS  slack        36 of 36 items passed, 535 s
    PASS  ir           2 of 2 items passed, 949 s
    PASS  drc          3 of 3 items passed, 1062 s
    PASS  clocks       16 of 16 items passed, 1251 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 122 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals read ``bench_copies_per_cycle`` 0.8 (at least 0.8),
``bench_max_latency_cycles`` 12 (at most 16) and ``die_area_um2`` 49,659
(49,650 to 49,660). The project's own checks in the same run all passed:
clock-report, clock-slew, check-floorplan, check-vt, check-review, scan-sim and
xcheck.

=========================  ======================  ======================
Figure                     Run 12 (890390b)        Run 13 (9809b60)
=========================  ======================  ======================
Setup, func, SS            +62.9 ps                +61.7 ps
Output setup, func, SS     +142.5 ps               +125.2 ps
Hold, worst of all         +6.1 ps (FF)            +7.3 ps (FF)
Setup, shift, SS           +464.2 ps               +451.1 ps
Clock-path slew, SS        60.7 ps (no limit set)  55.3 ps (limit 60)
Clock slew, sign-off (TT)  23.3 ps                 32.4 ps
clk skew, SS / TT / FF     39.4 / 31.3 / 25.8 ps   42.6 / 28.2 / 25.7 ps
clk insertion, SS          283 to 322 ps           281 to 324 ps
Port-register skew, SS     18.5 ps                 22.5 ps
Static IR drop             2.18% VDD, 1.95% VSS    2.17% VDD, 1.93% VSS
Power, workload, TT        74.2 mW                 73.8 mW (estimate)
Placed cells               39,619                  40,125
Wire length                662,594 um              656,897 um
DRC, router violations     0, 0                    0, 0
Mutants                    27 of 30, 19 of 20      27 of 30, 19 of 20
=========================  ======================  ======================

Not checked here: the four surviving mutants are the subject of run 14.

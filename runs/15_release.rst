Release 1.0
===========

Release 1.0 is commit e9b70d2. It was cloned afresh into a folder with an
empty build folder, and three commands were run there, one after the other::

    make signoff SIGNOFF_ARGS=--release
    make handoff
    make bus-plan

The first rebuilt the layout from synthesis, ran the sign-off command with the
release bars in both modes at every corner, and then the project's own checks.
The second wrote every hand-off view and checked each against the sign-off,
and the third wrote the bus plan. The layout was the same, byte for byte in
its DEF, as the one of run 13, so every figure of run 13 stands.

Sign-off
--------

The command ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      7 of 7 items passed, 224 s
    PASS  gatesim      24 of 24 items passed, 295 s
    PASS  slack        36 of 36 items passed, 317 s
    PASS  ir           2 of 2 items passed, 916 s
    PASS  drc          3 of 3 items passed, 1018 s
    PASS  clocks       16 of 16 items passed, 1033 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 78 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four checks that did not apply: nothing is frozen (no ECO), the kit has no
antenna rules, no view is committed to be rebuilt, and the block has no
hardened partition. The lock check compared the limits with the locked copy.
The pending list is empty, so nothing was open. The project's checks in the
same target all passed:

==================  ==========================================================
Check               Result
==================  ==========================================================
clock-report        clk at SS: skew 42.6 ps, insertion 281.1 to 323.7 ps at the
                    flops (limits 44 and 355 ps); TT 28.2 ps, FF 25.7 ps
clock-slew          worst 55.3 ps at SS, 38.2 ps at TT and 35.6 ps at FF, in
                    both modes, at 10,863 tree pins (limit 60 ps)
check-floorplan     starting utilization 48.0% of 47,701 um², placed 50.3%;
                    outline, macros, keep-outs, pins, chains and the M7
                    reservation pass
check-vt            40,125 logic cells, 0 SLVT, 136 RVT (the clock gates)
check-review        21 of 21 review rows covered by passing runs
scan-sim            16 chains shift on the placed and the routed netlist
xcheck              no control output unknown after both resets
mutant-proofs       mutants 14, 22, 29 and 96 proved
==================  ==========================================================

Hand-off
--------

Every view was written, and every check passed::

    handoff-sdc-check: func slow mre_func.sdc: 1883 ports compared (3765 slacks), largest difference 0.440 ps (hold at eg_hdr[8]), 0 misses
    handoff-sdc-check: func fast mre_func.sdc: 1883 ports compared (3765 slacks), largest difference 0.733 ps (setup at eg_desc[21]), 0 misses
    handoff-sdc-check: shift slow mre_shift.sdc: 1883 ports compared (3765 slacks), largest difference 0.440 ps (hold at eg_hdr[8]), 0 misses
    handoff-sdc-check: shift fast mre_shift.sdc: 1883 ports compared (3765 slacks), largest difference 0.734 ps (setup at eg_hdr[20]), 0 misses
    abstract check: PASS, 0 misses
    top check: every group within the tolerance
    handoff: every view is in build/flow/handoff and matches the block's sign-off

The abstract is 883,463 bytes. The top-level check read every port group
within its tolerance; the largest differences from flat timing were +2.72 ps
in setup at SS (``eqm_drop``) and +2.09 ps in hold at FF (``ing_inputs``),
against 5 and 9 ps. The bus plan was written from the same database and is
kept as doc/bus_plan.rst.

Figures
-------

=========================  ===================================================
Figure                     Value
=========================  ===================================================
Setup, func, SS            +61.7 ps (``ing_last`` to a clock gate's enable)
Output setup, func, SS     +125.2 ps (``eg_hdr[996]``)
Hold, worst of all         +7.3 ps at FF (a scan input within ``u_ingress``)
Setup, shift, SS           +451.1 ps
Static IR drop             2.17% VDD, 1.93% VSS (at most 3%)
Port-register skew         22.5 ps at SS on clk (at most 44.5 ps)
Clock slew, sign-off (TT)  32.4 ps (at most 60 ps)
Power, workload, TT        73.8 mW, of which macros 60.9 mW (estimate)
Cells                      23,874 at synthesis, 40,125 placed
Wire length                656,897 um, 0 router violations, 0 DRC
Bench                      0.800 copies a cycle, latency 12 cycles
Coverage                   lines 99.7%, branches 98.1%
Mutants                    27 of 30, 19 of 20 in control; the other four proved
Die area                   49,659 um² (goal 49,650 to 49,660)
=========================  ===================================================

Not checked here: hold at SS and setup at FF against the timing views, the
timing views in shift mode, and the abstract in any chip tool other than
OpenROAD.

Release 1.1
===========

Release 1.1 is commit 9fc7df1. It was cloned afresh into a folder with an
empty build folder, and three commands were run there, one after the other::

    make signoff SIGNOFF_ARGS=--release
    make handoff
    make bus-plan

The first rebuilt the 1.0 layout from synthesis and found its DEF equal to
release 1.0's (``build/flow/final/mre.def: OK``), signed it off as ``mre``,
made the patched copy and its synthesis, ran the ECO stage on the 1.0
database, signed the ECO layout off as ``mre_eco1``, both with the release
bars, and then ran the project's own checks on both. The ECO layout was the
same, byte for byte in its DEF, as the one of run 16, so every figure of run
16 stands. The second and third wrote the hand-off views and the bus plan from
the 1.1 database.

Sign-off
--------

Both commands gave ``SIGNOFF PASS`` with nothing open::

    SIGNOFF PASS mre: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS mre_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The ECO's run ended::

    PASS  bench        16 of 16 items passed, 104 s
    PASS  design       14 of 14 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  mutants      7 of 7 items passed, 257 s
    PASS  frozen       6 of 6 items passed, 422 s
    PASS  gatesim      24 of 24 items passed, 428 s
    PASS  slack        36 of 36 items passed, 470 s
    PASS  ir           2 of 2 items passed, 1021 s
    PASS  drc          3 of 3 items passed, 1094 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 74 s
    PASS  record       17 of 17 items passed, 0 s

The checks that did not apply: the kit has no antenna rules, no view is
committed to be rebuilt, and the block has no hardened partition; 1.0 has no
frozen table. The project's checks in the same target all passed:

==================  ==========================================================
Check               Result
==================  ==========================================================
clock-report        both layouts: clk at SS skew 42.6 ps, insertion 281.1 to
                    323.7 ps at the flops (limits 44 and 355 ps)
clock-slew          both layouts: worst 55.3 ps at SS, 38.2 ps at TT and
                    35.6 ps at FF, both modes, 10,863 tree pins (limit 60 ps)
check-floorplan     1.0 placed design: starting utilization 48.0%; outline,
                    macros, keep-outs, pins, chains and the M7 reservation
                    pass (1.1: the frozen check above)
check-vt            both layouts: 0% SLVT
scan-sim            16 chains shift on the placed and routed 1.0 netlists and
                    on the routed 1.1 netlist
xcheck              no control output unknown after both resets, on the 1.0
                    RTL and the patched copy
mutant-proofs       mutants 14, 22, 29 and 96 proved on the 1.0 RTL and on the
                    patched copy
check-review        26 of 26 review rows covered by passing runs of both
                    sign-offs
==================  ==========================================================

Hand-off
--------

Every view was written from the 1.1 database into ``build/eco1/handoff``, and
every check passed::

    handoff-sdc-check: func slow mre_func.sdc: 1883 ports compared (3765 slacks), largest difference 0.000 ps (every slack alike), 0 misses
    handoff-sdc-check: func fast mre_func.sdc: 1883 ports compared (3765 slacks), largest difference 0.000 ps (every slack alike), 0 misses
    handoff-sdc-check: shift slow mre_shift.sdc: 1883 ports compared (3765 slacks), largest difference 0.000 ps (every slack alike), 0 misses
    handoff-sdc-check: shift fast mre_shift.sdc: 1883 ports compared (3765 slacks), largest difference 0.000 ps (every slack alike), 0 misses
    abstract check: PASS, 0 misses
    top check: every group within the tolerance
    handoff: every view is in build/eco1/handoff and matches the block's sign-off

The clk reference pin of the hand-off constraints is
``u_editor.cap_hdr[271]$_DFF_P_/CLK``, +0.158 ps from the mean arrival at SS
and +0.003 ps at FF in the check's sessions (at most 0.5 ps). The bus plan
was written from the same database and is kept as doc/bus_plan.rst.

Figures
-------

=========================  ===================================================
Figure                     Value
=========================  ===================================================
Setup, func, SS            +65.3 ps (``ing_last`` to a clock gate's enable)
Hold, worst of all         +7.3 ps at FF
Setup, shift, SS           +451.1 ps
ECO changes                2 cells added, 0 removed, resized or moved;
                           74 nets rerouted
Static IR drop             2.17% VDD, 1.93% VSS (at most 3%)
Port-register skew         22.5 ps at SS on clk (at most 44.5 ps)
Power, workload, TT        73.8 mW, of which macros 60.9 mW (estimate)
Cells                      23,869 at synthesis of the patched copy, 40,127
                           placed
Wire length                656,945 um, 0 router violations, 0 DRC
Bench                      0.800 copies a cycle, latency 12 cycles
Coverage                   lines 99.7%, branches 98.1%
Mutants                    27 of 30, 19 of 20 in control; the other four proved
Die area                   49,659 um²
=========================  ===================================================

Not checked here: the floorplan check on the routed 1.1 layout (it reads a
placed design), hold at SS and setup at FF against the timing views, the
timing views in shift mode, and the abstract in any chip tool other than
OpenROAD.

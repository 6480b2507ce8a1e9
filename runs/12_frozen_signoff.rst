Whole sign-off of the frozen design
===================================

The RTL is frozen at commit bec95aa, and the core outline with it (core
276.048 x 172.800 um, die 280.368 x 177.120 um, 49,659 um²). The layout is
the one of run 10, which the frozen outline reproduces byte for byte at the
floorplan. Two whole runs of ``make signoff`` were made on it.

Fourth whole run
----------------

``make signoff SIGNOFF_ARGS=--record`` at commit a556c44, with the bench of
run 11. Every check passed but record, whose pending row no longer covered a
failure. The run wrote the figures into ``runs/signoff.csv``::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/run: nothing fails under the pending row mre:record:run: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mre (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The row was removed, which left the pending list empty.

Fifth whole run
---------------

``make signoff`` at commit 890390b, from the same layout, in both modes at
every corner::

    PASS  gatesim      24 of 24 items passed, 335 s
    PASS  slack        36 of 36 items passed, 522 s
    PASS  ir           2 of 2 items passed, 858 s
    PASS  routing      5 of 5 items passed, 918 s
    PASS  drc          3 of 3 items passed, 964 s
    PASS  clocks       16 of 16 items passed, 1228 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that did not apply: nothing is frozen (no ECO), the kit has
no antenna rules, no view is committed to be rebuilt, the block has no
hardened partition, and no project fault is listed. The project's own checks
in the same ``make signoff`` all passed:

==================  ==========================================================
Check               Result
==================  ==========================================================
clock-report        clk at SS: skew 39.4 ps, insertion 282.9 to 322.4 ps at the
                    flops (limits 44 and 355 ps); at FF 25.8 ps, 162.5 to
                    188.4 ps. hclk: 5.4 ps and 151.2 to 156.6 ps at SS. The
                    typical corner was added to the report after this run:
                    clk 31.3 ps, 205.3 to 236.6 ps, on the same layout
check-floorplan     starting utilization 48.0% of 47,701 um², placed 50.3%;
                    macros, keep-outs, pin sides and layers, 16 chains, M7
                    reservation all pass
check-vt            39,619 logic cells, 0 SLVT (at most 25%), 136 RVT (the
                    clock gates)
check-review        21 of 21 review rows covered by passing runs
scan-sim            16 chains shift on the placed and the routed netlist
xcheck              no control output unknown after both resets
==================  ==========================================================

Figures
-------

=========================  ===================================================
Figure                     Value
=========================  ===================================================
Setup, func, SS            +62.9 ps (``drop_cong[0]`` to ``drop_cong[30]``)
Output setup, func, SS     +142.5 ps (``eg_hdr[70]``)
Hold, worst of all         +6.1 ps at FF (``haddr[13]`` to ``req_index[11]``)
Setup, shift, SS           +464.2 ps
Static IR drop             2.18% VDD, 1.95% VSS (at most 3%)
Port-register skew         18.5 ps at SS on clk (at most 44.5 ps)
Clock slew                 23.3 ps worst at TT (at most 60 ps)
Power, workload, TT        74.2 mW, of which macros 60.9 mW (estimate)
Cells                      23,874 at synthesis, 39,619 placed (taps and fill
                           aside)
Wire length                662,594 um, 0 router violations
Bench                      0.800 copies a cycle, latency 12 cycles
Coverage                   lines 99.7%, branches 98.1%
Mutants                    27 of 30, 19 of 20 in control
=========================  ===================================================

Sixth whole run
---------------

``make signoff`` at commit c90714c, which added the typical corner to the
clock report, on the same layout. Its floorplan check was already that of
commit 07d20ef, which adds the outline checks. The command again ended
``SIGNOFF PASS mre: 29 passed`` with the same figures, and every project
check passed, among them the clock report at SS, TT and FF and the outline
(280.368 x 177.120 um, 1.58:1, equal to the frozen outline).

Clean rebuild
-------------

A clean clone of commit a556c44, with an empty build folder, was taken
through ``make signoff`` as far as the GDS (about 3 minutes from synthesis;
its sign-off run was stopped, because one whole sign-off runs at a time). Its
synthesized netlist, floorplan database, placed DEF, final DEF and final
netlist equal the signed-off build's byte for byte. The GDS differs only in
the library and structure date records (110 of 11,483,289 records).

Unchecked
---------

The timing of the macros rests on their typical-only views, and their power
on Liberty plus 2 mW each, so those figures are estimates. The hand-off views
were written after these runs from the same database, and were not read by
a top-level timing run.

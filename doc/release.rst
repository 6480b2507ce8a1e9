Spodumene-MRE release 1.0
=========================

Release 1.0 of Spodumene-MRE is commit e9b70d2. Its RTL is the one
frozen at commit bec95aa, and its outline is the one fixed at that freeze
(die 280.368 x 177.120 um). Every figure and view below comes from one run
(run 15, runs/15_release.rst) on a clean clone of that commit with an empty
build folder: ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff``
and ``make bus-plan``.

Sign-off
--------

The sign-off gave ``SIGNOFF PASS`` with the release bars and nothing open, and
every project check passed. The pending list is empty.

=========================  ====================================================
Figure                     Release run
=========================  ====================================================
Setup, ``clk`` at SS       +61.7 ps, routed and extracted, both modes
Hold, worst corner         +7.3 ps at FF
Static IR drop             2.17% VDD, 1.93% VSS (at most 3%)
Clock-path slew            55.3 ps worst at SS, both modes (limit 60 ps)
Power, workload at TT      73.8 mW (estimate)
Latency, throughput        12 cycles, 0.800 copies a cycle
Die area                   49,659 um² (goal 49,650 to 49,660)
=========================  ====================================================

The README gives every target against its measured figure.

Views
-----

The views are written into ``build/flow/handoff/`` from the final routed
database of the release commit. doc/handoff.rst describes each one and how to
use it.

=========================================  =======================================  =====================================
View                                       Files                                    Check that holds it
=========================================  =======================================  =====================================
Layout                                     ``mre.gds``                              sign-off: DRC, LVS, routing
Scan-inserted netlist                      ``mre.v``, ``mre.pg.v``                  sign-off: equivalence, gatesim;
                                                                                    ``make scan-sim``
Constraints by mode                        ``mre_func.sdc``, ``mre_shift.sdc``      ``make handoff-sdc-check``
Timing views                               ``mre_slow.lib``, ``mre_fast.lib``,      ``make handoff-top-check``
                                           ``mre_*_latency.tsv``
Parasitics                                 ``mre_slow.spef``, ``mre_fast.spef``     the sign-off's own extraction of
                                                                                    this layout, compared by its DEF
Abstract                                   ``mre.lef``                              ``make abstract-check``
Bus plan                                   ``bus_plan.rst``, doc/bus_plan.rst       ``make bus-plan``, which fails on
                                                                                    an unrouted or untimed segment
=========================================  =======================================  =====================================

Each check was seen to fail on a bad input (``make handoff-bad``,
``make bus-plan-bad``).

Known limits
------------

* The SRAM macros have typical-only timing views and no layout in the kit.
  Timing through them, power and IR drop are estimates, and the GDS holds the
  macros as empty cells, which the chip merge must supply.
* Four mutants survive sign-off's mutant check, above its bars. Each is decided
  by a proof (runs/14_mutant_proofs.rst), which assumes that ``rst_n`` and
  ``hresetn`` are asserted together at power-up and that ``clk`` has at least
  three edges in each ``hclk`` period.
* Hold slack is thin for flat chip timing (+7.3 ps at FF).
* A top that uses the timing views reads outputs lower than the sign-off by
  the clock reconvergence credit, which a view cannot carry (doc/handoff.rst,
  Using the views).
* The timing views give the functional mode only.

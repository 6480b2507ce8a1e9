Spodumene-MRE hand-off
======================

Spodumene-MRE is handed to chip integration as one flat hard block of
280.368 x 177.120 um. Every view is written from the final routed database,
``build/flow/final/mre.odb``, which the ECO stage leaves after routing. How the
block is placed and connected in the chip is in the integration notes.

Making the views
----------------

``make handoff`` writes the views into ``build/flow/handoff/`` and fails if any
of them is missing or empty. It runs ``flow/handoff.tcl`` once for each corner,
because a timing view written with both corners loaded takes the slow
clock-to-output into the fast view. The slow session also writes the
corner-free views. ``make bus-plan`` writes the bus plan into the same folder.

=====================  =====================================  ==========================================
File                   View                                   Source, corner and extraction
=====================  =====================================  ==========================================
``mre.gds``            layout                                 copy of the flow's GDS merge
                                                              (``build/flow/final/mre.gds``)
``mre.lef``            abstract                               every shape as drawn, supply pins on the
                                                              M9 straps
``mre_slow.lib``       timing view, functional mode           SS, 0.63 V, 100 C, on ``mre.spef``
``mre_fast.lib``       timing view, functional mode           FF, 0.77 V, 0 C, on ``mre.spef``
``mre.v``              scan-inserted netlist                  without supplies, taps and fill
``mre.pg.v``           scan-inserted netlist with supplies    every cell, taps and fill included
``mre.spef``           parasitics                             the router's extraction with the kit's
                                                              rules, one model for both corners
``mre_func.sdc``       constraints, functional mode           copy of ``constraints/mre_func.sdc``
``mre_shift.sdc``      constraints, scan shift mode           copy of ``constraints/mre_shift.sdc``
``bus_plan.rst``       bus plan                               slow corner, see below
=====================  =====================================  ==========================================

Use ``mre.v`` for simulation, static timing and equivalence, and ``mre.pg.v``
for LVS and power-aware simulation.

The GDS holds the standard cells from the kit's layouts, but the 22 SRAM
macros only as empty cells under their names (``fakeram7_64x256``,
``fakeram_256x64``, ``fakeram_256x128``, ``fakeregfile_64x64``), because the
kit has no layout for them. Your chip merge must supply them.

Abstract
~~~~~~~~

The chip routes over the block on every third M7 track (integration notes,
Routing and power). The layout obstructs those tracks to keep its own wires off
them, and these obstructions are taken out before the abstract is written, so
that the tracks are open to your router. The abstract is written without bloat
(``write_abstract_lef -bloat_factor 0``), because any bloat merges the block's
own minimum-width M7 wires across the reserved tracks and closes them. It is
therefore large (about 60 MB) and lists every wire of M1 to M9 as an
obstruction.

Timing views
~~~~~~~~~~~~

Each timing view is written by ``write_timing_model`` with the routed clock
tree propagated, on the SPEF below, from a copy of the functional SDC without
its ``set_driving_cell`` lines (``timing_view.sdc``, made at run time in the
same folder). Kept in, the driving cell of the clock port would be counted into
every arc of the view. The views leave out the timing exceptions that have a
``-to`` list. These are the clock-domain crossings inside the block, which reach
no port, so the arcs at the ports are not changed by them. The SRAM macros
have typical views only, so the timing through them, at either corner, is an
estimate.

Parasitics
~~~~~~~~~~

``mre.spef`` is the router's own extraction (OpenROAD's ``extract_parasitics``)
with the platform's rules file ``rcx_patterns.rules``, couplings included. The
rules have one model, so the same SPEF serves both corners. It is not the
sign-off extraction: the sign-off makes its own, under
``build/signoff/full/parasitics/``, and the sign-off's slack rests on that one.

Constraints
~~~~~~~~~~~

The SDC files are in ps and fF. They source the sign-off's helper script
(``/opt/signoff/sdc.tcl``) and take each port budget from the mean clock
arrival at the port registers through its ``at_mean_arrival``. A flow that
reads them needs that script, or ``-clock clk`` and ``-clock hclk`` in place
of the calls. The port budgets themselves are listed in the integration notes.

Bus plan
--------

``make bus-plan`` runs ``flow/bus_plan.tcl`` on the final database and writes
``build/flow/handoff/bus_plan.rst``. Each wide bus is described as a chain of
stages (pins, macro pins or registers, named by instance), and each segment is
every net on a path from one stage to the next, traced through logic in the
routed netlist. For each bus the plan gives its registers and pipeline
stations, the share of its wire length on each layer, its total routed length
and longest net, and the worst setup slack of each segment at the slow corner
in functional mode.

=====================  ===========  ===================================================================
Bus                    Bits         Stages
=====================  ===========  ===================================================================
Header read path       1,024        header macros, header capture, output registers, east pins
Copy descriptor        64           descriptor buffer, descriptor and copy capture, output registers,
                                    east pins
Node bank reads        8 x 64       node banks, node capture, VLAN map address
Ingress beat bus       512 + 64     west pins, ingress port registers, beat station, beat 0 hold
                                    register, header macros and descriptor buffer
VLAN map reads         2 x 128      VLAN maps, port-state macro address
Prune to copy FIFO     2 x 33       port-state capture, copy FIFO entries and head
=====================  ===========  ===================================================================

The slack is timed on the sign-off's SS parasitics when the sign-off run under
``build/signoff/full`` was made on exactly this layout (its copy of the final
DEF is compared byte for byte). Otherwise the router extracts the wires, and
the plan says so in its first paragraph, which also names the commit and the
database that it was made from. The plan fails, and writes nothing, when a
stage matches no pin or register, when a segment has no net, when a net of a
bus is not routed, or when a segment has no timed path. ``make bus-plan-bad``
shows it failing on a copy of the final DEF whose descriptor buffer read nets
have lost their wires.

The plan of the signed-off layout is kept in the repository as the bus
plan document (``doc/bus_plan.rst``), a copy of the generated file, whose
first paragraph names the commit and the database that it was made from. Run ``make bus-plan`` for
the current layout. The macro read paths rest on the typical-only SRAM views,
so their slack is an estimate.

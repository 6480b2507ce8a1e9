Spodumene-MRE hand-off
======================

Spodumene-MRE is handed to chip integration as one flat hard block of
280.368 x 177.120 um. Release 2.4 is one layout sold in two speed grades, with
``clk`` at 800 ps (1.25 GHz) or at 889 ps (1.125 GHz), and the layout is
signed off at both periods: as ``mre_fast`` at 800 ps and as ``mre`` at
889 ps. Its outline, pins and pin order are those of release 1.1. The grades
differ only in their constraints. The GDS, the netlists, the parasitics, the
timing views and the abstract are written once, from the final routed
database (``build/flow/final/mre.odb``), and each grade has its own functional
SDC. The views of earlier releases rebuild from their release commits. Each view reads on its own in your tools, without
this repository. How the block is placed and connected in the chip is in the
integration notes.

Views
-----

``make handoff`` writes the views into ``build/flow/handoff/`` and then checks
them against the block's own sign-off at 800 ps. The timing views and the
constraints rest on the sign-off's extraction of the final layout, so sign off
the 1.25 GHz grade first (``signoff run signoff/mre_fast.toml --out
build/signoff/fast``, which ``make signoff`` runs): the hand-off fails if the
sign-off under ``build/signoff/fast`` was made on another layout. ``make
bus-plan`` writes the bus plan into the same folder. Both targets first bring
the final database up to date, and ``make handoff`` its GDS too. To check another layout
or sign-off run, set ``HANDOFF_LAYOUT`` (the folder of the final database,
which must hold ``mre.odb``, ``mre.def``, ``mre.v`` and ``mre.gds``),
``HANDOFF_SIGNOFF`` (the sign-off run folder) and ``HANDOFF`` (the output
folder) on the make command line. Under another ``HANDOFF_LAYOUT``, nothing of
the flow is rebuilt.

=========================  ======================================  ==========================================
File                       View                                    Source
=========================  ======================================  ==========================================
``mre.gds``                layout                                  the flow's GDS merge
``mre.lef``                abstract                                ``flow/abstract.py``, from the final DEF
``mre_slow.lib``           timing view, functional mode            SS, 0.63 V, 100 C, on ``mre_slow.spef``
``mre_fast.lib``           timing view, functional mode            FF, 0.77 V, 0 C, on ``mre_fast.spef``
``mre_slow_latency.tsv``   clock latency to the reference pins     SS, written with ``mre_slow.lib``
``mre_fast_latency.tsv``   clock latency to the reference pins     FF, written with ``mre_fast.lib``
``mre.v``                  scan-inserted netlist                   without supplies, taps and fill
``mre.pg.v``               scan-inserted netlist with supplies     every cell, taps and fill included
``mre_slow.spef``          parasitics                              the sign-off's SS extraction
``mre_fast.spef``          parasitics                              the sign-off's FF extraction
``mre_fast_func.sdc``      constraints, functional, 1.25 GHz       ``constraints/mre_fast_func.sdc``,
                                                                   standalone
``mre_func.sdc``           constraints, functional, 1.125 GHz      ``constraints/mre_func.sdc``, standalone
``mre_shift.sdc``          constraints, scan shift, both grades    ``constraints/mre_shift.sdc``, standalone
``timing_view.sdc``        constraints of the timing views         ``mre_fast_func.sdc`` without driving
                                                                   cells
``bus_plan.rst``           bus plan                                ``make bus-plan``, SS, 800 ps
=========================  ======================================  ==========================================

Use ``mre.v`` for simulation, static timing and equivalence, and ``mre.pg.v``
for LVS and power-aware simulation. The GDS holds the standard cells from the
kit's layouts, but the 22 SRAM macros only as empty cells under their names
(``fakeram7_64x256``, ``fakeram_256x64``, ``fakeram_256x128``,
``fakeregfile_64x64``), because the kit has no layout for them. Your chip merge
must supply them.

Each view has a check that ``make handoff`` runs after writing them all, and
the hand-off fails if any check fails. ``make handoff-bad`` runs each check on
bad inputs, which must fail.

=====================  =============================================  =========================================
Check                  Holds                                          Bad input
=====================  =============================================  =========================================
``handoff-sdc-check``  each SDC reads alone, matches every name,      egress budget 10 ps longer; a port that
                       leaves no endpoint unconstrained, times every  does not exist; a ``clk`` reference pin
                       port as the project's SDC of its grade and     at the first ingress clock gate, far
                       mode does on the same reference pins, and      from the mean arrival; the 1.125 GHz
                       each pin lies near the mean clock arrival      file in place of the 1.25 GHz one; a
                                                                      copy of the final netlist with
                                                                      ``spare_c00_flop`` clocked from
                                                                      ``scan_en``
``abstract-check``     pins, size, layers, obstructions and the       one pin moved by a track; one M7
                       chip's M7 tracks, against the DEF              obstruction widened over a reserved track
``handoff-top-check``  the block as its timing view in a top gives    ``mre_fast.lib`` with the ``ing_ready``
                       every port the slack of flat timing at 800 ps  arcs scaled to 80%, and with the
                                                                      ``eg_desc[0]`` arcs scaled to 120%
=====================  =============================================  =========================================

The figures below that depend on the layout come from the hand-off of
release 2.4's layout (run 34, DEF SHA-256 beginning ``236f3984b51913da``)
where no other run is named with them. Every check above passed there, and the
release run (run 35) rebuilt the same layout and gave the same figures. A new layout
writes its own figures into the logs and reports named beside each.

The netlist, the GDS and the DEF hold the 850 spare cells of release 2.1,
named ``spare_cNN_KIND`` in 50 clusters, with every input tied low and every
output open (plan, Spare cells). The timing views and the SDCs need nothing
for them, because the spare flops' tied clock pins reach no clock. A timer
that reads the netlist with these SDCs lists the 50 spare flops' clock pins
(``spare_cNN_flop/CLK``) as unclocked. Each is held low by its cluster's tie
cell, and the SDC check below counts them apart from the other gaps. ``make
handoff-sdc-check-bad-spare`` moves the clock pin of ``spare_c00_flop`` to the
``scan_en`` net in a copy of the final netlist and reads
``mre_fast_func.sdc`` on it at SS. The check must name
``spare_c00_flop/CLK`` as unclocked, with the count of unclocked pins, and
still count the other 49 spare flops as tied. ``make handoff-bad`` runs it.

Constraints
-----------

The three SDCs are in ps and fF, and each reads in any SDC reader: it sources
no file and calls no procedure. Use ``mre_fast_func.sdc`` for a part of the
1.25 GHz grade and ``mre_func.sdc`` for one of the 1.125 GHz grade. The two
differ in the ``clk`` period alone, which also sets the bounds on the clock
crossings and the budgets of the scan ports in functional mode.
``mre_shift.sdc`` serves both grades, because scan shift runs both clocks at
10 ns.

The project's own SDCs take each port budget from the mean clock arrival at
the registers through the sign-off's helper (``at_mean_arrival``). The
generator (``flow/handoff_sdc.tcl``) reads each one in a session of the final
database with the SS, TT and FF cells loaded and writes a copy in which the
helper's lines are replaced by their result: the clocks propagated, and for
each clock a ``-reference_pin`` at the register clock pin nearest the mean
arrival at all three corners. Every other line is kept, the written reasons of
the exceptions among them. One file for each grade and mode therefore serves
every corner. The mean arrival does not depend on the period, so both grades
count from the same pins. The first line of each file names the generator, the
project SDC, the database with its date, the start of the SHA-256 of its DEF,
and the commit. The budgets themselves are listed in the integration notes.

=======  ===================================================  ================================
Clock    Reference pin                                        Mean arrival at SS, TT, FF (ps)
=======  ===================================================  ================================
clk      ``u_copy_fifo.g_entry[22].entry_q[17]$_DFF_P_/CLK``  263.8, 205.2, 173.7
hclk     ``u_control.u_slave.req_wdata[48]$_DFFE_PP_/CLK``    103.0, 78.2, 64.6
=======  ===================================================  ================================

The pins and arrivals are those of the release layout above (the generator's
logs, ``handoff_sdc/handoff_sdc_fast_func.log`` beside the hand-off folder).
They change with the layout, so a new layout needs new files. In shift mode,
note that the kit's clock gates (``ICGx*``) carry a condition on their falling
clock arc, ``(ENA) + (!ENA * SE)``. With ``scan_en`` held at 1, OpenSTA drops
that arc and leaves every register behind a clock gate untimed. The sign-off
reads the gates without that condition, and so does the check below. Do the
same in your timing tool.

``make handoff-sdc-check`` reads each file back in OpenSTA on the final netlist
and the sign-off's extraction, one corner a session (SS with the slow cells, FF
with the fast ones). A file fails if it reaches outside itself, if reading it
gives any warning, or if ``check_setup`` reports anything (a port without a
delay, a clock pin with no clock or several, an unconstrained endpoint, a
loop). ``timing_view.sdc`` is read back under the same rules and compared line
by line with ``mre_fast_func.sdc`` without its driving cells. Each file is
then held to the project's SDC of its grade and mode
(``constraints/mre_fast_func.sdc``, ``constraints/mre_func.sdc`` or
``constraints/mre_shift.sdc``) in the same kind of session, in two parts:

* The project's SDC is read with the file's reference pins in place of the
  helper's calls, and every other line as it stands. Every port's worst setup
  slack must agree with the file's within 1 ps, and its worst hold slack within
  0.5 ps.
* The clock arrival at each reference pin of the file, midway between early
  and late, must lie within 0.5 ps of the helper's mean arrival in that
  session.

The first part tells the grades apart. Read against the 1.25 GHz project SDC,
the 1.125 GHz file gives the ``clk`` ports up to 89 ps more setup slack and
fails at 1,767 ports (``make handoff-sdc-check-bad``).

The reference pins are judged by their arrival and not by their names, because
the project's SDC asks for a register clock pin at the mean arrival, and many
registers qualify. The helper's pick among them changes with the corners and
the tool of the session, while their early and late arrivals differ, because
the derates spread them differently. On the release layout the helper picks
``u_slot_tracker.in_flight[8][4]$_DFF_P_/CLK`` in the check's SS session,
0.06 ps nearer the mean than the file's pin. The log of each run
names both
pins, and the resolved project SDC is kept beside the run's tables in
``handoff_sdc/check/`` beside the hand-off folder.

Timing views
------------

``make handoff-views`` writes ``mre_slow.lib`` and ``mre_fast.lib`` with
``write_timing_model``, one layout tool session for each corner
(``flow/handoff_views.tcl``), because a view written with both corners loaded
takes the slow clock-to-output into the fast view. Each session reads only its
corner's cells and SPEF, propagates the routed clock tree and reads
``timing_view.sdc``. Kept in, the clock port's driving cell would be counted
into every arc. The views leave out the exceptions with a ``-to`` list, which
are the clock-domain crossings inside the block and reach no port. The SRAM
macros have typical views only, so the timing through them is an estimate.

The arcs of a view (clock to output, setup and hold at the inputs) do not
depend on the clock period, so the same two views serve both grades. Your top
sets the period of the grade that it times.

Using the views
~~~~~~~~~~~~~~~

The arcs of a view count from the block's clock pin, with the block's clock
tree inside them, while the port budgets count from the reference register,
which the clock reaches a latency *L* after the pin. Give the budgets at the
block's pins relative to the clock at its clock pin (``-reference_pin`` on the
instance's ``clk`` or ``hclk``), with *L* from the latency files:

==================  ===========================
External delay      Value at the block's pin
==================  ===========================
input, ``-max``     budget + *L* late
input, ``-min``     *L* early
output, ``-max``    budget − *L* early
output, ``-min``    −*L* late
==================  ===========================

On the release layout the latency files hold these values:

=======  =========  ==============  =============
Corner   Clock      *L* early (ps)  *L* late (ps)
=======  =========  ==============  =============
SS       ``clk``    235.16          275.45
SS       ``hclk``   78.51           92.65
FF       ``clk``    157.03          182.01
FF       ``hclk``   53.15           61.92
=======  =========  ==============  =============

Propagate your clocks to the block's pins. With an ideal clock, OpenSTA takes
the block's tree out of every arc, and the budgets above are then wrong by the
tree's latency. The clock-to-output arcs are written without derates, and the
setup and hold arcs carry the block's own.

A view cannot carry two effects that the sign-off counts for each path. The
sign-off credits the clock path that an output's launching register shares
with the reference register (clock reconvergence pessimism removal), so your
top reads each output lower than the sign-off does. On the release layout the
credit is up to 17.2 ps at SS (``scan_out[10]``) and 11.2 ps at FF
(``scan_out[6]``). The
top-level check below measures it on every output and prints the largest at
each corner in its report (``top_check/top_check.txt``, the lines ``largest
reconvergence credit``), which gives the figure for the layout that you
receive. The view also lumps the wire between each input pin and the first
cell behind it into the pin's capacitance, so your driver sees that wire as one
load. The flow places that cell within 10 um of its pin (``flow/cts.tcl``),
where the effect stays inside the spread of the check below. A first cell far
from its pin reads setup lower and hold higher in your top, by about 0.1 ps
for each um of wire ahead of it.

Top-level check
~~~~~~~~~~~~~~~

``make handoff-top-check`` times the block as its Liberty cell in OpenSTA: a
top with one instance of ``mre``, every port wired to a top port of the same
name, under the budgets at the block's pins as above, the 27 ps setup and 8 ps
hold uncertainty, the 5% derates, ``BUFx2`` drivers and 4 fF loads
(``flow/handoff_top.sdc``). Setup is timed at SS on ``mre_slow.lib`` and hold
at FF on ``mre_fast.lib``. The same figures come from a flat session on the
final netlist with the sign-off's SPEF and ``constraints/mre_fast_func.sdc``
(``flow/handoff_flat.tcl``), read with the reference pins of
``timing_view.sdc`` in place of the helper's calls, so that the flat figures
count from the registers that the views and their latency files count from. A
second flat session at each corner reads the same SDC with the sign-off's own
reference pins at that corner, taken from its effective SDC
(``timing/func/SS/effective.sdc`` and ``FF``), times again the port paths of
the sign-off's own report, and must agree with each within 0.5 ps. The check
compares the top's slack at every port with that port's flat slack without the
reconvergence credit. It fails where a port differs by more than the
tolerance, where a port is timed on one side only, or where a group has no
timed port on either side. The report gives one line for each group, with its
worst port on both sides and the smallest and largest difference among its
ports, and then the range over all ports at each corner. The per-port figures
are kept beside it (``ports_flat_SS.tsv``, ``ports_top_SS.tsv`` and the same
for FF), and the check refuses them if they disagree with the group figures of
the same session.

The top takes its ``clk`` period from the SDC that the flat sessions read
(``VIEWS_SDC``), by default the flow's own, so ``make handoff`` runs the check
at 800 ps against the 1.25 GHz sign-off. To check the 1.125 GHz grade, run it
against that grade's sign-off in a folder of its own::

    make handoff-top-check VIEWS_SDC=constraints/mre_func.sdc HANDOFF_SIGNOFF=build/signoff/full \
      VIEWS_CHECK=build/flow/handoff/top_check_889

The period moves the top and the flat setup slacks alike. In the release run
of 2.4 (run 34) this check at 889 ps passed, with the same ranges of the
difference between the top and flat timing as at 800 ps.

The tolerances are the sum of three terms. The first was measured at every port
of the 2.1 layout, together with the tables' interpolation, and the others are
bounded by the flow:

======================  ================  ================  ==========================================
Term                    SS setup          FF hold           Cause
======================  ================  ================  ==========================================
Clock port              +1.8 to +2.3 ps   +0.8 to +1.1 ps   The sign-off drives each clock port with a
                                                            ``BUFx4``; the view has no clock driver
Reference register      0                 0                 The flat session counts from the view's
                                                            own reference registers
Input wires             0                 0                 The lumped pin capacitance above, over at
                                                            most 10 um of wire ahead of the first cell
Sum                     +1.8 to +2.3 ps   +0.8 to +1.1 ps
======================  ================  ================  ==========================================

The setup tolerance of 4 ps and the hold tolerance of 3 ps cover these sums
with at least 1.7 ps to spare. They hold only while the first cell behind every
input stands at its pin. The flow of release 2.0 left 168 inputs with their
first cell more than 50 um from the pin, and on its layout the top read
``scan_in[0]`` 4.8 ps below the flat timing at SS (75 um of wire) and
``eg_credit`` 3.2 ps above it at FF (68 um), which both fail at these
tolerances. Every port is held to these tolerances, so a first cell far from
its pin shows at its own port. On the 2.1 layout (run 25) the 1,859 ports timed
on both sides read between +1.77 ps (``eg_desc[55]``) and +2.27 ps
(``hwdata[30]``) from flat timing at SS, and between +0.77 ps (``eg_hdr[256]``)
and +1.12 ps (``ing_data[68]``) at FF. On the 2.4 layout (run 34) they read
between +1.80 ps (``scan_out[4]``) and +2.29 ps (``hwdata[29]``) at SS and
between +0.74 ps (``eg_hdr[906]``) and +1.05 ps (``ing_data[244]``) at FF. The
20 AHB inputs that no path reaches are timed on neither side. On the 2.1
layout the second bad case scales the clock-to-output arcs of ``eg_desc[0]``
to 120%, which raises its hold slack in the top by 43.2 ps while its group's
worst port stays at +0.92 ps, so only the check of every port fails it. Hold
at SS and setup at FF are not compared, and ``rst_n``, whose only constraint
is a bound that ignores the clock latency, is left out of the top. The release run's figures are in the
release notes (doc/release.rst).

Parasitics
----------

``mre_slow.spef`` and ``mre_fast.spef`` are the sign-off's own extraction of
the final layout, on which the sign-off timed the block
(``build/signoff/fast/parasitics/SS.spef`` and ``FF.spef``). The extraction
does not depend on the period, so they serve both grades. ``make
handoff-parasitics`` first compares the sign-off's copy of the layout with the
final DEF byte for byte, and fails if they differ. The two files are
byte-identical, because the platform's rules file has one model, so the wires
extract the same at every corner. Read each with its corner's view and cells,
for example with ``read_spef -path`` on the block's instance for flat timing.

Abstract
--------

``mre.lef`` is one ``CLASS BLOCK`` macro with ``FOREIGN mre 0 0``, ``ORIGIN 0
0`` and the size of the die. ``make abstract`` writes it from the final DEF and
the technology LEF with ``flow/abstract.py``. It is 0.95 MB on the release
layout.

=========  ================================================================
Layer      Contents
=========  ================================================================
M1 to M3   one obstruction over the whole block
M4 to M6   the signal pins of the layer, exactly as in the DEF, and an
           obstruction over the whole block but for a pull-back around each
M7         the block's own wires, via landings and V6 and V7 cuts as
           obstructions, with the chip's tracks left open
M8, M9     ``VDD`` and ``VSS`` straps as pin shapes (16 and 11 of each)
=========  ================================================================

Every signal pin touches the block's edge (835 on M4 and 834 on M6 on the west
and east edges, 214 on M5 on the north edge), so your router reaches it from
outside the block. The M8 straps are pin shapes and not obstructions, because
your M8 straps of the same nets lie over them.

On its own layer each pin is cleared by the layer's minimum spacing, which is
the pitch less the width: 0.024 um on M4 and M5 (pitch 0.048 um) and 0.032 um
on M6 (pitch 0.064 um). A wire of yours that lands on a pin at the pin's width
then keeps exactly the minimum spacing from the obstruction, and no second
wire fits beside it. The block's own metal of other nets keeps at least that
spacing from every pin, so none of it lies in a pull-back region. The
technology spaces obstructions by their drawn width, and a wide obstruction on
M4 to M6 would need 0.072 um, more than the pull-back. Every obstruction of M1
to M6 is therefore written with ``DESIGNRULEWIDTH`` at the layer's minimum
width. Note that a router which does not read ``DESIGNRULEWIDTH`` will find no
access to the pins.

Every third M7 track is the chip's, at x = 0.016 + 0.192k um from the block's
origin (1,461 tracks). Your wire there is 0.032 um wide and needs 0.032 um from
block metal of minimum width, so the block keeps all its M7 on the two free
tracks of each period and in the column halfway between them, where the supply
vias land. The obstructions are that metal merged within each column (13,737
rectangles on the release layout), each exactly 0.032 um wide, so that none
counts as wide metal.

The abstract gives no ``SYMMETRY``, so the block is placed at R0 only. Mirrored
in x the reserved tracks would fall at x = 0.032 + 0.192k um, because the die
is not a whole number of periods wide, and mirrored in y the M4 pins would fall
half a track off their grid.

``make abstract-check`` reads the file back with OpenROAD's LEF reader and
holds it to the final DEF: every rectangle read, the size, every signal pin's
layer, edge, rectangle, direction and use with no extra pin, the supply
straps, the layers used, the reserved M7 tracks (no shape within the spacing
rule of your minimum-width wire on any of them), and M1 to M6 obstructed over
the whole block but for the pull-back regions, with every obstruction spaced as
minimum-width metal.

Outside the make targets, the abstract of release 1.1, whose pins, supply
straps and M7 rules are those of release 2.0, was placed in a trial top in
OpenROAD. Its detailed router reached pins on all three edges and pin layers
with no violation, and passed full-height M7 wires on 16 reserved tracks,
while it found shorts on 26 of 32 such wires on free tracks. OpenROAD's global
router reported congestion over the block on M7 and sent no net across on a
reserved track, so guide those nets yourself if you route over the block with
it. The 2.0 and 2.1 abstracts were not placed in a trial top.

Bus plan
--------

``make bus-plan`` runs ``flow/bus_plan.tcl`` on the final database. Each wide
bus is described as a chain of stages (pins, macro pins or registers, named by
instance), and each segment is every net on a path from one stage to the next,
traced through logic in the routed netlist. For each bus the plan gives its
registers and pipeline stations, the share of its wire on each layer, its
routed length and longest net, and the worst setup slack of each segment at
SS in functional mode at 800 ps (``constraints/mre_fast_func.sdc``), on the
sign-off's SS extraction when the sign-off was run on this layout. The
1.125 GHz grade has 89 ps more slack on every segment.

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

The plan fails, and writes nothing, when a stage matches no pin or register,
a segment has no net, a net of a bus is not routed, or a segment has no timed
path. ``make bus-plan-bad`` shows it failing on a copy of the final DEF whose
descriptor buffer read nets have lost their wires. A copy of a generated plan
is kept as the bus plan document (doc/bus_plan.rst), and its first lines name
the database that it was written from. The macro read paths rest on the
typical-only SRAM views, so their slack is an estimate.

Known limits
------------

* The SRAM macros have typical views only and no layout in the kit. The timing
  through them is an estimate at either corner, and the GDS holds them as
  empty cells.
* The input paths to the ingress registers meet hold at SS with the budget's
  ``BUFx2`` driver. On release 1.1 a session whose inputs had no driver read
  −5 ps of hold at SS on one of them, so a much faster driver in the chip
  needs a look.
* The views give the functional mode only. Time scan shift flat, with
  ``mre_shift.sdc``.
* ``make handoff`` runs the top-level check at 800 ps only. The 1.125 GHz
  grade's is run by hand, as above.

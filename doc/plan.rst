Spodumene-MRE plan
==================

Spodumene-MRE is the multicast replication and egress VLAN editing engine of
one pipe of a 25.6 Tb/s data-center switch. It takes each multicast packet from
the ingress pipeline as a 64-bit descriptor and a 128-byte header, walks the
packet's replication list, drops the copies that must not leave, and sends one
edited header and copy descriptor per surviving copy to the egress queue. It is
one flat ASAP7 block of about 24,000 standard cells at synthesis and 22 SRAM
macros. Release 2.4 is built for 800 ps (1.25 GHz) at the SS corner (0.63 V,
100 C, 5% OCV), and the same layout is signed off at 889 ps (1.125 GHz) as the
slower speed grade. Its base layers hold 50 clusters of spare cells for later
metal-only changes.

What you see at the ports and registers, and every format, is specified in
the interface specification (doc/interface.rst). The signals between the units
are in the unit interfaces (doc/units.rst). This plan adds the implementation:
the pipeline, the memories, the clocks and resets, the floorplan, the power
grid, and the sizes and margins that they rest on.

How the block works
-------------------

A packet arrives as two 512-bit beats over valid/ready, with the descriptor on
beat 0. The ingress unit registers the beats at the west edge, takes a slot
from a 64-entry free list and queues a walk of {slot, group, source port}. The
beats travel east on the beat bus to the header block, which holds beat 0 in a
512-bit register and writes the whole header into the four header macros in
one cycle when beat 1 arrives. The descriptor is written into its own buffer
with beat 0.

The walker reads the packet's group entry and then follows its list of nodes.
It keeps up to four packets in flight, and each of its access slots is a node
read, a group read or a control access. Each node holds two copies, which go
down the two lanes of the prune unit. A copy is dropped there when the congestion
vector flags its port, when it returns to the packet's source port, or when
its port is not forwarding in its VLAN's spanning-tree instance. The congestion drop is
taken on the node read's output, at the earliest point in the block, so a
dropped copy never costs an editor cycle. Dropping at the earliest point keeps
doomed packets from using fabric and buffer capacity, as noted in
"Implementation of Active Queue Management in a Combined Input and Output
Queued Switch", section 2.

Surviving copies enter the copy FIFO, which takes two writes and gives one read
a cycle. The editor takes the FIFO head when it holds a credit and the slot's
header is written, reads the header, the profile and the descriptor, edits the
header and registers it at the east edge. The slot tracker frees a slot when
its walk is done, no copy is outstanding and its header is written, without an
editor cycle. The control unit is an AHB-Lite slave on ``hclk``. It passes
table accesses to the core through a request and acknowledge crossing, and it
writes the port-state macros directly on ``hclk``.

Pipeline
--------

Cycle 0 is the cycle in which beat 0 and the descriptor are accepted. Each
edge below ends one cycle and registers one stage, without contention.

====  ===============================================================  ====================
Edge  Register stage                                                   Where
====  ===============================================================  ====================
1     Ingress port registers, and the walk queue head loaded from      ingress strip
      the port when the queue is empty
2     Group table read                                                 group column
3     Group entry capture into the walker context                      walker channel
4     Node bank read                                                   node columns
5     Node capture, congestion and source-port check                   walker channel
6     VLAN map read, both lanes                                        VLAN column
7     Port-state read, addressed straight from the VLAN map's output   port-state macros
8     Port-state capture, one flop for each lane's selected bit        prune channel
9     Forwarding decision written into the copy FIFO and its head      prune channel to
      register                                                         header block
10    Header, profile and descriptor reads from the FIFO head          header block
11    Header capture with the tag and IPv4 decode                      editor channel
12    Edit, then the output registers                                  east strip
====  ===============================================================  ====================

The first copy is on ``eg_valid`` in cycle 12, so the latency is 12 cycles
against the bound of 16. The requirement leaves at most three pipeline
stations on any wide bus, and none is planned in the latency path. The first
placed timing decides the stations, and each station that it shows to be
needed in the latency path adds one cycle. The prune-to-FIFO bus (two lanes of
33 bits) is the likeliest to need one. The 1,024-bit read path from the header
macros must not need one.

The beat bus (512 data and 64 descriptor bits, from the west edge to the
header block) is not in the latency path. Beat 1 is registered at edge 2 at
the earliest, and with S stations the header is written, and its slot marked
written, at edge 3 + S, while the first read of it is at edge 10. Up to six
stations would fit, so the bus takes as many as placed timing needs, within
the limit of three. The RTL has one (``BEAT_STATIONS`` in the editor).

The throughput follows from the resources that one four-copy group uses:

=================================  ===================  =======================
Resource                           Use per packet       Cycles per packet
=================================  ===================  =======================
Header macros (one port)           1 write, 4 reads     5
Editor                             4 copies             4
Walker access slots                1 group, 2 node      3
Ingress port                       2 beats              2
=================================  ===================  =======================

The header macros bind, at five cycles per packet, so four-copy groups sustain
0.8 copies a cycle, which is 1.0 G copies/s at 1.25 GHz and 0.9 G copies/s at
1.125 GHz. One packet can start a node read every second cycle (read at one
edge, captured at the next, started again from the captured pointer), so two
packets in flight fill every access slot and the walker never limits the
editor.

A credit is spent when the editor issues a copy. The copy is on ``eg_valid``
three cycles later, and a credit on ``eg_credit`` can be spent two cycles after
it arrives. With the egress queue across the pipe, the loop outside the block
is at most ten cycles at either grade (integration notes, Credits), so a credit
is spent again at most 15 cycles after it was spent. ``EG_CREDITS`` = 16
therefore lets one copy leave in each cycle, with one credit to spare, and four
at the sustained 0.8 copies a cycle.

Units
-----

=============  ==================================================================
Unit           Job
=============  ==================================================================
Ingress        Port registers, framing, slot allocation from a 64-entry free
               map, walk queue of {slot, group, source port}, beat bus
Walker         Group read, then node reads, for up to four packet contexts.
               Control first, then the oldest ready context, then a new packet,
               and one walk at a time after a group or node write (Walk order)
Prune          Two lanes, one per copy of a node. Congestion and source-port
               drops at node capture, VLAN map and port-state lookups, forwarding
               decision
Copy FIFO      ``COPY_FIFO_DEPTH`` entries (planned 16, range 8 to 32), two
               writes and one read a cycle, with the reservations that the walker
               takes before each node read
Slot tracker   Per-slot count of copies in flight, walk-done and written flags,
               and the free pick
Editor         Beat stations, header block, credit check, header, profile and
               descriptor reads, tag, source MAC, TTL and checksum edits, output
               and credit registers
Control        AHB-Lite slave on ``hclk``, registers and counters, request and
               acknowledge crossing to the core, port-state writes on ``hclk``
=============  ==================================================================

The walker reserves two copy FIFO entries before each node read. Every lane
that does not write the FIFO returns its reservation, an absent second copy
included, and the slot tracker counts from the same events, so no copy is lost,
no reservation leaks and the FIFO never overflows. Control writes to the group,
node and VLAN tables ride a walker access slot down the pipeline and reach their
macro in that slot's cycle. The macros have no write mask, so a write of one
group entry (16 of 64 bits) or one VLAN entry (8 of 128 bits) is a
read-modify-write in two access slots, and both VLAN copies get the merged word.
A profile access takes one editor cycle.

Walk order
~~~~~~~~~~

Copies enter the copy FIFO in the order of their node reads, and the editor
sends them in FIFO order. Over an unchanged list the walks of one group keep
acceptance order, because the walker serves the oldest ready context first and
a younger walk therefore reads each node after an older one. A group or node
write in traffic can give two walks in flight different lists (interface
specification, Where requests meet), and a younger walk on a shorter list would
then end first and pass the older walk's copies. To avoid this, a group or node
write marks every context that is busy in the cycle in which the word is
written into its macro, which for a group entry is the second slot of its
read-modify-write, so a walk whose group read falls between the two slots is
marked too. While a marked context is busy, only the oldest busy context reads
nodes, so the walks in flight at the write, and those that start after it, end
one at a time in acceptance order. A mark clears when its walk ends, and the
walker then returns to the oldest ready context.

The write is still granted in the cycle in which it is requested, so a control
access never waits on credits or traffic. One walk alone reads a node every
second cycle, two copies, which is the editor's rate of one copy a cycle, so
the single-walk spell costs little beyond the group reads that it delays.

Memories
--------

Every macro comes from the ASAP7 PDK's fakeram set and sits behind a wrapper
that gates its clock with its access enable, because the macro views charge
clock energy on every edge. The gate is the ``mre_clock_gate`` wrapper around an
ICG cell whose SE input is ``scan_en``.

==================  =====  ==================  ===============  ===================  ===========================
Use                 Count  Macro               Size (um)        Wrapper              Pins face
==================  =====  ==================  ===============  ===================  ===========================
Header buffer       4      fakeram7_64x256     33.25 x 46.80    mre_ram_64x256       the editor channel
Descriptor buffer   1      fakeregfile_64x64   8.36 x 28.00     mre_regfile_64x64    the editor channel
Group table         4      fakeram_256x64      16.72 x 42.00    mre_ram_256x64       the ingress strip
Node banks          8      fakeram_256x64      16.72 x 42.00    mre_ram_256x64       the walker channel
VLAN map            2      fakeram_256x128     16.72 x 84.00    mre_ram_256x128      the prune channel
Port state          2      fakeregfile_64x64   8.36 x 28.00     mre_regfile_64x64    the prune channel
Profile table       1      fakeram_256x64      16.72 x 42.00    mre_ram_256x64       the editor channel
==================  =====  ==================  ===============  ===================  ===========================

The macros total 18,865 um². Group entry g is in macro g[11:10] at word
g[9:2], and node n is in bank n[10:8] at word n[7:0], so a walk reads one
macro of its column at a time. The two VLAN maps and the two port-state tables
hold the same contents and are written together, so both copies of a node are
looked up in one cycle. The descriptor buffer has both ports on ``clk``. The
port-state tables are written on ``hclk`` and read on ``clk``.

The macro views are typical only. Their timing carries a derate of 10% in the
constraints, and every figure below that rests on them is an estimate.

Clocks
------

=========  ===============  ==========================================================
Clock      Period           Use
=========  ===============  ==========================================================
``clk``    800 or 889 ps    every unit but the AHB-Lite slave, and the port-state
                            reads
``hclk``   4 ns             AHB-Lite slave and the port-state writes; asynchronous
                            to ``clk``
shift      10 ns            both clocks in scan shift mode (``shift``)
=========  ===============  ==========================================================

Setup uncertainty is 27 ps and hold uncertainty 8 ps on both clocks, in both
modes. Each wide pipeline register is gated on its stage valid through
``mre_clock_gate``, as is each macro. In shift mode ``scan_en`` opens every
gate, so every scan flop shifts.

Both modes limit the transition on every clock path to 60 ps
(``set_max_transition -clock_path``), which is the block's clock slew budget
for the chip. The flops and the clock gate are characterized for clock-pin
slews of 5 to 320 ps, and the macros for 9 to 227 ps, so 60 ps lies well inside
every table, between the flops' breakpoints at 40 and 80 ps. The sign-off
allows 60 ps at the clock pins at TT. Slews at SS are about 1.45 times those at
TT on this tree, so a tree built to 60 ps at SS meets the sign-off's figure
with about a third to spare, and the one limit holds at every corner. The tree
builder reads the limit from the SDC and aims its leaves at about 46 ps. ``make
clock-slew`` reads the slew at every pin of both trees (buffers, clock gates,
and the clock pins of registers and macros) in both modes at SS, TT and FF, and
fails on any pin over the limit.

Speed grades
~~~~~~~~~~~~

One layout serves two speed grades. The flow builds it once, constrained at
800 ps by constraints/mre_fast_func.sdc, and sign-off judges it twice: as
``mre_fast`` (signoff/mre_fast.toml) at 800 ps and as ``mre``
(signoff/mre.toml) at 889 ps. Parts that miss 1.25 GHz at test are sold at
1.125 GHz. ``make write-grade-sdc`` writes the 889 ps grade's
constraints/mre_func.sdc from the flow's file with only the ``clk`` period
changed, and ``make sdc-grades`` fails when that file is stale. The shift mode
bounds its crossings by one 800 ps period, which covers both grades.

Everything else is the same at both grades: the port budgets in picoseconds,
``hclk``, the shift clock, the uncertainty, the outline, the pins, the bump
landings, and the cycles of the interface specification. The port budgets do
not shrink with the period, because the chip keeps its floorplan and the wires
across the pipe.

====================================  =========================  ====================
Item                                  1.25 GHz (``mre_fast``)    1.125 GHz (``mre``)
====================================  =========================  ====================
``clk`` period                        800 ps                     889 ps
Clock skew, 5% of the period          40 ps                      44 ps
Insertion delay, 40% of the period    320 ps                     355 ps
Power added per macro for IR drop     2.23 mW                    2 mW
Four-copy groups                      1.0 G copies/s             0.9 G copies/s
====================================  =========================  ====================

``make clock-report`` reads the ``clk`` period from each grade's constraints
and holds both trees to the skew and insertion delay above at every corner,
measured at the flops. Release 1.1's tree measured 42.6 ps of skew and 323.7 ps
of insertion at SS (run 17), within the 889 ps grade's figures and over the
800 ps grade's, so the tree is rebuilt for 800 ps. The flow builds it from SLVT
buffers, which count towards the SLVT share. The tree builder balances on wires
estimated on M5, and routing can leave a gated branch several ps later than
the rest, so the routed ECO stage sizes up each leaf buffer that drives a flop
more than 32 ps (the skew share less ``CLOCK_LEAF_MARGIN``) after the earliest
one, in up to three passes, before its hold repair.

The bench runs at the ``clk`` period of the design file that sign-off reads:
design.json gives 889 ps, and ``make design-files`` writes
build/design/mre_fast.json with 800 ps. A period of exactly 4 ns for
``hclk`` would be five ``clk`` periods at 800 ps and keep one phase between
the clocks through a run, so the bench draws each run's ``hclk`` period 3 to
8 ps off 4 ns and fails a run whose phase does not walk through the whole
``clk`` period (tb/README.rst, Clocks). The runs at both grades therefore
exercise the crossings at every phase.

Resets
------

Every register uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each domain can be reset alone.

``rst_n`` resets the core. It passes through the two-flop synchronizer
(``mre_sync``), is registered once more at the top (``core_rst``), and is
registered again in each unit (``rst_q``), so that no reset net spans the die
in one cycle. A reset of the core alone frees every slot, drops the walks and
copies in flight with the walk-order marks, restores the credit count to ``EG_CREDITS``, clears the
counters and DRAIN, and makes the ingress expect beat 0. Tables keep their
contents. Traffic on the AHB-Lite bus goes on: the ``hclk`` registers answer,
port-state writes are done, and a core-side access gets ERROR.

``hresetn`` resets the AHB-Lite slave. It is used on ``hclk`` without a
synchronizer and is timed with the AHB-Lite input budget, so that the slave is
out of reset in the first cycle in which a master may start a transfer. A reset
of the fabric domain alone leaves traffic running, returns the slave to idle,
loses the held low word of a node or profile, and ends a control request in
flight either whole or not at all, never with a partial table write.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The specification states each reset's minimum length. The derivation below
counts the edges of the RTL as built, takes one extra edge at every
synchronizer for a metastable first flop, and uses the periods of 0.8 ns and
4 ns. At 889 ps each ``clk`` term grows by a ninth, and the result at that
period is given at the end of each derivation.

**rst_n.** Four things must be cleared while the core is held.

1. Synchronizer and reset pipeline. ``rst_n`` reaches ``rst_sync_n`` after 2
   or 3 ``clk`` edges, ``core_rst`` one edge later and each unit's ``rst_q``
   (``reset`` in the editor and the control unit) one edge after that. Every
   unit is therefore in reset 4 to 5 edges after ``rst_n`` falls, and leaves
   it 4 to 5 edges after ``rst_n`` rises. ``ing_ready`` is driven low from
   ``core_rst`` at the same edge as the ingress unit's own reset, so no beat
   is accepted into a unit in reset. No state is cleared by a sequence: the
   free map, the contexts, the FIFO pointers, the slot flags and counts, the
   credit count and the counters each take one edge. The core alone needs
   ``rst_n`` low for 2 ``clk`` cycles, so that the synchronizer samples it
   low at least once.
2. Handshake round trip. A request must not survive into the core after the
   ``hclk`` side has answered it with ERROR. The control unit's ``reset`` is
   up at most 5 ``clk`` cycles (4.0 ns) after ``rst_n`` falls. Its status
   crosses into ``hclk`` in 2 or 3 edges, and the slave drops ``req`` at the
   next edge, within 4 ``hclk`` cycles (16 ns). The ``clk`` synchronizer sees
   ``req`` low within 3 more ``clk`` cycles (2.4 ns), 22.4 ns after the fall.
   The sequencer leaves reset on the fourth ``clk`` edge after ``rst_n``
   rises, which can come 2.4 ns after the rise, so ``rst_n`` must stay low
   for at least 22.4 - 2.4 = 20.0 ns, or 5.0 ``hclk`` cycles. At 889 ps the
   same count gives 20.4 ns. The specification's 6 ``hclk`` cycles (24 ns)
   cover both.
3. Reset pipeline of the egress side. The editor stops sending at most 6
   ``clk`` cycles after the fall and ignores ``eg_credit`` until 4 cycles
   after the rise.
4. Credit loop. The egress queue is reset by ``rst_n`` too. Taking its reset
   latency as 5 ``clk`` cycles, like the block's, and the loop as 10 cycles in
   each direction at worst, a credit that it returned just before its reset
   reaches the block up to 15 cycles after the fall, and a copy that the block
   sent just before its own reset reaches the queue up to 16 cycles after the
   fall. Both must arrive while the receiving side is still in reset, which
   leaves at least 4 cycles after the rise, so ``rst_n`` must stay low for at
   least 12 and 13 ``clk`` cycles at either grade. The specification's 32
   ``clk`` cycles (25.6 ns at 800 ps, 28.4 ns at 889 ps) give more than twice
   that, because the egress queue's own reset path is not seen from this
   block.

Both of the specification's figures for ``rst_n`` hold at both grades, and the
32 ``clk`` cycles are the longer at both. ``ing_ready`` rises 5 or 6 edges
after ``rst_n`` rises (the candidate slot is loaded in the first cycle out of
reset), within the specification's 8.

**hresetn.** The slave is reset in one edge and needs ``hresetn`` low for one
``hclk`` cycle. The round trip of the handshake sets the length. If
``hresetn`` falls just after a request has been raised, the core has taken the
request 3.2 ns later at most (2 or 3 synchronizer edges and the sequencer's
edge) and cannot be stopped. The longest request, a VLAN entry write, is a
read and a write in two access slots through the prune pipeline and raises
``ack`` 10 ``clk`` cycles (8.0 ns) after it is taken. With ``req`` already low,
``ack`` then falls one cycle later, 12.0 ns after the request rose. After
``hresetn`` rises, the slave raises a new request at the earliest at its
second edge, and only while its synchronized ``ack`` is low, and the core sees
that request 1.6 ns later at the earliest. The new request must not reach the
core before the old one is finished, so ``hresetn`` must stay low for at least
2 ``hclk`` cycles (4 x (2 + 2) + 1.6 > 12.0 ns). At 889 ps the old request
ends 13.3 ns after it rose, and the same 2 cycles hold (17.8 > 13.3 ns). The
specification's 8 ``hclk`` cycles hold with a margin of 6 cycles.

Crossings
---------

The block has exactly four crossings between ``clk`` and ``hclk``.

=====================  ===============  =============================================================
Crossing               Direction        Scheme
=====================  ===============  =============================================================
Control handshake      ``hclk`` to      Four-phase request and acknowledge, each through a two-flop
                       ``clk`` and      synchronizer. The request data are held stable from before
                       back             the request rises until the acknowledge is seen, and the core
                                        samples them once. Reset values mean idle.
Core reset             pin to ``clk``   Two-flop synchronizer, then one register at the top and one in
                                        each unit
Core-in-reset status   ``clk`` to       Two-flop synchronizer. It drives STATUS[0] and makes the
                       ``hclk``         ``hclk`` side drop a pending request with ERROR.
Port-state write       ``hclk`` to      The two-clock macros take the write on ``hclk`` and the read
                       ``clk``          on ``clk``. A read that meets a write sees the old or the new
                                        state of each port, and each lane's selected bit is captured
                                        in one flop before any use.
=====================  ===============  =============================================================

Scan
----

Scan is full, in 16 chains. Each chain stays within one clock domain: chain 15
holds the ``hclk`` flops and chains 0 to 14 the ``clk`` flops. The flops are
swapped for their SDFH scan versions after the floorplan and stitched by
location after the first global placement, so the RTL has no scan logic and
``scan_out`` is driven low until the chains are stitched. ``scan_en`` is held
low in functional mode and opens every clock gate in shift mode. Port budgets
in shift mode are 20% of the 10 ns period.

Floorplan
---------

Data flow west to east, so the regions are strips in that order, across the
full height of the core. The macros block M1 to M4, so a bus crosses a macro
column on M6 (east-west) or on M5 and M7 (north-south), and repeaters and
stations stand only in the channels.

======================  =======================================================================
Strip, west to east     Contents
======================  =======================================================================
Ingress strip           port registers, free map, walk queue
Group and node A        four group tables, pins west, back to back with node banks 0 to 3,
                        pins east
Walker channel          walker contexts, node address and capture, drop-vector register at
                        the north end
Node B and VLAN         node banks 4 to 7, pins west, back to back with the two VLAN maps,
                        pins east
Prune channel           lane logic, and the control unit near the north edge
Port state              the two port-state macros, pins west, each beside its lane's VLAN map
Header block, west      header macros 0 and 3, pins east, with the profile table north and the
                        descriptor buffer south of them, facing the channel
Editor channel          copy FIFO, slot tracker, editor and credit counter
Header block, east      header macros 1 and 2, pins west, with a gap of 20 um between them for
                        the output bus
East strip              output and credit registers, egress pins
======================  =======================================================================

Macro pins are on one edge on M4, so macros are placed R0 or MY only, with the
pin edge toward the logic that uses them. Header macros 1 and 2 hold the
middle bytes of the output bus, so they face the gap through which it leaves.
The pins of each interface are on its edge, and each group is placed toward
the channel that it serves (see the integration notes).

The chip takes every third M7 track over the block for pipe-to-pipe buses. The
layout obstructs those tracks, and signals use M1 to M7 with the rest. Between
the reserved tracks only minimum-width M7 fits, so M7 carries no power straps,
only via landings on its free tracks under the M8 straps.

Spare cells
-----------

The base layers hold 50 clusters of spare cells, so that a later functional
or timing fix can be made in the metal layers alone. A cluster has the gates
that such a fix most often needs and one scan flop:

=========  ====================  =====  =========================================================
Name       Cell                  Count  Use
=========  ====================  =====  =========================================================
inv0/1     INVx2_ASAP7_75t_L     2      inversion, or a weak buffer pair
nand0/1    NAND2x1_ASAP7_75t_L   2      a gated enable, or any function with the inverters
nor0/1     NOR2x1_ASAP7_75t_L    2      a gated clear or a two-input OR with an inverter
and        AND2x2_ASAP7_75t_L    1      a qualifying term without an inverter
or         OR2x2_ASAP7_75t_L     1      an added condition, as release 1.1's fix used
xor        XOR2x1_ASAP7_75t_L    1      a polarity or compare bit
xnor       XNOR2x1_ASAP7_75t_L   1      an equality bit
aoi21      AOI21x1_ASAP7_75t_L   1      a mux leg or an and-or term
oai21      OAI21x1_ASAP7_75t_L   1      an or-and term
aoi22      AOI22x1_ASAP7_75t_L   1      a two-input mux with one inverter
buf        BUFx4_ASAP7_75t_L     1      a repeater or a hold buffer on a long net
flop       SDFHx1_ASAP7_75t_L    1      a new state bit or a pipeline stage
tie0/1     TIELOx1_ASAP7_75t_L   2      tie0 holds the gates' inputs, tie1 the flop's
=========  ====================  =====  =========================================================

Every input is tied low and every output is left open. The cells are LVT at
x1 or x2, like the logic around them, so a spare that takes over a path needs
no Vt change. The flop is the scan type, so that a change that takes it into
use can also stitch it into a neighbouring chain and keep the scan full. Its
clock, data, scan-enable and scan-input pins are tied, and it is on no chain
and no clock branch.

Instances are named ``spare_cNN_KIND`` for cluster ``NN`` (00 to 49), and the
tie nets ``spare_cNN_lo0`` (gates) and ``spare_cNN_lo1`` (flop). The
floorplan check and the scan-chain check know spares by this prefix and fail
on a spare flop that is clocked or on a chain, on an untied input or a used
output.

Count and reach
~~~~~~~~~~~~~~~

The clusters come to about 2% of the placed standard cells. The final layout
of release 2.0 had 39,279 of them, so about 790 spares, which is 47 clusters
of 17. The layout has 50 (850 cells), because each channel needs one cluster
per 40 um of its 172.8 um height, five in each of the five channels, and
enough to bring every functional register within reach.

The reach is 30 um (Manhattan) from each register to the nearest spare of
each kind, so that a fix to any register's cone finds a whole cluster close
by, and its new wires stay short next to the 172.8 um of a channel. The plan step works on
the first global placement and puts each channel's clusters so that every
register lies within 26 um of a cluster point. The other 4 um cover the
cluster's own spread around its point (about 2.5 um) and the registers'
moves in legalization and repair.

Where they stand
~~~~~~~~~~~~~~~~

The plan step, ``flow/spare_plan.py``, reads the global placement and the
floorplan strips. Each register and each logic cell belongs to the channel
nearest to it: the ingress strip, the walker channel, the prune channel (with
the control unit's north end), the editor channel and the east strip. Each
channel first gets five clusters, then as many more as the cover of its
registers at 26 um needs, and the rest of the 50 by its cells. A greedy cover
swept from south to north, with a search for the least reach, chooses the
points on a 2 um grid of the open core beside the channel.

Points may lie in the open rows of a macro column (for example south of the
west header pair, where the descriptor buffer leaves room), never over a
macro or its keep-out, because registers stand there too and the channels
alone are too far from them.

The clusters are created at their points before the first repair,
legalized with the design and then set FIXED with their tie cells, because
each later legalization (after the tree, after routing repair and in the
routed ECO stage) would move them, and dont_touch stops only the repairs. The
gates and ties take dont_touch, so that no repair sizes or removes them. The
flop takes none, because a dont_touch flop stops the tree builder. Its tied
clock pin is held at 0 for the timer in every layout session.

The plan gives the channels these clusters, and the spare report counts
them by the channel nearest to each cluster on the final layout (release 2.1,
run 24):

============  ==========  ===========  ============  ==============  ==========
Channel       Cells (at   Registers    Clusters,     Clusters,       Reach of
              global      (at global   plan          final layout    the plan
              placement)  placement)
============  ==========  ===========  ============  ==============  ==========
Ingress       1,032       335          8             8               25.9 um
Walker        4,599       1,901        8             8               23.7 um
Prune         11,648      3,171        15            16              25.5 um
Editor        6,931       2,545        14            13              25.2 um
East          3,055       876          5             5               21.3 um
============  ==========  ===========  ============  ==============  ==========

.. figure:: ../runs/spares_2_1.png

   Spare clusters (red) on the final layout, with the macros (blue), the
   registers (dark grey) and the other logic (light grey). Written by ``make
   picture-spares``.

Fourteen clusters stand in the open rows of a macro column beside their
channel. Cluster 43, planned for the editor's registers west of the profile
table, was legalized 1 um west and lies nearer to the prune channel, so the
report counts it there. On the final layout the worst
register is 27.1 um from its nearest spare of one kind (``u_editor.cap_pointer[0]``
to an AOI22), and the spare report fails at more than 30 um.

The spares cost nothing at sign-off that the records of runs 22 and 24 do
not explain. They are 850 of the 41,558 placed standard cells (2.05%), hold
96.2 um2 and leak about 1 uW at TT, because every input is tied. Without them
the layout has 40,708 cells and an SLVT share of 4.95% (4.85% with them).

Using a spare
~~~~~~~~~~~~~

A metal-only change works on the routed database of the release. It
disconnects the chosen spare's inputs from their tie net, connects them and
its output to the nets of the fix, and routes only the nets that it touched.
A spare flop also needs a clock and a place in the scan. Connect its ``CLK``
to the leaf net of the nearest clock buffer of its domain, and check that
branch's skew in the clock report. Stitch it into the nearest chain: cut the
chain between two of its flops, take ``SI`` from the first one's ``QN`` and
give the flop's ``QN`` to the second one's ``SI``, and connect ``SE`` to the
scan-enable net. The chains invert at every flop, so the shift test's expected
pattern changes with the chain's length, and the scan-chain check reads the
new order from the netlist.

Such a change is signed off with a configuration of its own, whose
``[frozen]`` table starts from the release's final DEF, keeps
``base_layers``, ``pins``, ``pin_order`` and ``outline``, and lists a spare
flop that it uses under ``except``, with the reason.

Checking the spares
~~~~~~~~~~~~~~~~~~~

``make spare-report`` reads the final layout's DEF in one pass, and ``make
spare-report-place`` reads the placed one. The report gives the spares' count
and share, their kinds and channels, the reach and the leakage, and with
sign-off reports in ``SPARE_POWER_REPORTS`` the power with and without spares.
It fails when the COMPONENTS or NETS section is cut short or cannot be read.

Every spare that a change does not use must still be tied. Each gate input is
on its own cluster's ``spare_cNN_lo0`` net, and the flop's ``CLK``, ``D``,
``SE`` and ``SI`` are on ``spare_cNN_lo1``. Every output is on no net, and each
tie net is driven by its own cluster's TIELO and reaches that cluster's spares
alone. After a metal-only change, give the report the spares that the change
uses::

    make spare-report SPARE_DEF=CHANGED.def SPARE_USED=spare_c35_nor0,spare_c38_nor1

It prints the net on each pin of every used spare, and fails if a used spare
still has an input on a tie net or a pin on no net, or if a listed name is not
a spare gate or flop. A spare that a change connects but does not list fails
the tie check. For the reach, a cluster counts as complete while at least one
free cell of each kind is left in it (the two inverters, the two NAND2s and
the two NOR2s each make one kind), and the used spares are taken out before
the reach is held to 30 um. ``make spare-report-bad`` runs every check on
edited copies of the layout and requires each one to fail.

Power grid and IR drop
----------------------

The block's grid runs M1 and M2 rails along the rows, M5 and M6 straps, M5
over the macros down to their M4 supply pins, and M8 and M9 straps where the
chip's lie. M5 carries the north-south current between the M8 straps. No M6
straps run over the east header pair, because the output bus needs those
tracks. Each M5 strap is centred between two free M7 tracks, so that its vias
to M8 land clear of the reserved tracks.

The IR analysis feeds the grid at the chip's bump landings on M9, not at every
strap. It assumes VDD and VSS landings each on a 50 um grid, the largest pitch
that the specification allows, centred on the die, with the two nets in
alternate columns 25 um apart, so that no cell lies more than about 37 um from
a landing of each net. Each landing is one feed point on the nearest M9 strap
of its net. The limit is 3% of the supply on each rail.

Power is Liberty's, plus a fixed power that the sign-off adds for each macro.
It is 2 mW at 889 ps, scaled with the clock to 2.23 mW at 800 ps. The
macro views charge 1.345 pJ on each rising and each falling clock edge and
leak 0.129 mW. At 800 ps a macro clocked every cycle therefore counts
3.36 + 0.13 + 2.23 = 5.72 mW, and a gated macro 2.36 mW plus 3.36 mW times its
access rate. At 889 ps the same figures are 3.03 + 0.13 + 2 = 5.16 mW, and
2.13 mW plus 3.03 mW times the rate. The estimate below takes the access rates
of the sustained four-copy workload (one packet every five cycles, node reads
spread evenly over the banks), which are the same at both grades.

==================  =====  ===================  ==========  ==========  ==========  ==========
Macros              Count  Accesses per cycle   mW each,    mW each,    mW total,   mW total,
                                                800 ps      889 ps      800 ps      889 ps
==================  =====  ===================  ==========  ==========  ==========  ==========
Header buffer       4      1.0                  5.72        5.16        22.9        20.6
Descriptor buffer   1      0.8 read, 0.2 write  5.72        5.16        5.7         5.2
Profile table       1      0.8                  5.05        4.55        5.0         4.6
Group table         4      0.05                 2.53        2.28        10.1        9.1
Node banks          8      0.05                 2.53        2.28        20.2        18.2
VLAN map            2      0.4                  3.70        3.34        7.4         6.7
Port state          2      0.4                  3.70        3.34        7.4         6.7
All                 22                                                  79          71
==================  =====  ===================  ==========  ==========  ==========  ==========

These are estimates from the typical-only macro views. The power that the
sign-off adds is 49 of the 79 mW at 800 ps (44 of 71 mW at 889 ps) and is not
touched by gating. Without the gates the macros would count 126 mW at 800 ps.

Release 1.1's sign-off at 889 ps measured 73.8 mW on the workload at TT and a
static IR drop of 2.17% on VDD and 1.93% on VSS (run 17). Power scales with
the clock, so the 800 ps grade is estimated at about 82 mW at TT, 11% more,
with the drop rising from 2.17% towards 2.4%, within the 3% limit. The 800 ps
grade sets the IR budget, because the 889 ps grade draws less on the same
grid.

Sizes and margins
-----------------

At the starting utilization of 48%, counting standard cells and macros, about
8,500 um² of cells and the 18,865 um² of macros give a core of
27,365 / 0.48 = 57,000 um². At 1.6:1 that is about 302 x 189 um. A column of
four 42 um macros is then 168 um high and leaves about 10 um at each end. The
outline is fixed at RTL freeze from the cell area that the first synthesis
measures.

The statement of work estimated about 50,000 cells. The first synthesis
measured far less logic: 23,806 cells and 3,736 um² of cells by their LEF
outlines at ``COPY_FIFO_DEPTH`` 32, the top of its range. The planned size is
therefore corrected to the measured one, about 24,000 cells at synthesis, and
nothing is added or cut to reach another size. The sign-off limit on the cell
count is twice that (48,000), because synthesis settings alone move the count
by about half. The
frozen RTL synthesizes to 23,896 cells and 4,018 um² by their LEF outlines.
With the macros that gives (4,018 + 18,865) / 0.48 = 47,673 um² of core, about
172.6 um high at 1.6:1. The 168 um macro columns run the core's full height,
flush with its north and south edges. Snapped to the 2.16 um row pitch and the 0.432 um site pitch, the
outline is a core of 276.048 x 172.800 um (1.60:1, 48.0% utilization) and a
die of 280.368 x 177.120 um (49,659 um²). The flow holds it fixed
(``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/config.mk``), so a later
netlist no longer moves it.

Across the core the macro columns take about 142 um of the 302 um (four
16.72 um columns, the 8.36 um port-state column and two 33.25 um header
columns), plus a keep-out of 2.16 um on each side of each column, where a
back-to-back pair counts as one column. The rest is divided among the five
channels in proportion to their logic.

The edited header and descriptor (1,088 bits) cross the east header pair from
the editor channel to the output registers in the east strip. Over the pair's
113.6 um (two macros of 46.8 um and the 20 um gap) M6 has 1,775 tracks, and the
gap adds 416 M4 tracks, so the bus takes at most 61% of M6, which carries no
straps there.

The timing budgets at SS follow from the period T, the uncertainty, the derate
and the kit's views. A DFFHQNx1 flop at SS has a clock-to-Q delay of about
80 ps and a setup time of about 20 ps at the slews and loads of a pipeline
register. The macros' read is 218 ps, derated by 10% to 240 ps, and their
inputs have a setup and a hold time of 50 ps. Each budget below is what is
left for logic and wire.

================================  =====================================  ============  ============
Path                              Derivation                             800 ps        889 ps
================================  =====================================  ============  ============
Flop to flop                      (T - 27 - 20) / 1.05 - 80              about 640 ps  about 720 ps
Macro read to flop                (T - 27 - 240 - 20) / 1.05             about 490 ps  about 570 ps
Flop to macro input               (T - 27 - 50) / 1.05 - 80              about 610 ps  about 690 ps
Pin to flop, west ingress         (T - 400 - 27 - 20) / 1.05             about 340 ps  about 420 ps
Pin to flop, drop vector          (T - 355 - 27 - 20) / 1.05             about 380 ps  about 460 ps
Flop to pin, east egress          (T - 485 - 27) / 1.05 - 80             about 190 ps  about 280 ps
Pin to flop, AHB-Lite on hclk     (4000 - 1600 - 27 - 20) / 1.05         about 2.2 ns  about 2.2 ns
================================  =====================================  ============  ============

Before the clock-to-Q delay is taken off, a flop-to-flop path has about
715 ps at 800 ps. Counted from the clock edge with only the uncertainty taken
off, the west inputs have about 370 ps, the east outputs about 290 ps and the
drop vector about 420 ps. The port budgets stay in picoseconds, so each port
budget loses the whole 89 ps. The second and third rows rest on the typical-only
macro views and are estimates.

The port budgets leave room for a few tens of micrometres of wire at the slow
corner's worst, and more where the path is fast. The ingress port registers
are not held next to the west edge, because a placement region there made both
timing and routing worse (run 05). In the layout of releases 1.0 and 1.1 they
sit up to 146 um in, and the ingress inputs meet the 889 ps budget with 62 ps
to spare. A hop over one macro column is at most 34 um, and the longest
planned wire between stations is the beat bus, about 230 um. Hold must be met
at both SS and FF, including the 50 ps hold time of every macro input.

SLVT cells are at most 25% of the cells, and LVT is used freely. The copy FIFO
depth (``COPY_FIFO_DEPTH``) was the sizing parameter for the first synthesis.
It is set to 32, the top of its range, and the design still measures about
24,000 cells, which is the corrected planned size.

Closing at 800 ps
~~~~~~~~~~~~~~~~~

Release 1.1's routed paths at SS (run 17), each with 89 ps taken off its
slack, give the starting point at 800 ps. These are estimates from the 889 ps
sign-off, not a run at 800 ps. Twelve endpoints would fail, and about 220 would
keep less than 60 ps. The east outputs would keep about +36 ps and the SRAM
inputs about +48 ps.

==============================================================  ====================
Failing endpoints                                               Estimated slack
==============================================================  ====================
Three ingress clock-gate enables, from ``ing_last`` and         -27, -24 and -16 ps
``ing_valid``
Four of the 32-bit event counters                               -11 to -6 ps
The walker's ``drain_busy`` and the sequencer's response data   -4 and -3 ps
Three bits of the ingress free list, from ``ing_last``          about -2 ps
==============================================================  ====================

The ingress clock gates lead the list because their clock pins sit near the
root, about 200 ps before the mean register arrival from which the input
budget counts. The closure uses these means, in order:

* synthesis at the 800 ps target
* a clock tree rebuilt for 800 ps, within 40 ps of skew and 320 ps of
  insertion at SS, with the ingress clock gates placed for their enable paths
* SLVT cells only where a path needs them (release 1.1 uses none)
* sizing and buffering after placement and after the tree
* the 1.1 floorplan, macro placement and power grid, unless a report shows
  that they limit a path

The RTL changes only where placed timing shows a path that these cannot close,
each change with its report, and each keeps the cycles that the
interface specification fixes for both grades. The counters are the likeliest
to need one, and a register read must still return the exact count. A fix
that would move a cycle that the bench measures needs a bench change first, so
such a path is listed as pending and raised instead. Hold at FF gets harder
with SLVT cells and a faster tree, and the 50 ps hold at every macro input
stays.

The first layout at 800 ps (run 18) failed at one endpoint only, the beat
gate's enable from ``ing_last``, by 80.6 ps: the tree put that gate's clock
pin 270 ps ahead of the mean arrival, because its 513 registers need a deep
tree of their own. The flow closed it without RTL, floorplan or grid changes
(run 19). Every clock gate takes the SLVT cell, whose setup is 36 to 41 ps
against the RVT gate's 57 to 68 ps and whose faster branch narrows the tree's
skew. The tree is built of SLVT buffers to 30 ps of skew, and setup repair
after the tree and after global routing may take SLVT cells, while
placement, design repair and hold repair stay LVT. The routed hold repair
aims at 10 ps, which leaves room at FF for a flat read of the chip. Run 20
gave +47.5 ps of setup at 800 ps, +10.5 ps of hold at FF, a tree of 247.0 to
280.6 ps with 33.6 ps of skew at SS, and 4.67% of the cells in SLVT.

History
-------

Release 1.0 (commit e9b70d2) dropped every copy whose port equals the packet's
source port. Release 1.1 applied that rule to bridged groups only, as an ECO
on the routed 1.0 database, which gained one OR2 gate on each prune lane's
source compare, driven by the group's routed bit (``nd_routed``). The gates
went into free sites of the 1.0 layout, and no cell was moved (run 16).
Releases 1.0 and 1.1 both rebuild from commit 9fc7df1 (doc/release.rst, run
17).

Release 2.0 carried the 1.1 rule in the RTL (``mre_prune``), the bench and the
reference model, and builds its layout afresh at 800 ps with the outline, pins
and bump landings of 1.1.

Release 2.1 keeps release 2.0's RTL and adds the spare clusters after global
placement (Spare cells). Its flow also moves the first cell behind each input
to the input's pin after the tree, so that the timing views read the input
wires as the routed layout does (run 23).

Release 2.2 keeps release 2.1's sources and database and adds the keep-TTL
term as a metal-only change on it, and release 2.3 makes the same change on six
masks. Their scripts run at commit 03a85e5 (eco/README.rst).

Release 2.4 carries the keep-TTL term in the RTL, drops every copy to its
packet's source port, routed or bridged, and keeps walks in acceptance order
across table writes (Walk order). Its layout is built afresh from that RTL
with the outline, pins and bump landings of 1.1.

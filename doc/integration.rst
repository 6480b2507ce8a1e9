Spodumene-MRE integration notes
===============================

Spodumene-MRE is one flat hard block per switch pipe. It takes multicast
packets from the pipe's ingress pipeline on its west edge, sends edited copies
to the egress queue on its east edge, and is controlled over AHB-Lite on its
north edge. The ports, formats and registers are specified in the interface
specification (doc/interface.rst), and the implementation in the plan
(doc/plan.rst). These notes give what you need to place the block in the chip
and to connect it.

Speed grades
------------

The block is one layout sold in two speed grades, with ``clk`` at 800 ps
(1.25 GHz) or at 889 ps (1.125 GHz), both at SS, 0.63 V and 100 C with 5% OCV.
Parts that miss 1.25 GHz at test are sold at 1.125 GHz, so the layout is
signed off at both periods.

It drops in where release 1.1 sits, with no change to the chip's floorplan.
The die is 280.368 x 177.120 um, every pin is at the same place, on the same
layer and in the same order, and the M7 reservation and the bump landings are
the same.

Pins by edge
------------

=======  =========================================  ===========  ==========================
Edge     Ports                                      Layers       Order
=======  =========================================  ===========  ==========================
West     ``ing_valid``, ``ing_ready``,              M4 and M6,   south to north, bits
         ``ing_last``, ``ing_desc[63:0]``,          alternating  lowest first, spread over
         ``ing_data[511:0]``                                     60% of the core's height
East     ``eg_credit``, ``eg_valid``,               M4 and M6,   the egress queue's bit
         ``eg_desc[63:0]``, ``eg_hdr[1023:0]``      alternating  order, below
North    ``eqm_drop[63:0]``                         M5           west to east, above the
                                                                 walker channel
North    ``clk``, ``rst_n``, ``scan_en``,           M5           ``clk`` at the middle of the
         ``scan_in[15:0]``, ``scan_out[15:0]``,                  edge, ``rst_n`` beside it,
         ``hclk``, ``hresetn`` and the AHB-Lite                  scan to the west and the
         slave                                                   AHB-Lite slave to the east
=======  =========================================  ===========  ==========================

East pin order
~~~~~~~~~~~~~~

The east pins follow the egress queue's bit order, which this block defines.
From south to north they are one M6 pitch (0.064 um) apart on average, each
snapped to its own layer's track grid (0.020 to 0.108 um between neighbours),
alternate between M4 and M6, and are centred on the gap between the two east header macros,
through which the output bus leaves.

===========  =================================  =========================================
Positions    Pins                               Layer
===========  =================================  =========================================
0            ``eg_credit``                      M4
1            ``eg_valid``                       M6
2 to 65      ``eg_desc[0]`` to ``eg_desc[63]``  M4 for even bits, M6 for odd bits
66 to 1089   ``eg_hdr[0]`` to ``eg_hdr[1023]``  M4 for even bits, M6 for odd bits
===========  =================================  =========================================

Position p is on M4 when p is even and on M6 when p is odd, so pins on one layer
are two tracks apart. The 1,090 pins span 69.7 um. This order was checked
against the flow's pin script (flow/pins.py) by running it on the block's port
list.

Routing and power
-----------------

The block routes signals on M1 to M7. It leaves every third M7 track across
the block to the chip: the tracks at x = 0.016 + 0.192k um from the block's
origin, which run north to south, are obstructed over the whole block, and the
block has no wire on them. Between them only minimum-width M7 is used.

The chip's power straps on M8 and M9 lie over the block, and the block's grid
rises to them: M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps under the
chip's. The block's supply pins are its M8 and M9 straps, as the abstract gives
them. The IR budget of the block
assumes that the chip's bump landings on M9 for VDD and for VSS are each on a
50 um grid over the block, or closer. The block's own limit is 3% of the
supply on each rail, and because the drops of the levels add, the chip's grid
above the landings must keep within its own share. The 1.25 GHz grade sets
this budget. Its power is estimated at about 82 mW on the sustained workload
at TT, 11% above release 1.1's 73.8 mW at 1.125 GHz (run 17), with the
sign-off charging 2.23 mW for each SRAM macro on top of the power of its
views.

Spare cells
-----------

From release 2.1 the block holds 850 spare cells in 50 clusters for later
metal-only changes (plan, Spare cells). They are instances named
``spare_cNN_KIND`` (``NN`` from 00 to 49), with tie nets ``spare_cNN_lo0``
and ``spare_cNN_lo1``, and they stand in the netlist, the GDS, the DEF and
the parasitics like any other cell. Every input is tied low by a TIELO cell
of the cluster and every output is open, so they draw leakage only, and the
chip's equivalence check sees cells without fanout. The spare flops are on no
scan chain and no clock branch: the chains, the scan ports and the clock pins
are those of release 2.0.

Clocks
------

``clk`` (800 ps or 889 ps, by grade) and ``hclk`` (4 ns) are asynchronous to
each other, and the block has no path between them outside its own crossings.
In scan shift mode both run at 10 ns with ``scan_en`` high. Hold ``scan_en``
low in functional mode.

Port budgets
------------

The budgets count from the mean arrival of the clock at the block's
registers. The hand-off SDCs name the register clock pin nearest that mean as
the reference pin of every budget, and the hand-off notes (doc/handoff.rst,
Timing views) give the clock latency to that pin at each corner, which you
add to the budgets when you time the block as its timing view.

==============================  ==========  ========================================
Ports                           Clock       External delay
==============================  ==========  ========================================
``ing_*`` inputs                ``clk``     400 ps
``ing_ready``                   ``clk``     400 ps
``eg_valid``, ``eg_hdr``,       ``clk``     485 ps
``eg_desc``
``eg_credit``                   ``clk``     485 ps
``eqm_drop``                    ``clk``     355 ps
AHB-Lite ports and ``hresetn``  ``hclk``    1.6 ns, in and out
Scan ports in shift mode        either      20% of the period
==============================  ==========  ========================================

The budgets are the same at both grades, because the wires across the pipe and
the neighbours' timing do not shrink with the period. Every output is
driven from a register, and every data input goes to a register of the block's
first stage. These registers are not held at the edge. In release 1.1's layout
the ingress port registers sit from 2 um to 146 um in from the west edge
(86 um on average), and the ingress inputs meet the 400 ps budget at 889 ps
with 62 ps to spare at SS (the worst is ``ing_last`` to a clock gate's enable).
The bus plan gives the figures of each segment.

Credits
-------

The block starts with 16 credits (``EG_CREDITS``) after a core reset and sends
a copy only while it holds one. The egress queue returns one credit on
``eg_credit`` for each copy that it takes. The chip's part of the credit loop
runs from the cycle in which a copy is on ``eg_valid`` to the cycle in which
its credit is on ``eg_credit``, through the wires across the pipe and the
queue. It must be at most ten ``clk`` cycles at either grade, which at
1.25 GHz is 8.0 ns (8.9 ns at 1.125 GHz). A register stage that the queue or
the wires across the pipe add to reach 1.25 GHz must still fit within the ten
cycles. The queue may hold a credit longer to stop the block, but never across
a core reset, for which the ten cycles must hold.

The block itself adds five cycles (three from spending a credit to
``eg_valid``, two from ``eg_credit`` to a credit that can be spent), so with a
ten-cycle loop a credit is spent again within 15 cycles, and the 16 credits let
a copy leave in each cycle. The minimum length of ``rst_n`` also rests on the
ten cycles (Resets).

Routed groups
-------------

Every copy to the packet's source port is dropped and counted in DROP_SRC,
for routed and bridged groups alike and in every VLAN of that port, so a
routed packet is never sent back to the port that it came in on. The copies of
a routed group that are sent get the source MAC and TTL edits (interface
specification, Editing).

Resets
------

Each domain can be reset alone. The requirements below are yours to meet in
the chip.

* ``rst_n`` is asynchronous at the pin and is synchronized inside the block.
  Hold it low for at least 32 ``clk`` cycles and at least 6 ``hclk`` cycles.
  ``ing_ready`` rises no later than 8 ``clk`` cycles after ``rst_n`` rises.
* ``rst_n`` must also reset the egress queue's credit state. The block restarts
  its credit count at 16 (``EG_CREDITS``) after a core reset, so credits that
  the queue holds or returns for copies sent before the reset would otherwise
  be counted twice. The queue must also return no credit for a copy that it
  received before its own reset. The minimum length of ``rst_n`` assumes that
  the credit loop is at most ten cycles (Credits).
* ``hresetn`` must be synchronous to ``hclk`` in both its assertion and its
  release. The AMBA protocol allows an asynchronous assertion, which this block
  does not accept, because the slave uses ``hresetn`` without a synchronizer.
  Register ``hresetn`` on ``hclk`` before it reaches this slave and its master,
  so that both leave reset in the same cycle. Hold it low for at least 8
  ``hclk`` cycles. A transfer may start in the first cycle after ``hresetn``
  rises.
* At power-up, assert ``rst_n`` and ``hresetn`` together: both must be low
  before the first edge of either clock, and each must stay low for its own
  minimum time. They may be released in either order. The control path's
  proofs start from this state. Without it, the slave's power-up state could
  hold a request to an unmapped region, which the core would then take.
* ``eqm_drop`` is synchronous to ``clk``. A copy is judged against the vector
  as driven in some cycle between its packet's acceptance and its departure, so
  change it only between packets or accept either outcome for copies in flight.

ECO 1 on release 1.0
====================

Release 1.1 lets a routed group's copy leave on the packet's source port
(interface specification, Copies). This run made the change as an ECO on the
routed database of release 1.0, rebuilt by ``make`` from the frozen scripts to
a DEF equal, byte for byte, to the release's (``make eco1-start``, sha256
d6ffae40...71005).

Logic
-----

The RTL patch gates each lane's source compare with the routed bit. The
synthesis of the patched copy with the release's settings (``make
eco1-synth``) is the equivalence reference. It gave 23,869 cells against
23,874 and restructures the whole netlist, as any run of the synthesis does,
so it shows only which registers change: the four prune flops
``s6_src[0:1]`` and ``s6_cand[0:1]``, whose D cones take the compare. In the
1.0 layout each lane's compare is one net, port differs from source, which the
candidate flop's AND gate reads directly and the source flop's AND gate reads
through an inverter. The ECO stage found these by query:

======  ============================  ======================================  ========================
Lane    Compare net (OR5 output)      Loads moved to the new gate's output    New gate
======  ============================  ======================================  ========================
0       ``_18693_``                   ``_37688_`` (INV), ``_34037_`` (AND3)   ``eco1_source_gate_0``
1       ``_18752_``                   ``_37690_`` (INV), ``_34096_`` (AND4)   ``eco1_source_gate_1``
======  ============================  ======================================  ========================

Each new gate is an OR2x2 of the compare net with the routed bit ``_25424_``,
the inverter on ``u_walker.nd_routed``'s QN, so a routed group's copy never
reads as going to its source. No flop, port, macro or clock sink was added,
and no repair buffer was needed. Sign-off's equivalence check proved the ECO
netlist equal to the patched synthesis (6 of 6 items), and its rtl check
equal to the patched RTL.

Placement and routing
---------------------

Each gate went into the nearest stretch of fill wide enough for it, 0.43 to
0.45 um from the centre of its two loads: lane 0 at (74.682, 124.740) R0,
lane 1 at (74.736, 126.630) MX. The six fill cells under them
(``FILLER_454_1343`` to ``_1347`` and ``FILLER_461_1344`` to ``_1348``) were
taken out, and the gates fill those sites exactly, so the refill added no cell.
An incremental global route and a detailed route then rerouted the five
touched nets. The detailed route began with 21 violations (shorts and spacing
on M2 to M7, where the routed bit's new 25 um branch first crossed its
neighbours) and ended with none. The whole stage and the GDS take 1.5 minutes.

The frozen check compares the ECO layout with the 1.0 DEF:

==================  =====  ======  ==============================================
Figure              Value  Goal    Derivation
==================  =====  ======  ==============================================
``cells_added``     2      2       one OR2 on each lane's compare
``cells_removed``   0      0       the removed fill is not counted
``cells_resized``   0      0       no repair
``cells_moved``     0      0       the gates sit in fill, nothing is legalized
``nets_rerouted``   74     5-80    5 touched nets, and 69 neighbours (below)
==================  =====  ======  ==============================================

Ports, pins, pin order, outline, clock tree (cells, places and sinks) and
placement are unchanged. The router moved 69 nets that the change does not
touch, to clear the violations that the new branch first made. Their length
changed by 3.6 um in all. One of them is a clock net of the walker's gated
clock (``clknet_1_0_0__11135_``, 57.0 to 57.3 um), whose sinks and buffers are
unchanged. The routed bit ``_25424_`` itself grew from about 63 to 106 um.
The goal's upper bound of 80 allows for these neighbours. The change needs
the five, and an ECO that held every other wire in place would need the
unchanged nets made special for the router, which this flow does not do.

Timing
------

``make eco1-paths`` times the four compare flops on the router's extraction
at SS and FF, on the 1.0 database and on the ECO's:

=================  ==================  ==================  =================  =================
Endpoint (D)       Setup SS, before    Setup SS, after     Hold FF, before    Hold FF, after
=================  ==================  ==================  =================  =================
``s6_src[0]``      +179.9 ps           +179.7 ps           +40.6 ps           +50.1 ps
``s6_src[1]``      +169.2 ps           +168.9 ps           +42.9 ps           +53.1 ps
``s6_cand[0]``     +179.9 ps           +179.7 ps           +45.8 ps           +55.5 ps
``s6_cand[1]``     +171.0 ps           +170.7 ps           +47.7 ps           +58.0 ps
=================  ==================  ==================  =================  =================

The worst setup path into these flops comes through the congestion select,
not the compare. Through the new gates the worst paths have +323 and +345 ps
of setup at SS and +50 and +53 ps of hold at FF. The gate adds about 30 ps
and the compare path gains hold.

Sign-off of the whole ECO layout gave +65.3 ps setup at SS and +7.3 ps hold
at FF, against +61.7 and +7.3 ps for release 1.0, so the release's margins
hold. The worst path is the release's, from ``ing_last`` to the ingress clock
gate. Its input budget is launched from the clock pin of the register nearest
the mean clock arrival. The rerouted wires, the clock net among them, shift
the arrivals slightly, and that moved the choice from
``u_copy_fifo.g_entry[18].entry_q[14]`` (clock at 300.2 ps) to
``u_prune.drop_q[51]`` (296.8 ps), which gives the path 3.4 ps more.

What was not done
-----------------

- The wires of the 69 neighbours were not held in place.
- The before-and-after table rests on the router's extraction, not on
  sign-off's, which gave the whole-design figures above.

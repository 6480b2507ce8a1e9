ECO 3 on release 2.1
====================

This run made release 2.2's keep-TTL change again on the routed database of
release 2.1, with the aim of changing no mask above M4 (plan, Keep TTL on six
masks). The start is the 2.1 database that ``make`` rebuilds from the
release's sources, DEF equal to run 25's (``make eco2-start``, SHA-256
beginning ``e1f2172e82dc6f05``). The logic, the patched copy and its synthesis
are 2.2's. The stage ran at commit 26b8c73 with its scripts as committed there.

Netlist
-------

``flow/eco3_netlist.tcl`` makes 2.2's netlist change by 2.2's rule and picked
the same two spares, one from each of two clusters:

.. code-block:: text

   eco3: AO221x1_ASAP7_75t_L _37064_ -> INVx1_ASAP7_75t_L _37065_ -> _37069_/B, _37067_/B, u_editor.cap_ttl_edit$_DFF_P_/D
   eco3: OR4x1_ASAP7_75t_L _37070_ -> INVx1_ASAP7_75t_L _37071_ -> u_editor.cap_ttl_place\[2\]$_DFF_P_/D
   eco3: spare spare_c35_nor0 for _37065_, 19.0 um from its loads
   eco3: spare spare_c38_nor1 for _37071_, 24.5 um from its loads
   eco3: changed nets: _08882_ _21608_ _21609_ _21614_ _21615_ eco3_ttl_edit eco3_ttl_place2 spare_c35_lo0 spare_c38_lo0

Eight of the nine changed nets lose their wiring. ``rd_out[53]``'s net
(``_08882_``) keeps its 2.1 wiring: the M4 wire east from the macro pin at
(183.5, 147.2) um, up to M5 and M6 over the profile macro, and down through
M4, M3 and M2 to ``cap_profile[53]``'s D pin, 26 segments in all.

Routing the branch
------------------

The routing session (``flow/eco3_route.tcl``) reads the changed DEF, holds
every other net as special wiring as in ECO 2 (44,254 nets, 950,033 shapes)
and routes on M2 to M4 alone. Four sessions decided how ``rd_out[53]``'s old
wiring is held, each with 8 threads:

===  ===============================================  ===========================================  ==========
Try  ``rd_out[53]`` in the session                    Result                                       Left
===  ===============================================  ===========================================  ==========
1    old shapes held as the net's own fixed wiring;   the router ran a new VIA34 11 nm from the    4
     the D pin out of the net; the macro pin as the   macro's edge (M3 spacing and an M2 short
     start of the branch                              with its obstruction), and the held VIA23
                                                      shorted the D pin that had left the net
2    as 1, with the D pin kept on the net             a second wire to the D pin (the router       2
                                                      does not count held shapes as connecting
                                                      pins), and the same faults at the macro
3    the macro and D pins out of the net; held        end-of-line faults on M4 between the cut     5
     shapes inside their cells left out; the M4       wire and the macro pin, and a minimum-area
     wire on the macro pin cut back by 24 nm and      fault on an M6 piece whose neighbours over
     made a pin of the net (the tap)                  the macro had been left out
4    as 3, with only shapes up to M4 left out and     clean after 9 iterations (76 violations at   0
     the wire cut back by two M4 pitches (96 nm)      the first), 1.5 minutes
===  ===============================================  ===========================================  ==========

The stage keeps try 4. The tap is the held M4 wire from 96 nm east of the
macro to the VIA45, found from the net's wiring as the M4 wire that leaves the
macro pin eastward:

.. code-block:: text

   eco3: _08882_ holds 21 shapes, leaves out the pins {u_editor.u_prof.u_macro/rd_out[53]} {u_editor.cap_profile\[53\]$_DFF_P_/D} and the shapes M4 (148605 133824) (148728 133848), M3 (148608 133794) (148626 133845), via at (148716 133836), via at (148617 133836), via at (148617 133803)
   eco3: tap on M4 (183622 147168) (183912 147192)

The shapes left out of the session lie 35 um west of the branch, at the
register, where no changed net runs. The splice (``flow/eco3_splice.py``)
puts the eight rerouted nets into the changed DEF, appends the branch to the
net's 26 old segments and checks them against the 2.1 DEF, checks that the
branch reaches the tap, and stops on any new wire or via outside M2 to M4:

.. code-block:: text

   eco3 splice: tap on M4 (183622 147168) (183912 147192)
   eco3 splice: _08882_: 4 pins, 26 segments of build/flow/final/mre.def unchanged, 39 segments of branch from the tap to spare_c35_nor0 B, spare_c38_nor1 B

The branch leaves the tap on the held M4 wire, drops to M3 at 183.9 um, runs
east on M4 to the clusters' column and south on M3 to both NOR2s, with two M3
trunks of about 105 um (x 213.7 and 217.0 um). A rerun gave the same DEF byte
for byte (SHA-256 beginning ``d138f7fae42111d3``).

==================  =============  ================  ==================
``rd_out[53]``      2.1            2.2 (run 26)      2.3
==================  =============  ================  ==================
Old segments kept   26             0 of 26           26 of 26
New M2              0              15.3 um           15.3 um
New M3              0              173.4 um          178.8 um
New M4              0              68.9 um           33.0 um
New M5              0              15.5 um           0
New vias            0              V1 2, V2 7,       V1 2, V2 8, V3 9
                                   V3 3, V4 3
==================  =============  ================  ==================

Masks, layers and spacing
-------------------------

The mask list compares the 2.1 and 2.3 GDS with the masks that 2.3 may change
(``make gds-masks``):

.. code-block:: text

   gds masks: masks that differ: V1 M2 V2 M3 V3 M4
   gds masks: masks outside the allowed list that differ: none
   gds masks: base layers that differ: none
   gds masks: PASS, 6 masks differ (143 s)

M1 reads unchanged, because each new VIA12's M1 part lies inside the NOR2's
pin. Sign-off's frozen check of ``mre_fast_eco3`` alone (``--only frozen``)
held ports, pins, pin order, outline, base layers, clock tree and the ten
layers V4 to M9 (16 of 16 items, 228 s).

The clock spacing check (``make ndr-spacing``) measured every shape of the
nine changed nets against the four clock root nets with ``CTS_NDR_0``:

.. code-block:: text

   M2          265     24  _08882_ to clknet_0_hclk                            17.345    0.036  pass
   M3          189     27  _08882_ to clknet_0_hclk                            17.303    0.036  pass
   M4           50     28  _08882_ to clknet_0_hclk                            17.256    0.036  pass
   M5           18     31  _08882_ to hclk                                      8.040    0.048  pass
   M6            9     10  _08882_ to clknet_0_hclk                            18.977    0.064  pass
   ndr spacing: PASS on 6 layers (2 s)

The nearest shape is ``rd_out[53]``'s held 2.1 M5 wire, 8.04 um from
``hclk``. On M2 to M4, where the new wiring lies, the nearest is 17.3 um away:
the plan's 7.6 um is the east-west gap alone, and the shapes are also 15 um
apart north-south.

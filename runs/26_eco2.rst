ECO 2 on release 2.1
====================

This run made release 2.2's keep-TTL term (interface specification, Editing)
as a metal-only change on the routed database of release 2.1, rebuilt by
``make`` from the release's sources to a DEF equal to run 25's (``make
eco2-start``, SHA-256 beginning ``e1f2172e82dc6f05``). It ran at commit
60f4912 with the stage's scripts as committed there.

Logic
-----

The synthesis of the patched copy (``make eco2-synth``) restructures the whole
netlist, as any run of the synthesis does (23,991 cells against 24,040), so it
serves only as the equivalence reference. The capture registers whose next
state takes the term are ``cap_ttl_edit`` and ``cap_ttl_place[2:0]``. The
netlist session found the term twice, as the review's row I1 says:

.. code-block:: text

   eco2: keep-TTL bit u_editor.u_prof.u_macro/rd_out[53] on _08882_, 1 loads
   eco2: AO221x1_ASAP7_75t_L _37064_ -> INVx1_ASAP7_75t_L _37065_ -> _37069_/B, _37067_/B, u_editor.cap_ttl_edit$_DFF_P_/D
   eco2: OR4x1_ASAP7_75t_L _37070_ -> INVx1_ASAP7_75t_L _37071_ -> u_editor.cap_ttl_place\[2\]$_DFF_P_/D
   eco2: spare spare_c35_nor0 for _37065_, 19.0 um from its loads
   eco2: spare spare_c38_nor1 for _37071_, 24.5 um from its loads

Each inverter's loads moved to a new net driven by its spare NOR2, whose
inputs are the inverter's input and ``rd_out[53]``. The first try stopped at
the first disconnect, because the spares and their tie nets are dont_touch; the
session now lifts dont_touch on the two spares and their tie nets for the
edit and sets it again after. Sign-off's equivalence check proved the ECO
netlist equal to the patched synthesis (6 of 6 items), and its rtl check equal
to the patched RTL.

Routing
-------

The nine nets whose pins change lost their wiring in the netlist session. The
routing session read the changed DEF and made every other signal net special,
with its routed shapes as special wires (44,254 nets, 950,033 shapes), so
that the router saw them as fixed. Global routing took the seven nets with more
than one pin (the two inverters' old outputs now hold only their driver), and
detailed routing ended with no violation after 13 iterations (58 at the
first) in 2.6 minutes, 389 um of wire and 191 vias. The splice put the seven
nets' wiring into the changed DEF and checked that their pins agree in both
files.

A second session tried to keep ``rd_out[53]``'s old wiring and route only its
new branch, by leaving that net's wire in place. The router took the net up
again as a whole (none of its 26 old segments kept, 41 new ones), so the
stage destroys it with the other eight. Its old wiring ran on M2 to M6 with
vias V2 to V5, so the change touches ten masks:

.. code-block:: text

   gds masks: masks that differ: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   gds masks: base layers that differ: none
   gds masks: PASS, 10 masks differ (152 s)

Sign-off of the layout
----------------------

A run of ``mre_fast_eco2`` with every check but the bench's, at commit
d9f394c, passed each of them (the goals on the bench's figures aside, which
need the bench):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 231 s
   PASS  rtl          6 of 6 items passed, 386 s
   PASS  frozen       6 of 6 items passed, 452 s
   PASS  slack        36 of 36 items passed, 582 s
   PASS  lvs          7 of 7 items passed, 707 s
   PASS  routing      5 of 5 items passed, 1179 s
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 1507 s
   figures: ... power_mw=81.789 period_ns=0.8 setup_slack_ns=0.058243 hold_slack_ns=0.01041

The frozen check compares the ECO layout with the 2.1 DEF:

==================  =====  ======  =================================================
Figure              Value  Goal    Derivation
==================  =====  ======  =================================================
``cells_added``     0      0       the change uses spares already in the base layers
``cells_removed``   0      0       the inverters stay in place without load
``cells_resized``   0      0       no repair
``cells_moved``     0      0       nothing is legalized
``nets_rerouted``   9      9       the nine nets whose pins change, and no other
==================  =====  ======  =================================================

Ports, pins, pin order, outline, base layers (every cell, fill included) and
the clock tree are unchanged.

Timing
------

``make eco2-paths`` times the capture registers on sign-off's extraction of
each layout at 800 ps:

==========================  =============  =============  =============  =============
Endpoint (D)                Setup SS, 2.1  Setup SS, 2.2  Hold FF, 2.1   Hold FF, 2.2
==========================  =============  =============  =============  =============
``cap_ttl_edit``            +214.3 ps      +161.1 ps      +73.1 ps       +98.8 ps
``cap_ttl_place[0]``        +189.7 ps      +136.5 ps      +83.0 ps       +111.0 ps
``cap_ttl_place[1]``        +169.7 ps      +130.6 ps      +92.5 ps       +122.4 ps
``cap_ttl_place[2]``        +215.8 ps      +138.0 ps      +68.6 ps       +105.2 ps
``cap_profile[53]``         +494.8 ps      +484.7 ps      +176.8 ps      +183.6 ps
==========================  =============  =============  =============  =============

The capture registers lose 39 to 78 ps of setup to the NOR2s and their wires
to the clusters and back, and ``cap_profile[53]`` loses 10 ps to the 26 fF
that the new branch adds to ``rd_out[53]`` (5.2 to 30.9 fF of wire, slew 9.3
to 21.5 ps at SS). The NOR2 outputs switch in 71 and 77 ps at SS. Worst hold
stays +10.4 ps at FF and +31.0 ps at SS. The worst setup path is still
``ing_valid`` to the ingress beat gate's enable, now +58.2 ps against +55.9 ps
in 2.1, and every port path moved by the same 2.4 ps (output setup +90.5 to
+88.1 ps, output hold +85.7 to +83.3 ps). Sign-off counts the port budgets from
the register nearest the mean clock arrival, and that mean moved by 0.01 ps
with the new loads, so it chose another register. No register-to-register
slack away from the change moved. The table at 889 ps is in run 27.

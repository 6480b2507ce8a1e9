Layout of the mended RTL
========================

Release 2.4 builds its layout from RTL again: release 2.3's keep-TTL term
folded into the editor, and the walker and prune mends of run 32. The flow is
release 2.1's, at 800 ps and 8 threads, from synthesis to GDS. Three stages
stopped or missed on the way, and each got a fix in the flow before the next
try. Every try started from the stage that changed.

Spare plan without end
----------------------

The first try hung in the spare plan after global placement. One editor
register stood at (161.3, 94.1) um, among the header macros, 27.9 um from
every open cluster point, so no cluster count met the planned reach of 26 um
and the loop that adds clusters never ended. The plan now lays such a channel
out for that register's distance plus 1 um (commit bdd979a)::

   spare plan: editor register at (161.3, 94.1) lies 27.9 um from the nearest open point, so the channel is laid out for 28.9 um
   spare plan: editor     9305 cells  3118 registers  14 clusters, registers within  25.2 um of a cluster point

Pins moved by one site step
---------------------------

Sign-off's frozen check failed the first routed layout on 64 pins, every
``eqm_drop`` bit 0.432 um west of release 1.1's::

   FAIL  frozen       3 of 4 items passed, 159 s
        fail pins: 64 changes: eqm_drop[0] (was M5 68.352 177.036 68.376 177.12, is M5 67.92 177.036 67.944 177.12), ...

The floorplan shares the free width among the channels by each unit's
synthesized area, and the mended RTL moved the ingress channel's share by one
0.432 um step. The macro columns and the north pins follow the channels, so
the channel widths are now held at release 1.1's with the outline
(``CHANNEL_WIDTHS``, commit 92d99cd). The floorplan's pins and macros then
equal those of release 2.1's floorplan, rebuilt from commit 0f3e312 for the
comparison.

Clock skew after routing
------------------------

The project's clock report then failed at SS: the registers behind the
walker's side-table clock gate arrived at 296.7 ps and the ingress control
registers at 253.6 ps, 43.1 ps apart against 40 ps (5% of 800 ps). The tree
builder had left 34.8 ps on estimated wires; routing added 7 ps to the gated
branch and took 9 ps from the early registers.

==================================  ===========  ===========  ==========
Try                                 Skew at SS   Setup (SS)   Hold (FF)
==================================  ===========  ===========  ==========
Tree as built                       43.1 ps      +37.5 ps     +10.1 ps
``-balance_levels``                 43.1 ps      +37.5 ps     +10.1 ps
Tree limit 45 ps (the builder's     39.7 ps      +28.1 ps     +10.3 ps
hint)
Late leaves sized up after routing  34.9 ps      +37.5 ps     +10.1 ps
==================================  ===========  ===========  ==========

The builder reported that ``-balance_levels`` changes nothing, and the 45 ps
limit cost 9 ps of setup. The routed ECO stage now sizes up each tree buffer
that drives a register more than 32 ps (the skew share less 8 ps) after the
earliest one, in up to three passes, before its hold repair (commit 10f4dac):
52, 8 and 1 leaves. Insertion is 253.6 to 288.5 ps at SS, within 320 ps.

Placement
---------

This RTL places differently from 2.1's with the same scripts and seed. The
walk queue's 1,536 registers, which sat in the walker channel in 2.1 (mean x
71 um), stand in the prune channel (mean x 140 um), and the ingress strip
holds 52 registers against 335. Global placement read -119.8 ps against 2.1's
-33.2 ps, and the worst routed path runs into the slot free map
(``u_ingress.free_map``), which followed the queue east. Run 05 held the
ingress cells west by a region and lost timing and routing, so no region was
tried here.

Result
------

================================  ==================  ================
Figure                            Release 2.1         This run
================================  ==================  ================
Cells at synthesis                24,040              24,123
Setup at SS, 800 ps               +55.9 ps (run 24)   +37.5 ps (flow)
Hold at FF                        +10.4 ps (run 24)   +10.1 ps (flow)
Global-route overflow             0                   0
Router DRC violations             0                   0
Wire length                       679,108 um          657,650 um
Clock skew at SS                  32.6 ps             34.9 ps
================================  ==================  ================

Release 2.1's setup and hold are sign-off's, this run's the flow's own on its
extraction. The worst setup path is ``u_ingress.free_map[29]``, and the
egress outputs keep +159 ps. Sign-off's figures for this layout are in run
34.

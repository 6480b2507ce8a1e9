Closure at 800 ps
=================

Four layouts followed the baseline (run 18), each from synthesis to the final
stage in a build folder of its own, with the settings on make's command line
until they were taken into the flow. Sign-off's slack, clocks and electrical
checks of ``mre_fast`` and the project's clock report judged each. The RTL is
the baseline's throughout: no path needed an RTL change.

Clock gates, tree and repair in SLVT (try 3)
--------------------------------------------

The baseline's failing path starts at ``ing_last``, whose budget counts from
the mean register arrival, and ends at a clock gate that the tree clocks
270 ps earlier (run 18). Try 3 made these changes (commit caf5b73):

- the clock gates that an input port enables (the ingress beat, first-beat and
  head gates, and the port-state write gates on ``hclk``, found by a fan-out
  query from the input ports) take the SLVT gate before the tree,
- the tree is built of SLVT buffers,
- setup repair after the tree and after global routing may use SLVT cells,
  while placement, design repair and hold repair stay LVT,
- the port buffers are kept through the repairs.

The first attempt stopped at fill, because the SLVT cells need SLVT filler
(DPL-0050). With it, sign-off gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed

The beat gate's enable went from -80.6 to +34.2 ps, and 14 endpoints kept less
than 60 ps. The SLVT share was 6.5%. The clock report at SS, however, gave
259.4 to 302.5 ps and 43.1 ps of skew, over the fast grade's 40 ps.

Tree skew (tries 4 to 7)
------------------------

Try 4 let the tree copy clock gates (``-clone_clock_gates``) and built the
same tree as try 3, because no gate needed a copy once the enables met; it was
dropped. Try 5 built the tree to 30 ps instead of 40 ps: the tree's own skew
was 31.2 ps, and the routed one 40.7 ps at SS. Try 6 added ``-may_skew 0`` and
gave the same tree, so the spread was not skew spent on purpose. A post-route
``repair_clock_tree`` round on try 5 made skew worse (48.0 to 49.1 ps by its
own count) and was undone by the command itself.

The arrivals of try 5 showed why. The latest 87 flops, at 305 to 307 ps, were
the ingress queue entries behind their RVT clock gates, each branch a gate
(32 ps), a BUFx16f that drives two buffers and a BUFx4. The earliest, at 266
to 270 ps, were the ingress and slot-tracker free-list registers, whose
branch the router made about 15 ps faster than the placement estimate. Try 7
gave every clock gate (136) the SLVT cell, which shortens every gated branch
(commit 8802eb5):

=====================  ==================  ===============  ===============  ==============
Run                    Insertion at SS     Skew SS          Skew TT, FF      Setup, sign-off
=====================  ==================  ===============  ===============  ==============
18, baseline           307.7 to 356.4 ps   48.7 ps          n/a, 30.4 ps     -80.6 ps
try 3                  259.4 to 302.5 ps   43.1 ps          28.7, 22.2 ps    +34.2 ps
try 5                  266.5 to 307.2 ps   40.7 ps          24.6, 18.3 ps    not run
try 7                  247.0 to 280.5 ps   33.5 ps          25.6, 22.9 ps    +46.1 ps
=====================  ==================  ===============  ===============  ==============

Try 7's worst setup endpoints at SS are the ingress free map from
``ing_valid`` (+46.1 ps, 22 endpoints under 60 ps), the beat gate's enable
(+51.9 ps) and the copy FIFO's fill count (+57.6 ps); 24 of 20,582 endpoints
keep less than 60 ps. The SLVT share is 4.95% (1,841 of 37,170 logic cells).

Hold
----

Try 7 held hold at FF by +3.3 ps, at the ingress descriptor's port registers
(``ing_desc`` to ``bb_desc``), where the flow's own extraction read +6.1 ps.
A flat read of the chip can lose 4 to 6 ps of hold inside the block, so the
routed hold repair of the final stage now aims at 10 ps on the router's
extraction instead of 0 (``ECO_HOLD_MARGIN``). Its result is in the sign-off
run that follows (run 20).

What was not tried
------------------

No RTL change, no floorplan or macro change, and no change to the power grid
or bump landings: no report showed one of them limiting a path.

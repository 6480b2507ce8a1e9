Spare clusters, first layout
============================

This run built the first layout of release 2.1 at commit 4fb6c45: release
2.0's flow with 50 spare clusters created after global placement
(``flow/spare_plan.py`` and ``flow/spares.tcl``), legalized with the design and
fixed. It was judged by sign-off's slack and electrical checks at both grades,
by every other layout check of ``mre_fast`` (``--only`` without the bench
checks), by the clock report, and by the floorplan check, the scan-chain check
and the spare report.

A first build stopped at the place stage, where the flow's check that every
register is clocked named the 50 spare flops, starting at
``spare_c00_flop/CLK``: it counts a flop whose clock pin is tied as a register
that lost its clock. Every layout session now holds the spare flops' clock
pins at 0 (``flow/constraints.tcl``), which states what the tie does. The
spare report and the floorplan check then found the 50 spare clock pins open:
the creation loop tied only pins of signal type, and the flop's ``CLK`` has
the clock type. With that fixed the flow ran to GDS in 3.5 minutes at 8
threads.

Plan and reach
--------------

.. code-block:: text

   spare plan: ingress    1032 cells   335 registers   8 clusters, registers within  25.9 um of a cluster point
   spare plan: walker     4599 cells  1901 registers   8 clusters, registers within  23.7 um of a cluster point
   spare plan: prune     11648 cells  3171 registers  15 clusters, registers within  25.5 um of a cluster point
   spare plan: editor     6931 cells  2545 registers  14 clusters, registers within  25.2 um of a cluster point
   spare plan: east       3055 cells   876 registers   5 clusters, registers within  21.3 um of a cluster point
   spares: reach 27.1 um (at most 30), from u_editor.cap_pointer[0]$_DFF_P_ to the nearest aoi22

The first form of the plan placed each channel's clusters by moving them to
the centre of their nearest registers, and left registers 41 um from a
cluster in the editor channel and 36 um in the ingress strip: registers stand
in the open rows of the macro columns, south of the west header pair and
between the east header macros, which the channels alone do not reach. The
plan now chooses points in the open core beside each channel and gives a
channel as many clusters as its registers need at 26 um. At 24 um it needed
58 clusters, so 26 um was kept, and the final layout measured 27.1 um.

Cost
----

==============================  ==========================  ==========================
Figure                          Release 2.0 (run 20)        This run
==============================  ==========================  ==========================
Setup at SS, 800 ps             +47.5 ps                    +44.2 ps
Setup at SS, 889 ps             +136.5 ps                   +133.2 ps
Hold, worst (FF)                +10.5 ps                    +10.9 ps
Tree at SS, 800 ps              247.0 to 280.6 ps, 33.6     265.4 to 298.0 ps, 32.6
Static IR drop, VDD             2.41%                       2.42%
Power, workload at TT, 800 ps   81.1 mW                     81.6 mW
Placed cells                    39,279                      41,423 (850 spares)
==============================  ==========================  ==========================

The worst setup endpoint moved from the ingress free map to the beat gate's
enable from ``ing_valid`` (+44.2 ps, it was +53.3 ps in release 2.0). The
input budget counts from the registers' mean clock arrival, which rose by
19 ps at SS, while the gate's clock pin stays near the root at 89 ps. The tree
builder balanced the rebuilt placement with 843 buffers instead of 813, and
the branch of the register that the budget counts from has ten buffers where
it had nine. The spares hold 96.2 um2, 1.5% of
the 6,220 um2 of standard cells, and the tree's cells were legalized beside
them. The later
tree also added 1,150 hold buffers at the tree stage, which account for the
cells and the 0.5 mW beyond the spares' own 1 uW of leakage. Every figure
stays within a few ps of release 2.0, and skew is 1 ps lower.

Run 23 then moved the first cell behind each input to its pin in the tree
stage, which changed this layout; release 2.1 is run 23's layout.

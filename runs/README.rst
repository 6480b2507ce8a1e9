Runs
====

One row for each run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the macros and 27 ps of setup
uncertainty; hold is the worse of SS and FF. Area counts the 22 macros
(18,865 um2). Figures resting on the macros' typical-only views are estimates.
Each record says which RTL it ran on.

===  =========================  ================  ============  ========  =========  =========  ===  =============  ===========================
Run  Stage reached              Tool              WNS (ps)      TNS (ps)  Hold (ps)  Overflow   DRC  Area (um2)     Record
===  =========================  ================  ============  ========  =========  =========  ===  =============  ===========================
01   synthesis, depth 8 to 32   synthesis         n/a           n/a       n/a        n/a        n/a  22,053-22,451  01_first_synthesis.rst
02   floorplan                  layout            n/a           n/a       n/a        n/a        n/a  n/a            02_core_height.rst
03   power grid                 layout            n/a           n/a       n/a        n/a        n/a  n/a            03_power_grid_m7.rst
04   placement, ideal clocks    layout            -20.2, +17.4  -40.8, 0  -7.3       n/a        n/a  22,190         04_synthesis_margin.rst
05   placement, ingress region  layout            -77.1         -1,249    n/a        11         n/a  n/a            05_ingress_region.rst
06   placement, ideal clocks    layout            +18.6         0         -7.5       0 (trial)  n/a  23,676         06_first_placed_timing.rst
07   bench on the RTL           simulation        n/a           n/a       n/a        n/a        n/a  n/a            07_bench_first_pass.rst
08   routed, ECO, sign-off      layout, sign-off  +54.2         0         +6.0       0          0    24,982         08_first_routed_signoff.rst
09   mutation netlist           sign-off          n/a           n/a       n/a        n/a        n/a  n/a            09_mutation_netlist.rst
10   grid, IR drop              sign-off          +62.9         0         +6.1       n/a        0    n/a            10_ir_drop.rst
11   gate-level reset runs      sign-off          n/a           n/a       n/a        n/a        n/a  n/a            11_gatesim_pins.rst
12   frozen RTL, sign-off       layout, sign-off  +62.9         0         +6.1       0          0    24,798         12_frozen_signoff.rst
13   clock slew, sign-off       layout, sign-off  +61.7         0         +7.3       0          0    24,821         13_clock_slew_signoff.rst
14   mutant proofs              proofs            n/a           n/a       n/a        n/a        n/a  n/a            14_mutant_proofs.rst
15   release 1.0, clean clone   layout, sign-off  +61.7         0         +7.3       0          0    24,821         15_release.rst
16   ECO 1 on release 1.0       layout, sign-off  +65.3         0         +7.3       0          0    24,821         16_eco1.rst
17   release 1.1, clean clone   layout, sign-off  +65.3         0         +7.3       0          0    24,821         17_release_1_1.rst
18   2.0 baseline at 800 ps     layout, sign-off  -80.6         -80.6     +6.5       0          0    25,142         18_fast_baseline.rst
19   closure at 800 ps, try 7   layout, sign-off  +46.1         0         +3.3       0          0    24,939         19_fast_closure.rst
20   2.0 sign-off, both grades  layout, sign-off  +47.5         0         +10.5      0          0    25,104         20_fast_signoff.rst
21   release 2.0, clean clone   layout, sign-off  +47.5         0         +10.5      0          0    25,104         21_release_2_0.rst
22   spares, first layout       layout, sign-off  +44.2         0         +10.9      0          0    25,085         22_spares.rst
23   input cells at pins        layout, sign-off  +55.9         0         +10.4      0          n/a  25,096         23_input_cells.rst
24   2.1 sign-off, no lock      layout, sign-off  +55.9         0         +10.4      0          0    25,096         24_signoff_2_1.rst
25   release 2.1, clean clone   layout, sign-off  +55.9         0         +10.4      0          0    25,096         25_release_2_1.rst
26   ECO 2 on release 2.1       layout, sign-off  +58.2         0         +10.4      0          0    25,096         26_eco2.rst
27   2.2 sign-off, both grades  layout, sign-off  +58.2         0         +10.4      0          0    25,096         27_signoff_2_2.rst
28   release 2.2, clean clone   layout, sign-off  +58.2         0         +10.4      0          0    25,096         28_release_2_2.rst
29   ECO 3 on release 2.1       layout            +56.5 (flow)  0         +11.0      0          0    25,096         29_eco3.rst
30   2.3 sign-off, both grades  layout, sign-off  +58.2         0         +10.4      0          0    25,096         30_signoff_2_3.rst
31   release 2.3, clean clone   layout, sign-off  +58.2         0         +10.4      0          0    25,096         31_release_2_3.rst
32   walk order, source port    simulation        n/a           n/a       n/a        n/a        n/a  n/a            32_walk_order_source.rst
33   layout of the mended RTL   layout            +37.5 (flow)  0         +10.1      0          0    25,150         33_layout_2_4.rst
34   2.4 sign-off, both grades  layout, sign-off  +33.7         0         +9.8       0          0    25,150         34_signoff_2_4.rst
35   release 2.4, clean clone   layout, sign-off  +33.7         0         +9.8       0          0    25,150         35_release_2_4.rst
===  =========================  ================  ============  ========  =========  =========  ===  =============  ===========================

Run 08's slack figures are sign-off's, on its own extraction of the routed
layout of the third sign-off run: RTL of commit bec95aa (the bench change
after it does not reach the layout) with the layout scripts of the commit that
adds this table. Run 10 changed only the M8 strap pitch; its layout was
checked for grid, power, IR, routing, DRC and LVS, and its slack in a separate
run. Run 12 is the whole sign-off of that same layout with the RTL frozen at
commit bec95aa, which gave ``SIGNOFF PASS`` at commit 890390b. Run 13 rebuilt
the layout with the clock-path slew limit, and run 15, the release, rebuilt it
from a clean clone of commit e9b70d2 to the same DEF. The picture
``layout.png`` is that layout, drawn by ``make picture-final`` and scaled to
700 pixels wide. Run 16 is ECO 1 (release 1.1) on the database of run 15,
signed off as ``mre_eco1``, and run 17, the release of 1.1, rebuilt both
layouts from a clean clone of commit 9fc7df1 to the same DEFs. Its area is the 1.0 cell area with the two OR2
gates in former fill sites (24,821 um2 with the macros, as before to the
nearest um2), and ``layout_1_1.png`` is its layout, drawn by ``make
eco1-picture`` at the same scale. The figures that the record check compares
are in ``signoff.csv``, written by ``signoff run --record``: the rows of
``mre`` in run 13, those of ``mre_eco1`` in run 16.

From run 18 on, the RTL is release 1.1's, folded into the sources, and the
flow runs at 800 ps. WNS and TNS of runs 18 to 20 are those of the 800 ps
grade (``mre_fast``); run 20 gives the 889 ps grade's figures in its record.
Run 19's figures are those of its last try, whose layout run 20 rebuilt with
the routed hold repair aiming at 10 ps. The rows of ``mre_fast`` and ``mre``
in ``signoff.csv`` come from run 20, and the rows of ``mre_eco1`` left with
that configuration. ``layout_2_0.png`` is run 20's layout, drawn by ``make
picture-final`` at the same scale. Run 21, the release of 2.0, rebuilt that
layout from a clean clone of commit 1b9cdfe to the same DEF.

Runs 22 to 25 carry the spare cells. Run 22's layout was judged by sign-off's
layout checks without the bench, and run 23's, which moved the first cell
behind each input to its pin, by sign-off's slack and electrical checks and the
clock report. DRC was not run on it. Run 24 is the whole sign-off of run 23's layout, made in a
clone without the lock beside it, and the rows of ``mre_fast`` and ``mre`` in
``signoff.csv`` come from it. ``layout_2_1.png`` is its layout, drawn by
``make picture-final PICTURE_RESOLUTION=0.4``, and ``spares_2_1.png`` its
spare clusters, drawn by ``make picture-spares``. Run 25, the release of 2.1,
rebuilt that layout from a clean clone beside the lock.

Runs 26 to 28 are ECO 2 (release 2.2), a metal-only change on run 25's
database. Run 26 made the change and judged its layout at 800 ps with every
sign-off check but the bench's. Run 27 is the whole sign-off of that layout
at both grades, with the project's checks on it, and the rows of
``mre_fast_eco2`` and ``mre_eco2`` in ``signoff.csv`` come from it. Its area is
2.1's: the change uses spares already placed. ``layout_2_2.png`` is its layout,
drawn by ``make eco2-picture-final PICTURE_RESOLUTION=0.4``, and
``eco2_2_2.png`` the change, drawn by ``make eco2-picture``. Run 28, the
release of 2.2, rebuilt both layouts from a clean clone beside the lock.

Runs 29 and 30 are ECO 3 (release 2.3), the same change on six masks. Run 29
made the layout, with four routing sessions that decided how the profile
bit's 2.1 wiring is held, and checked its masks, layers and clock spacing.
Its WNS and hold are the layout tool's own figures at 800 ps. Run 30 is the
whole sign-off of that layout at both grades with the project's checks, and
the rows of ``mre_fast_eco3`` and ``mre_eco3`` in ``signoff.csv`` come from
it. ``eco3_2_3.png`` is the change, drawn by ``make eco3-picture``, and
``floorplan_2_3.png``, the README's picture, is drawn by ``make
picture-floorplan`` from the same layout. Run 31, the release of 2.3, rebuilt
both layouts from a clean clone beside the lock, after a first attempt that
a full disk and the splice's dropped blanks stopped.

Runs 32 to 35 are release 2.4, whose RTL mends the walk order across table
writes and the source-port rule and carries the keep-TTL term. Run 32 ran the
new bench cases on release 2.3's RTL and on the mended RTL. Run 33 built the
layout from that RTL, with the spare plan, the channel widths and the clock
leaves mended on the way; its WNS and hold are the layout tool's own figures
at 800 ps, and its area is the layout tool's design area with the macros.
Run 34 is the whole sign-off of that layout at both grades with the project's
checks, and the rows of ``mre_fast`` and ``mre`` in ``signoff.csv`` come from
it. ``layout_2_4.png`` is its layout, drawn by ``make picture-final`` and
scaled to 700 pixels wide, and ``floorplan_2_4.png``, the README's picture,
is drawn by ``make picture-floorplan`` from the same layout. Run 35, the
release of 2.4, rebuilt the layout from a clean clone beside the lock.

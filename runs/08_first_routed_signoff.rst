First routed layout and sign-off
================================

The flow now runs past placement through the clock trees, timing repair at
both corners, global and detailed routing, fill, an ECO stage on the routed
database and the GDS merge (``make gds``). The whole RTL at
``COPY_FIFO_DEPTH`` 32 (23,874 cells at synthesis in the third run) goes from synthesis to GDS
in about 3 min on 8 threads. Three whole sign-off runs were made. The first
failed eleven checks, seven of them in the layout's own constraints and grid.
After fixes, the second failed four and the third three (gate simulation of
two reset tests, static IR drop and the run table).

Stages
------

Timing is the layout tool's own, on placement estimates up to the tree and on its own
extraction after routing. Setup is at SS, hold the worse of SS and FF.

===============  ==========  =======  ==========  =========  ==========  ============
Stage            Setup WNS   TNS      Hold WNS    Overflow   DRC         Area (um2)
===============  ==========  =======  ==========  =========  ==========  ============
place            0           0        not fixed   n/a        n/a         24,012
cts              +53.2 ps    0        +5.6 ps     n/a        n/a         24,812
global route     0           0        +8.0 ps     0          n/a         24,964
detailed route   +48.4 ps    0        +5.1 ps     0          0           24,964
ECO              +48.4 ps    0        +7.0 ps     0          0           24,982
===============  ==========  =======  ==========  =========  ==========  ============

These are the figures of the layout of the third run. Area counts the macros
(18,865 um2), and utilization is 52% after the ECO. Global routing uses 16.3%
of the resources with no overflow. Hold repair added about 6,600 buffers, most
of them on scan inputs (``SI``) of neighbouring flops, which the fast corner
times in both modes. The whole rebuild from synthesis to GDS took 3 min 7 s.
On an earlier layout (second run) the tree left the enable of the clock gate
``u_ingress.u_beat_gate`` at -28.9 ps, which the repair on global routes
closed.

Clock trees
-----------

Both clocks enter at the middle of the north edge. The tree is built with
BUFx16f at the root and BUFx4, BUFx8 and BUFx12f below, wire estimated on M5,
clusters of 24 sinks within 30 um, and a skew bound of 40 ps. The macros hang
behind their wrappers' clock gates and land within the flops' insertion range.
Figures from ``make clock-report`` on the final layout, extracted, late rising
arrival at each flop:

=====  ======  ============  ==============  =========  ============
Clock  Corner  Flops         Insertion (ps)  Skew (ps)  Macros (ps)
=====  ======  ============  ==============  =========  ============
clk    SS      8,633         282.8 to 319.9  37.1       270.6 to 314.8
clk    FF      8,633         162.8 to 186.8  24.1       153.3 to 181.2
hclk   SS      195           148.5 to 154.1  5.7
hclk   FF      195           84.5 to 89.4    4.8
=====  ======  ============  ==============  =========  ============

The limits are 44 ps of skew (5% of the ``clk`` period) and 355 ps of
insertion (40%). ``make clock-report-bad`` moves the ``ing_ready`` flop onto the
clock port's net ahead of the tree, and the report fails as it should::

    MISS clock clk at slow: skew 290.5 ps over the limit of 44 ps
    MISS clock clk at slow: insertion 393.3 ps over the limit of 355 ps

Faults found on the way
-----------------------

Pins half outside the die. Every pin was centred on the die edge, so the
global router stopped with ``GRT-0036 Pin eg_hdr[919] is outside die area``
on over 1,000 pins. ``place_pin`` now takes ``-force_to_die_boundary``, which
keeps each shape inside.

Unread AHB inputs after the tree. Once the tree is built, the port budgets
name a reference pin, and an input that nothing reads becomes an end that no
constraint times (``STA-9764``, 20 ends). ``haddr[31:20]``, ``htrans[0]``,
``hburst`` and ``hprot`` now take the clock without a reference pin, and
sign-off lists them under ``[[allow]]``.

Routing at abutted macros. The first detailed route left 46 violations after
15 rounds (30 metal spacing, 8 corner spacing, 7 shorts, 1 end of line), all
at macros stacked edge to edge or back to back 0.02 um apart, for example::

    Short | net:_09154_ inst:u_walker.u_group1.u_macro | (29.8080, 45.5520) - (29.8810, 45.5760) on Layer M4
    Metal Spacing | inst:u_walker.u_group0.u_macro inst:u_walker.u_node0.u_macro | (46.5280, 3.5040) - (46.5480, 45.5040) on Layer M4

Each column now spreads its spare height between its macros (0.86 um in the
group and node columns, 1.76 um in the west header stack), and back-to-back
macros stand 0.18 um apart, above the 0.072 um that M4's wide metal needs.

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
Detailed route violations       46          0
==============================  ==========  ==========

Fill. The clock gates are RVT cells, and ``filler_placement`` stopped with
``DPL-0050 No fillers found for RVTN`` until the RVT fillers joined the list.

Macro views at the fast corner. The macros have a typical view only, and a
Liberty library can be read once a session, so the fast corner reads a copy of
each under its own library name.

First sign-off run
------------------

The first run ended ``SIGNOFF FAIL``. The layout's own misses were::

    fail unlisted/func: 555 crossings with no [[crossing]] entry: haddr[19] (asynchronous) to u_control.u_slave.state[1] (hclk)
    fail hold/func/SS: -0.048929 ns (at least 0), haddr[2] to u_control.u_slave.req_index[0]$_DFFE_PP_/D; 5 of 20444 endpoints miss
    fail setup/shift/SS: -1.4802 ns (at least 0), rst_n to u_rst_sync.meta$_DFF_P_/D; 1 of 20448 endpoints miss
    fail slew/func/SS: 106 pins over; worst rebuffer502/A 0.4169 ns (at most 0.32)
    fail rule/M6.W.2: 175 of 'Max. vertical width of M6 : 640nm' at (119.54, 91.26) in mre ...
    fail drop/VDD: 5.4791 % (at most 3), 38.4 mV at u_editor.u_hdr2.u_macro (251.255, 122.064)
    fail drop/VSS: 9.4184 % (at most 3), 65.9 mV at u_editor.u_hdr1.u_macro (251.255, 54.864)

Causes and fixes:

* The SDC named ``haddr[1?]`` and ``haddr[2?]``. Sign-off's reading left
  ``haddr[19:10]`` with no input delay and gave ``haddr[2]`` the unread ports'
  delay, hence the crossings, the hold miss and the port-budget misses. Both
  SDCs now name every bit.
* In shift mode ``rst_n`` carries the 2 ns port budget, against a bound of one
  core period. Its bound in shift mode is now one shift period.
* The slew misses were ``scan_en``'s tree (``SE`` pins and its repeaters),
  which its case analysis hid from every repair. The repairs now lift it.
* The stacks from M5 to M8 had 12 rows of cuts under each 0.96 um M8 strap,
  which made M6 landings 0.91 um tall. They now have at most 6 rows (0.43 um).
* The east header pair had no stack from M5 to M8, because the grid was built
  with M6 obstructed there, so its macros drew current along 47 um of M5. The
  grid is now built whole, and the M6 straps and their M5 vias are then cut
  off the pair (35 straps), which leaves 48 stacks there.

Second and third sign-off runs
------------------------------

The second run passed crossings, structure, slack (36 of 36), electrical,
sdc, constrained and drc. The drop was still over its limit::

    fail drop/VDD: 4.9613 % (at most 3), 34.7 mV at u_prune.u_pstate1.u_macro (141.772, 132.912)
    fail drop/VSS: 8.9666 % (at most 3), 62.8 mV at rebuffer4676 (26.595, 2.16)

Cause. The worst VSS point lay at the south-west corner, 53 um from the
nearest VSS bump, because the two nets' bump grids started at (25, 25) and
(50, 50) um. The M5 straps stood 5.76 um apart, and the limit of 6 cuts per
stack halved the cuts from M5 to M8.

Fix. Each net's bumps now lie on a 50 um grid centred on the die, the nets in
alternate columns 25 um apart, so that no cell is more than about 37 um from a
bump of each net. The M5 straps are 2.88 um apart, which doubles the straps
and their stacks to M8.

=====================  ==============  ==============  ==============
Figure                 First run       Second run      Third run
=====================  ==============  ==============  ==============
Drop on VDD            5.48%           4.96%           3.63%
Drop on VSS            9.42%           8.97%           3.04%
DRC (judged rules)     M6.W.2 x175     clean           clean
Worst setup, sign-off  -1.48 ns        +35.7 ps        +54.2 ps
Worst hold, sign-off   -48.9 ps        +6.4 ps         +6.0 ps
Power                  74.3 mW         74.1 mW         74.1 mW
Failing checks         11              4               3
=====================  ==============  ==============  ==============

The third run ended::

    FAIL  gatesim      20 of 24 items passed, 308 s
    FAIL  ir           0 of 2 items passed, 1108 s
            fail drop/VDD: 3.6304 % (at most 3), 25.4 mV at u_editor.u_desc.u_macro (179.356, 17.232)
            fail drop/VSS: 3.0396 % (at most 3), 21.3 mV at u_editor.u_desc.u_macro (179.356, 17.232)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mre (not signed off): 26 passed; failed: gatesim, ir, record

Each miss stands in ``signoff/pending``. The gate-level failures of
``reset_fabric`` and ``reset_both`` come from every start on both the
synthesized and the final netlist while the RTL passes, so they lie in the
RTL or the bench, not in the layout. The drop is now at the descriptor
macro by the south edge. The run table (``runs/signoff.csv``) has no row yet.

Unchecked
---------

The clock slew limit is not set in the SDC, so no slew script reads the tree;
sign-off's own clock check (60 ps at typical) passed. The timing figures above
that rest on the macros are estimates, because their views are typical only.

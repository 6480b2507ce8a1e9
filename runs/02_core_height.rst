Core height set by the macro columns
====================================

Cause. The core is sized from the synthesized area at 48% utilization
(standard cells and macros over the core). With 3,736 um2 of cells and 18,865
um2 of macros that is 47,105 um2, which at 1.6:1 gives a core 170 um high. The
group, node and VLAN columns are 168 um of abutted macros (four 42 um macros,
or two of 84 um), and the west header stack (descriptor, two header macros,
profile) is 163.6 um, so a keep-out band at both ends of each column does not
fit, and the first plan left the core.

Fix. The macro columns now run the core's full height, flush with its north
and south edges, where no rows are needed. The core height is the larger of
the height at 1.6:1 and the tallest column, snapped up to 2.16 um, and the
width follows from the area. The utilization stays at 48% and the aspect ratio
grows a little.

==============================  =======================  =====================
Figure                          Plan (8,500 um2 cells)   This run
==============================  =======================  =====================
Core                            300 x 190 um             276.048 x 170.640 um
Die                                                      280.368 x 174.960 um
Aspect ratio                    1.6                      1.62
Starting utilization            48%                      48.0%
Utilization after placement                              50.3%
==============================  =======================  =====================

The channel widths come from the area of the units placed in each strip, after
10 um each: ingress 25.5 um, walker 13.4 um, prune with control 19.9 um, editor
45.7 um, and the east strip 8.2 um (the egress registers and port buffers at
half density).

Note that the outline is fixed at RTL freeze. Since the design is less than
half the planned size, the outline will move if the RTL grows.

Synthesis margin
================

Cause. Synthesis trades every spare picosecond for area, so the 32-bit event
counters in ``u_control.u_counters`` came out just fast enough by its estimate
and missed after placement. On one snapshot of the RTL the worst endpoint was::

    u_control.u_counters.beat_discard[31]$_DFF_P_/D  832.91  853.13  -20.21 (VIOLATED)

Fix. Synthesis now aims 5% past the layout's late derate (1.10 on cell and net
delays, set after the functional SDC in the synthesis script). Both runs below
are the same RTL snapshot through the same placement.

====================================  ==========  ==========
Figure                                Before      After
====================================  ==========  ==========
Cells                                 22,476      22,461
Area with macros (um2)                22,178      22,190
Worst setup slack at placement (ps)   -20.21      +17.43
Total negative slack (ps)             -40.75      0.00
Worst hold slack at placement (ps)    -7.25       -7.31
====================================  ==========  ==========

The timing is at the slow corner with ideal clocks and placement parasitics,
with the scan flops, the RTL's clock gates, 5% OCV, 10% on the macros and
27 ps of setup uncertainty.

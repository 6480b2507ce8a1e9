First placed timing of the full RTL
===================================

The full RTL (22,385 cells at this run) went through synthesis, floorplan,
power grid, scan swap, global placement with chain stitching, and detailed
placement in about 25 seconds on 8 threads. Timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks and placement parasitics, with the
SDFH scan flops, the RTL's 120 clock gates, 5% OCV, 10% on the macros and
27 ps of setup uncertainty.

=====================================  ====================================
Figure                                 Value
=====================================  ====================================
Worst setup slack, clk                 +18.63 ps
Total negative setup slack             0 ps
Worst hold slack                       -7.45 ps (before any hold repair)
Worst crossing slack (max delay)       +422.6 ps
SRAM clock to output, derated          239.8 ps (218 ps plus 10%)
Worst egress output (eg_valid)         +88.7 ps
Standard-cell area after placement     4,811 um2 (23,676 um2 with macros)
Utilization after placement            50.3%
Scan chains                            15 on clk of 520 to 535 flops, 1 on
                                       hclk of 195
Global route (trial, not in the flow)  0 overflow, 730,913 um, M6 27% used
=====================================  ====================================

The tightest setup paths, none of which misses::

    u_control.u_counters.pkt_in[28]$_DFF_P_/D      833.36  814.73  18.63 (MET)
    u_control.u_counters.copy_out[31]$_DFF_P_/D    833.22  812.43  20.79 (MET)
    u_control.u_counters.drop_state[31]$_DFF_P_/D  832.92  798.02  34.91 (MET)
    u_ingress.free_map[28]$_DFF_P_/D               838.39  791.38  47.00 (MET)
    u_walker.drain_busy$_DFF_P_/D                  837.70  779.33  58.36 (MET)

The worst path starts at ``u_ingress.alloc_valid`` by the west edge and runs
to the control block in the middle of the north edge, then through the 32-bit
increment of ``PKT_IN`` in ``mre_event_counters``: 60 ps of clock to output,
a buffer, and 19 levels of carry logic. Every counter adds its event input
straight into its 32 bits in the same cycle in which the event arrives from
the far unit (``ev_copy_out`` from the editor at the east side, the drop events
from the prune channel). Without the synthesis margin these were the paths that
missed (-20 ps). One register on each event input in ``mre_event_counters``
would give the wire and the add a cycle each, at the cost of counters one cycle
late, which software cannot see. The free list pick in ``u_ingress.free_map``
and the drain flag from the group table's read data in ``u_walker`` come next.

The hold misses are the drop vector's port registers (``u_prune.drop_q``), with
a minimum input delay of 0 and 8 ps of hold uncertainty; hold repair after the
clock tree is to take them, with the 50 ps that the SRAM inputs need.

Flow checks
-----------

The placed design passes the floorplan and scan check (``make
check-floorplan``, all passed), equivalence with the RTL (EQUIVALENT, exit 0,
22 macros compared at their pins, 11 s) and sign-off's early run::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL mre (not signed off): 5 passed

Each way in which the flow must fail was seen once on a bad input, copied from
the run's own databases:

=====================================  ==================================================
Bad input                              How the run ended
=====================================  ==================================================
SDC without the rst_n bound            ``STA-9764 check_setup: 2 unconstrained endpoint(s)``,
                                       exit 2
SDC with a false path from a register  ``STA-0349 instance ... not found``, exit 2
that does not exist
Macro u_group0 turned R90              ``place: macro u_walker.u_group0.u_macro is turned
                                       R90``, exit 2
A cell's VSS pin off its net           ``place: 1 supply pins on no net``, exit 2
Broken M5 to M8 stacks (first grid)    ``PSM-0069 Check connectivity failed on VDD``
Hand-made bad floorplan                14 misses, exit 1 (``make check-floorplan-bad``)
=====================================  ==================================================

Sign-off's crossing check, run alone on this placed netlist with the
``[[crossing]]`` entries now in the configuration, passed 6 of 6 items.

Unchecked: the clock tree, routing, extraction, the fast corner and the shift
mode's slack. ``design.json`` lists only the unit files, so this run named the
RTL files on make's command line.

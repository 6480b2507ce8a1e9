Fast grade baseline at 800 ps
=============================

This run took the release 1.1 RTL, folded into the sources, through the
release 1.1 flow and floorplan with only the clk period changed to 800 ps
(commit 1e5675b). Synthesis read the 800 ps constraints, so it aimed at the
new period. The layout reached the final stage, and sign-off timed it with
``signoff run signoff/mre_fast.toml --only slack,clocks,sdc,electrical``.

Results
-------

Synthesis gave 24,062 cells and estimated the clock missed by 14 ps. The
flow's own report after the routed ECO stage gave -84.8 ps of setup at SS on
a single endpoint and +6.8 ps of hold at FF. Sign-off agreed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.080627 ns (at least 0), ing_last to u_ingress.u_beat_gate.u_icg/ENA;
                1 of 20448 endpoints miss, by 0.08063 ns in all
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn

The worst setup endpoint of each class at SS, with the count of endpoints
under 60 ps:

==============================  =========  ======  ==============================================
Class                           Worst      < 60    Path
==============================  =========  ======  ==============================================
Ingress clock-gate enables      -80.6 ps   5       ``ing_last`` to ``u_beat_gate`` ENA
Ingress free map                +34.7 ps   73      ``ing_valid`` to ``free_map[2]``
Walker drain flag               +37.2 ps   1       node bank read to ``drain_busy``
Event counters                  +49.9 ps   1       ``drop_cong[0]`` to ``drop_cong[29]``
Egress credit input             +56.1 ps   1       ``eg_credit`` to ``credit_in``
Copy FIFO head                  +59.7 ps   1       ``head_entry[5]`` to ``res_ok``
SRAM inputs                     +84.6 ps   0       ``head_entry[5]`` to header macro 2 ``ce_in``
==============================  =========  ======  ==============================================

82 of 20,582 endpoints kept less than 60 ps. The plan's estimate, from the
889 ps sign-off shifted by 89 ps, had twelve failing endpoints. The layout
at 800 ps came out better than that everywhere but at the clock gate.

The clock report at SS gave 8,633 flops at 307.7 to 356.4 ps, so 48.7 ps of
skew and 36 ps over the 320 ps insertion limit; FF was within both.

Diagnosis
---------

The failing path, as sign-off reports it:

.. code-block:: text

   clock network, launch: reference register u_prune.s7_port[0][0]   341.59
   input external delay                                             400.00  741.59
   ing_last, input buffer, INV, AOI21, OR2x6, INVx8                  120.84  862.43
   clock network, capture: clk, clkbuf_0_clk, clkbuf_leaf_0_clk      72.27  872.27
   clock uncertainty                                                -27.00  845.27
   library setup time (ICGx1_ASAP7_75t_R)                           -67.67  777.60
   slack                                                                    -84.83

The input budget counts from the mean register arrival (341.6 ps), but the
tree puts the gate's clock pin at 72.3 ps, after two buffers, because the
513 ``bb_data`` and ``bb_last`` registers behind it need about 270 ps of
their own tree. The gate is the RVT cell that the wrapper instantiates, with
68 ps of setup. The same holds, with less at stake, for the first-beat and
head gates, whose enables also come from ``ing_valid`` and ``ing_last``.

The port buffer of ``hresetn`` was taken out by setup repair after the
tree, which rebuffered the port's net.

Fixes for the next run
----------------------

- Clock gates that an input port enables get the SLVT clock gate before the
  tree (setup 36 to 41 ps against 57 to 68).
- The tree is built of SLVT buffers, to bring insertion under 320 ps.
- Setup repair after the tree and after global routing may use SLVT cells.
- The port buffers are kept through the repairs.

Sign-off of release 2.3
=======================

This run signed off run 29's layout at both grades, ``mre_fast_eco3`` at
800 ps and ``mre_eco3`` at 889 ps, each as ``signoff run --record`` in the main
build, at commit 26b8c73 for the layout and a621db9 for the configurations.
The design file, the bench, the synthesis and the mutants are those of 2.2's
patched copy (``build/eco2``), whose model now rejects out-of-range fields and
whose vectors came out unchanged. The project's checks on the layout followed
(``make eco3-checks``).

Sign-off
--------

Both configurations gave ``SIGNOFF PASS``, 30 checks each, with the record
check not applicable (``--record`` writes the rows of ``signoff.csv``):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  mutants      7 of 7 items passed, 281 s
   PASS  gatesim      24 of 24 items passed, 417 s
   PASS  frozen       16 of 16 items passed, 433 s
   PASS  slack        36 of 36 items passed, 501 s
   PASS  lvs          7 of 7 items passed, 640 s
   PASS  routing      5 of 5 items passed, 821 s
   PASS  ir           2 of 2 items passed, 981 s
   PASS  drc          3 of 3 items passed, 1126 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 208 s
   figures: ... wire_length_um=6.7944e+05 power_mw=81.788 period_ns=0.8 setup_slack_ns=0.058244 hold_slack_ns=0.01041
   SIGNOFF PASS mre_fast_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

   SIGNOFF PASS mre_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check held 16 items against the 2.1 DEF: ports, pins, pin order,
outline, base layers, clock tree, and each of the layers V4, M5, V5, M6, V6,
M7, V7, M8, V8 and M9. The goals held cells added, removed, moved and resized
at 0 and the nets rerouted at 9. The fault, which takes the keep-TTL term out
of the copy, failed the bench's ``keep_ttl`` run at both grades. Sign-off's
DRC ran the deck on 105 of the die's 522 windows. A second draw of the 800 ps
configuration's DRC alone (``--only drc --seed 2``) passed as well.

============================  ==================  ==================
Figure                        ``mre_fast_eco3``   ``mre_eco3``
============================  ==================  ==================
Setup, ``clk`` at SS          +58.2 ps            +147.2 ps
Hold, worst                   +10.4 ps (FF)       +10.4 ps (FF)
Static IR drop                2.42% VDD,          2.23% VDD,
                              2.14% VSS           1.96% VSS
Power, workload at TT         81.8 mW             74.8 mW
Mutants caught                27 of 30, 19 of 20  27 of 30, 19 of 20
Wire length                   679,439 um          the same layout
============================  ==================  ==================

These are 2.2's figures, bar the wire length (2.2: 679,431 um). The worst
setup path is still ``ing_valid`` to the ingress beat gate's enable, and every
port path sits where 2.2's did, 2.4 ps from 2.1's, for the reason that run 26
gives (the port reference register).

Project checks
--------------

``make eco3-checks`` passed every check in 14.6 minutes: the clock report at
both grades and three corners, the clock slew in both grades and the shift
mode, the SLVT share (4.85%), the scan shift of the final netlist, the spare
report, the four-state reset check on the copy, the mutant proofs of survivors
14, 22, 29 and 96 on the copy, the timing table, the mask list, the clock
spacing check and the picture of the change.

.. code-block:: text

   spares: pass 50 complete clusters, 2 spares in use and every other one tied, 2.05% of the cells, reach 27.1 um
   eco3 table: pass, releases 2.1 2.2 2.3, every slack positive

The timing table at 800 ps and SS (889 ps in ``build/eco3/paths/table.txt``):

==========================================================  ==========  ==========  ==========
Slack                                                       2.1         2.2         2.3
==========================================================  ==========  ==========  ==========
``rd_out[53]`` > ``spare_c35_nor0/B`` > ``cap_ttl_edit``    n/a         +401.2 ps   +405.4 ps
``rd_out[53]`` > ``spare_c35_nor0/B`` > ``cap_ttl_place[1]``  n/a       +363.6 ps   +368.1 ps
``rd_out[53]`` > ``spare_c38_nor1/B`` > ``cap_ttl_place[2]``  n/a       +416.6 ps   +410.6 ps
worst path to ``cap_ttl_edit``                              +214.3 ps   +161.1 ps   +163.4 ps
worst path to ``cap_ttl_place[1]``                          +169.7 ps   +130.6 ps   +132.9 ps
worst path to ``cap_ttl_place[2]``                          +215.8 ps   +138.0 ps   +134.0 ps
worst path to ``cap_profile[53]``                           +494.8 ps   +484.7 ps   +491.4 ps
==========================================================  ==========  ==========  ==========

The branch gives ``rd_out[53]`` 26.9 fF (2.2: 30.9 fF) and a slew of 19.7 ps
(2.2: 21.5 ps), and its resistance from the macro pin is 4.36 kOhm to
``spare_c35_nor0/B`` and 3.22 kOhm to ``spare_c38_nor1/B`` (2.2: 4.30 and
3.01 kOhm). ``cap_profile[53]`` keeps 0.81 kOhm, its 2.1 wiring, and loses
3.4 ps of setup against 2.1. The capture registers' worst paths still start
at header macro 0 and come through the NOR2s' A inputs. Hold at FF of the
capture registers is +97.6 ps at worst (2.1: +68.6 ps).

The router's own DRC in a box around the changed nets (``make eco3-drc``,
146.6 to 231.7 um by 39.7 to 149.2 um) was added after this pass of the
checks and ran on its own. The layout tool has no DRC command (``check_drc``
is not among its commands), so OpenROAD's router check stands in. It finds 69
violations between unchanged nets in that box on 2.1's layout as well, where
sign-off's deck finds none, so the check judges only what touches a changed
net and requires the others to be exactly the start's:

.. code-block:: text

   eco3 drc: box 146617 39733 231743 149195: 69 violations after the change, 0 on changed nets; 69 before it
   eco3 drc: 69 violations between unchanged nets, 69 of them before the change
   eco3 drc: PASS, no violation touches a changed net, and the others are the start's

Its bad case, a copy of the final DEF with an M4 wire of ``eco3_ttl_edit``
across the branch, fails on that short (``make eco3-drc-bad``).

The splice of this run wrote the old segments of ``rd_out[53]``'s net without
the trailing blanks that the DEF writer leaves after a ``RECT`` patch. Sign-off
reads the DEF and writes it out again, and the hand-off compares that export
with the layout's DEF byte for byte, so the first release run's hand-off
stopped on it (run 31). The splice now keeps both files' lines as written
(commit 03a85e5), and its DEF (SHA-256 beginning ``136421ade2079960``) equals
sign-off's export of this run's DEF byte for byte. Nothing but blanks changed,
so every figure above holds for it.

Sign-off of release 2.4, both grades
====================================

``make signoff SIGNOFF_ARGS=--record`` ran on the main build at commit
120684b with run 33's layout (DEF SHA-256 beginning ``236f3984b51913da``) and
signed it off as ``mre_fast`` (800 ps) and ``mre`` (889 ps), 8 threads. Both
sign-offs passed; the project's own checks stopped on two misses, which were
mended and run again before the release.

.. code-block:: text

   SIGNOFF PASS mre_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   mutant 23: FAIL no proof of this survivor of the committed RTL (rtl/mre_control_sequencer.sv:91: u_control.u_slave.req_region[2] stuck at 0 in 'REGION_NODE: begin', ...)
   mutant 30: FAIL no proof of this survivor of the committed RTL (rtl/mre_slot_tracker.sv:166: 'alloc_valid & (alloc_slot == SLOT_W'(s))' stuck at 1 in ...)
   review: MISS H3 (Serious): edits: not a bench run or a sign-off check

Misses
------

The walker's new term took mutant number 22 in the draw (``'|may_read'
inverted``, caught by ``latency``), so the region-6 and allocated-flag
mutants that release 2.3's proofs decide came out as 23 and 30, with the same
changes. The proofs follow the numbers (commit a821e37), and ``make
mutant-proofs`` then proved 14, 23, 30 and 96. Review row H3 named the
``edits`` run, which the bench runs inside ``keep_ttl``; the row now names
``keep_ttl``, and ``make check-review`` passed 44 of 44 rows. The keep-TTL
fault joined both configurations, and ``signoff run --only faults`` at 800 ps
passed 4 of 4.

Figures
-------

=============================  =========================  =========================
Figure                         ``mre_fast`` (800 ps)      ``mre`` (889 ps)
=============================  =========================  =========================
Setup, ``clk`` at SS           +33.7 ps                   +122.7 ps
Worst setup path               ``ing_last`` to the slot   the same
                               free map (bit 29)
Output setup at SS             +78.6 ps                   +167.6 ps
Hold, FF / SS                  +9.8 ps / +30.8 ps         +9.8 ps / +30.8 ps
Shift mode setup at SS         +233.0 ps                  +233.0 ps
Port-register skew at SS       15.7 ps (limit 40)         15.7 ps (limit 44.45)
Static IR drop                 2.41% VDD, 2.11% VSS       2.22% VDD, 1.93% VSS
Power, workload at TT          81.73 mW                   74.69 mW
Mutants caught                 27 of 30, 19 of 20         27 of 30, 19 of 20
Cells at synthesis             24,101                     24,101
=============================  =========================  =========================

The project's checks on the layout: clock report 34.9 / 24.5 / 19.9 ps of
skew at SS, TT and FF (insertion 253.6 to 288.5 ps at SS), clock slew 53.5 ps
at worst, floorplan check passed, SLVT 7.24% (2,878 of 39,764), scan shift of
16 chains passed, spare report 50 complete clusters and reach 28.6 um, and
the four-state reset check passed. ``runs/signoff.csv`` holds the recorded
figures of both configurations.

Against release 2.3 (runs 30 and 31), setup at 800 ps fell from +58.2 to
+33.7 ps and hold at FF from +10.4 to +9.8 ps, with the walk queue and slot
free map placed east of the walker (run 33). IR drop and power are within
0.3% and 0.1 mW of 2.3's.

Static IR drop at the descriptor macro
======================================

The routed layout passed every layout check but IR. The third sign-off run
ended::

    fail drop/VDD: 3.6304 % (at most 3), 25.4 mV at u_editor.u_desc.u_macro (179.356, 17.232)
    fail drop/VSS: 3.0396 % (at most 3), 21.3 mV at u_editor.u_desc.u_macro (179.356, 17.232)

Cause
-----

The drop map of that run (the VDD and VSS voltage files of the ir step,
binned at 10 um) shows no isolated spot. The whole band from x = 130 um to
190 um along the south edge sits at 18 to 25 mV on VDD, and even the east
part of the die, with few macros, sits at 10 to 16 mV. Cells right next to
the VDD bump at (193.28, 13.56) still see 20 to 21 mV, so the loss is in the
vertical path below the M8 straps, not in the spread across M9.

Below M8 the current reaches the cells and macros only through the M5
straps, because M7 carries no straps and M6 runs east-west. The M5 straps
are 0.12 um wide (about 3.9 ohm/um at 0.463 ohm/sq), and with M8 straps on a
21.6 um pitch each M5 strap spanned 21.6 um between its stacks. The
descriptor macro (8.36 x 28 um at x = 175.2 um) lies across such a span
between the VDD straps at y = 6.78 and 28.38 um, and its 2.2 mW is drawn
over about three M5 straps per net. For a uniform load fed from both ends
the mid-span loss is I R / 8, about 10 mV for 1 mA over 83 ohm, which is of
the order of the whole excess over the limit.

Fix
---

The M8 pitch is halved to 10.8 um at the same offset, width and spacing, so
that no M5 strap spans more than 10.8 um between stacks. This also doubles
the stacks from M5 to M8 (same single column of at most 6 cuts, so the M6
landings stay within M6.W.2) and halves the current each one carries. M7
still carries only via landings on its free tracks, the every-third-track
reservation is untouched, and the M6 straps are still cut off the east
header pair (35 straps, as before). Signals route on M2 to M7 only, so the
extra M8 straps take no signal tracks. The M9 straps and the bump landings
are unchanged.

Only ``flow/pdn.tcl`` was changed. The grid now has 16 M8 straps per net
(8 before).

Result
------

The layout was rebuilt from synthesis (``make gds``, detailed route with 0
violations) and checked with one sign-off run restricted to grid, power, ir,
routing, drc and lvs. The drop items read::

    pass drop/VDD: 2.1833 % (at most 3), 15.3 mV at u_editor.u_desc.u_macro (179.356, 17.232)
    pass drop/VSS: 1.9467 % (at most 3), 13.6 mV at u_prune.u_pstate0.u_macro (141.772, 44.112)

The binned map fell by about 40% everywhere, not only at the macro, which
agrees with the cause above. The ir step still ended ``FAIL``, only because
the two pending rows for these drops no longer cover a failure::

    fail pending/drop/VDD: nothing fails under the pending row mre:ir:drop/VDD: remove the row
    fail pending/drop/VSS: nothing fails under the pending row mre:ir:drop/VSS: remove the row

=====================  ==============  ==============
Figure                 Third run       M8 at 10.8 um
=====================  ==============  ==============
Drop on VDD            3.63% (25.4)    2.18% (15.3)
Drop on VSS            3.04% (21.3)    1.95% (13.6)
Average drop, VDD      13.8 mV         8.0 mV
Average drop, VSS      not read        6.4 mV
Power                  74.1 mW         74.2 mW
grid, lvs, routing     pass            pass
drc (judged rules)     clean           clean (3 of 3)
=====================  ==============  ==============

Unchecked
---------

The drc deck ran on 105 of the die's 522 windows. Clocks, electrical and
gate-level simulation were not run again on the new layout.

Slack was checked afterwards on the same layout with ``signoff run
signoff/mre.toml --only slack,parasitics,corners``::

    PASS  parasitics   3 of 3 items passed, 328 s
    PASS  slack        36 of 36 items passed, 330 s
    PASS  corners      11 of 11 items passed, 330 s
    figures: period_ns=0.889 setup_slack_ns=0.062918 hold_slack_ns=0.006102

Setup moved from +54.2 to +62.9 ps and hold from +6.0 to +6.1 ps.

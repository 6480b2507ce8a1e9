Power grid vias under the M7 reservation
========================================

Cause. The first grid had no connection from the M5 straps to the M8 straps,
and ``check_power_grid`` failed::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 7585 cell and 22 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The failed-via report gave 918 stacks ``Obstructed - core - M5 -> M8``. Every
third M7 track carries an obstruction one wire wide, so a 0.12 um M5 strap
centred on a free track still overlaps the reserved track beside it, and the
grid builder drops each via stack whose area meets an obstruction.

Fix. Each M5 strap is centred between a pair of free M7 tracks, found from the
M7 track grid, so that the strap and its single column of V6 and V7 cuts lie
clear of the reserved tracks on both sides. The VDD and VSS straps of a set
stand one reservation step (0.192 um) apart, which is the usual 0.072 um
spacing. The grid then passes ``check_power_grid`` on both nets.

=================================  ===========  ==========
Figure                             Before       After
=================================  ===========  ==========
M5 to M8 stacks not built          918          48
VDD and VSS connected              no           yes
=================================  ===========  ==========

The 48 stacks left lie over the east header pair, where M6 is kept clear of
straps for the egress bus, so no M6 landing exists there. The M5 straps over
those macros reach M8 beyond them. The M6 keep-out is made by a temporary M6
obstruction over the pair while the grid is built, removed afterwards, so the
signal router keeps those tracks.

Unchecked: V6 and V7 spacing against the kit's deck, and IR drop, which wait
for the routed layout.

Ingress region tried and dropped
================================

Cause. In the first placement most of the ingress unit's 2,300 cells, its port
registers among them, sat in the walker channel (x 60 to 80 um) instead of the
ingress strip by the west pins, and the tightest global-routing spot lies at
the node column A pins beside it::

    [INFO GRT-9011] Tightest area (60.4, 79.8) (62.7, 82.1) um: 120% of what detailed routing can fill; 6.0% of the die is above 100%.

Trial. The ingress cells were held west of x = 27.6 um by an inclusive region
(other cells free to enter). It made timing and routing worse, so the region
is not in the flow. Both runs are the same RTL.

====================================  ==========  ===========
Figure                                Free        Region
====================================  ==========  ===========
Worst setup slack at placement (ps)   +18.63      -77.09
Total negative slack (ps)             0.00        -1,249.21
Global route wire length (um)         730,913     990,417
Global route overflow (tracks)        0           11
Die area above 100% of routing        6.0%        16.4%
====================================  ==========  ===========

The ingress port registers then sit up to 60 um from their pins, which the
400 ps port budgets allow. The walker channel is the place to watch in
detailed routing.

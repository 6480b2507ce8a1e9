First synthesis of the full RTL
===============================

The first synthesis of the full RTL, at the functional constraints and the
default ``COPY_FIFO_DEPTH`` of 16, gives 22,461 cells, of which 8,201 are
registers. The standard cells take 3,300 um2 by Liberty (3,736 um2 by the LEF
outlines that the floorplan counts), against the 8,500 um2 that the plan
assumed. The count rests on one snapshot of ``rtl/`` taken while the RTL was
still changing; later runs of the moving RTL gave 22,291 to 22,476 cells.

The depth is the only size parameter. Over its whole range it moves the count
by about 2,100 cells, so no depth brings the design near 50,000 cells. The
nearest is 32, at 23,806 cells, still 26,194 short (48% of the planned size).
The function was neither padded nor cut.

=====================  ========  =========  ===============
``COPY_FIFO_DEPTH``    Cells     Registers  Area (um2)
=====================  ========  =========  ===============
8                      21,681    7,919      22,053
16 (default)           22,461    8,201      22,190
32                     23,806    8,763      22,451
=====================  ========  =========  ===============

Area includes the 22 macros (18,865 um2). The synthesis note for the default
depth reads::

    Note: [FLOW-040] 22461 cells, 8201 of them registers, area 22190.4

Unchecked: the count is the synthesized netlist's; the sign-off size check
(buffers and ties aside) was not run.

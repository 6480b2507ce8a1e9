Spodumene-MRE releases
======================

Release 2.4
-----------

Release 2.4 mends two faults of release 2.3 in the RTL and builds its layout
afresh from it, with release 1.1's outline, pins and pin order.

* The packets of one group reach each port and VLAN in acceptance order also
  when a group or node write changes their list in traffic. After such a
  write the walker reads nodes for one walk at a time, oldest first, until
  every walk that was in flight at the write has ended (plan, Walk order).
  The write is granted at once, as before.
* Every copy to its packet's source port is dropped and counted in DROP_SRC,
  routed or bridged, after the congestion rule (interface specification,
  Copies). The routed bit governs only the source MAC and TTL edits.
* The keep-TTL term of profile bit 53 is part of the editor's RTL.

Ports, registers, formats, latency, throughput, grades and limits are those
of 2.3. The channel widths of the floorplan are held at 1.1's, and the routed
ECO stage sizes up late clock leaves (runs 33 and 34). The metal-only stages
of 2.2 and 2.3 left the build and run at commit 03a85e5 (eco/README.rst).

Release 2.4 of Spodumene-MRE is commit 2ba1201. Every figure and view below
comes from one run (run 35, runs/35_release_2_4.rst) on a clean clone of that
commit beside the lock, with an empty build folder: ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make bus-plan``. Both
configurations gave ``SIGNOFF PASS`` with the release bars and nothing open,
every project check passed, and the pending list is empty. The layout equals
the main build's of run 34 byte for byte, and run 34 gives the sign-off in
more detail.

=========================  ======================================  ======================================
Figure                     1.25 GHz (``mre_fast``)                 1.125 GHz (``mre``)
=========================  ======================================  ======================================
Setup, ``clk`` at SS       +33.7 ps, both modes                    +122.7 ps, both modes
Hold, worst corner         +9.8 ps (FF)                            +9.8 ps (FF)
Port-register skew         15.7 ps (at most 40 ps)                 15.7 ps (at most 44.5 ps)
Clock tree at SS           253.6 to 288.5 ps, skew 34.9 ps         the same tree
Static IR drop             2.41% VDD, 2.11% VSS                    2.22% VDD, 1.93% VSS
Power, workload at TT      81.7 mW (estimate)                      74.7 mW (estimate)
Cells                      24,101 at synthesis, 39,764 placed      the same layout
SLVT share                 7.24%                                   the same layout
Spares                     850 in 50 clusters, reach 28.6 um       the same layout
Mutants caught             27 of 30, 19 of 20                      27 of 30, 19 of 20
Wire length                657,650 um                              the same layout
Latency, throughput        12 cycles, 0.800 copies a cycle         12 cycles, 0.800 copies a cycle
=========================  ======================================  ======================================

.. figure:: ../runs/layout_2_4.png

   Routed layout of release 2.4, drawn by ``make picture-final`` and scaled
   to 700 pixels wide.

The views are written into ``build/flow/handoff/`` by ``make handoff`` and
``make bus-plan`` and checked as doc/handoff.rst describes.

Known limits of release 2.4, beyond those of 2.1 below:

* After a group or node write in traffic, a packet waits for the older walks'
  lists, up to about 4,100 cycles behind a 2,047-node list.
* A routed copy is dropped in every VLAN of its packet's source port.
* The walk queue places in the prune channel, and the worst setup path runs
  into the slot free map beside it.
* ``tests/cases`` keeps release 2.1's edit vectors as the locked copies, and
  the bench reads ``tests/cases/edit``.

Release 2.3
-----------

Release 2.3 makes release 2.2's change, profile bit 53 (keep TTL), with the
same function, logic, patched copy and spare NOR2s, on six masks instead of
ten. Ports, registers, counters, cycles, latency, throughput, outline, pins,
base layers, clock tree, grades and limits are those of 2.2, and the
interface specification holds for both.

* The ECO 3 stage routes on M2 to M4 with a layer range of its own and leaves
  the 2.1 flow settings alone, so the 2.1 DEF still rebuilds byte for byte.
* ``rd_out[53]``'s 2.1 wiring stays as it was, and a branch routed from its
  M4 wire at the macro pin reaches the two NOR2 B pins (plan, Keep TTL on six
  masks). The other eight changed nets are routed again on M2 to M4.
* The locked limits of ``mre_fast_eco3`` and ``mre_eco3`` hold V4 to M9
  against the 2.1 DEF, besides ports, pins, pin order, outline, base layers
  and clock tree.

The masks that 2.3 changes are V1, M2, V2, M3, V3 and M4 (``make
gds-masks``, which fails on any other). M1 and every base layer read
unchanged.

Release 2.3 of Spodumene-MRE is commit 03a85e5. Every figure and view below
comes from one run (run 31, runs/31_release_2_3.rst) on a clean clone of that
commit beside the lock, with an empty build folder: ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make bus-plan``. All four
configurations (``mre_fast``, ``mre``, ``mre_fast_eco3`` and ``mre_eco3``) gave
``SIGNOFF PASS`` with the release bars and nothing open, every project check
passed on both layouts, and the pending list is empty. Both layouts equal the
main build's of runs 25 and 30 byte for byte, and run 30 gives the sign-off in
more detail.

=========================  ======================================  ======================================
Figure                     1.25 GHz (``mre_fast_eco3``)            1.125 GHz (``mre_eco3``)
=========================  ======================================  ======================================
Setup, ``clk`` at SS       +58.2 ps, both modes                    +147.2 ps, both modes
Hold, worst corner         +10.4 ps (FF)                           +10.4 ps (FF)
Capture registers, setup   +132.9 ps (``cap_ttl_place[1]``)        +221.9 ps (``cap_ttl_place[1]``)
Through the NOR2 B pins    +368.1 ps at worst                      +457.1 ps at worst
Cells added, moved         none added, removed, moved, resized     the same layout
Nets rerouted              9, every other wire held                the same layout
Masks changed              6 (V1, M2, V2, M3, V3, M4)              the same layout
Spares used                2 NOR2 of 850, reach 27.1 um            the same layout
Static IR drop             2.42% VDD, 2.14% VSS                    2.23% VDD, 1.96% VSS
Power, workload at TT      81.8 mW (estimate)                      74.8 mW (estimate)
Mutants caught             27 of 30, 19 of 20                      27 of 30, 19 of 20
Wire length                679,439 um                              the same layout
=========================  ======================================  ======================================

.. figure:: ../runs/eco3_2_3.png

   The change on the 2.3 layout, drawn by ``make eco3-picture``. The ECO 3
   notes in eco/ describe it.

The views are written from the 2.3 database into ``build/eco3/handoff/`` by
``make handoff`` and ``make bus-plan`` and checked as for 2.2
(doc/handoff.rst). Their base layers, pins and abstract are 2.1's.

Releases rebuild from their release commits: 2.3 from 03a85e5, 2.2 from
e3ee69b, 2.1 from c9bafdb, 2.0 from 1b9cdfe, and 1.0 and 1.1 from 9fc7df1. From a clean clone
of the commit with an empty build folder, run ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make bus-plan``. The
clone of 2.2 and earlier must not sit beside the lock, whose 2.3 limits files
those commits lack, so that the lock check has nothing to compare.

Known limits of release 2.3, beyond those of 2.1 below:

* In the routing session ``rd_out[53]``'s macro and register pins leave the
  net, with the held shapes up to M4 inside those two cells, so the router
  checked the branch against every shape but those, 35 um from any changed
  net. ``make eco3-drc`` checks the final layout around the change with the
  router's DRC, and sign-off's DRC checks a drawn fifth of the die's windows.
* The branch runs two M3 trunks of about 105 um side by side, the router's
  choice, for 26.9 fF on ``rd_out[53]``. Its slack through the NOR2s is over
  360 ps at 800 ps.
* The held nets are special wiring in the routing session, so new wires keep
  the LEF's spacing from the clock root nets, not the clock rule's. ``make
  ndr-spacing`` measures 17.3 um from the new wiring to the nearest of them.

Release 2.2
-----------

Release 2.2 gives profile bit 53 (keep TTL) its meaning. A routed IPv4 copy
whose profile has bit 53 set is sent with its TTL and header checksum as they
arrived, and bit 54 (TTL edited) of its copy descriptor is 0. The tag
operation and the source MAC are edited as before, and bridged copies,
headers that are not IPv4 and a TTL of 0 get no TTL edit either way. Every
profile bit is still stored and read back as written, and bits [63:54] stay
reserved (interface specification, Editing). Release 2.1 ignores the bit.
Ports, registers, counters, cycles, latency, throughput, outline, pins,
grades and limits are those of 2.1.

Release 2.2 is a metal-only change on the routed database of release 2.1.

* The 2.1 RTL, bench, constraints and flow scripts are unchanged, and ``make``
  rebuilds the 2.1 database from them to the released DEF, byte for byte
  (``make eco2-start``).
* The change lives in eco/ as patches to a copy of the sources: the term
  ``~prof_rdata[53]`` in the editor's TTL-edit condition, the reference model
  and its tests, the vector generator and the bench. The copy's edit vectors
  are regenerated in the copy, and its bench runs ``keep_ttl``.
* ``flow/eco2_netlist.tcl`` moves the loads of the two inverters that drive
  ``cap_ttl_edit`` and ``cap_ttl_place[2:0]`` to the spare NOR2s
  ``spare_c35_nor0`` and ``spare_c38_nor1``, which take the inverters' inputs
  and ``rd_out[53]`` of the profile macro. The nine nets whose pins change are
  routed again with every other wire held (plan, Metal-only change: keep TTL).
* No cell is added, removed, moved or resized, and the frozen check of both
  configurations keeps ``base_layers`` as well as ports, pins, pin order,
  outline and clock tree. The fallback with new cells was not needed.

The masks that 2.2 changes are the metal and via layers whose shapes differ
between the 2.1 and 2.2 GDS (``make gds-masks``): V1, M2, V2, M3, V3, M4, V4,
M5, V5 and M6. No base layer and no other metal or via layer differs. M5, M6
and their vias change because the router takes ``rd_out[53]``'s net up again
as a whole, and its old wiring ran on them.

Release 2.2 of Spodumene-MRE is commit e3ee69b. Every figure and view below
comes from one run (run 28, runs/28_release_2_2.rst) on a clean clone of that
commit beside the lock, with an empty build folder: ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make bus-plan``. All four
configurations (``mre_fast``, ``mre``, ``mre_fast_eco2`` and ``mre_eco2``) gave
``SIGNOFF PASS`` with the release bars and nothing open, every project check
passed on both layouts, and the pending list is empty. Both layouts are those
of runs 25 and 27, byte for byte.

=========================  ======================================  ======================================
Figure                     1.25 GHz (``mre_fast_eco2``)            1.125 GHz (``mre_eco2``)
=========================  ======================================  ======================================
Setup, ``clk`` at SS       +58.2 ps, both modes                    +147.2 ps, both modes
Hold, worst corner         +10.4 ps (FF), +31.0 ps (SS)            +10.4 ps (FF), +31.0 ps (SS)
Fabric clock, 4 ns         met, both modes                         met, both modes
Scan shift, 10 ns          +358 ps setup, all 16 chains shift      the same
Port budgets               met, port-register skew 13.8 ps         met, port-register skew 13.8 ps
                           (at most 40 ps)                         (at most 44.5 ps)
Capture registers, setup   +130.6 ps (``cap_ttl_place[1]``)        +219.6 ps (``cap_ttl_place[1]``)
Cells added, moved         none added, removed, moved, resized     the same layout
Nets rerouted              9, every other wire held                the same layout
Spares used                2 NOR2 of 850, reach 27.1 um            the same layout
Masks changed              10 (V1 to M6)                           the same layout
Cells                      23,991 at synthesis of the patched      the same layout
                           RTL, 41,558 placed, 40,708 without
                           spares
SLVT share                 4.85% (2,014 of 41,558 cells)           the same layout
Clock tree at SS           266.1 to 298.7 ps, 32.6 ps skew         the same tree
Clock-path slew            52.7 ps worst at SS, functional and     the same
                           shift modes
Static IR drop             2.42% VDD, 2.14% VSS                    2.23% VDD, 1.96% VSS
Power, workload at TT      81.8 mW, of which macros 66.8 mW        74.8 mW, of which macros 60.9 mW
                           (estimate)
Mutants caught             27 of 30, 19 of 20                      27 of 30, 19 of 20
Latency, throughput        12 cycles, 0.800 copies a cycle         12 cycles, 0.800 copies a cycle
                           (1.0 G copies/s)                        (0.9 G copies/s)
Die area                   49,659 um²                              49,659 um²
=========================  ======================================  ======================================

In the release run, ``signoff run signoff/mre_fast_eco2.toml --release`` on
the 2.2 layout ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  mutants      7 of 7 items passed, 254 s
   PASS  gatesim      24 of 24 items passed, 386 s
   PASS  frozen       6 of 6 items passed, 396 s
   PASS  slack        36 of 36 items passed, 409 s
   PASS  lvs          7 of 7 items passed, 563 s
   PASS  routing      5 of 5 items passed, 795 s
   PASS  ir           2 of 2 items passed, 961 s
   PASS  drc          3 of 3 items passed, 1044 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 89 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mre_fast_eco2: 31 passed; not applicable: antenna, rebuilt, levels

``mre_eco2`` ended ``SIGNOFF PASS mre_eco2: 31 passed; not applicable:
antenna, rebuilt, levels``, ``mre_fast`` on the rebuilt 2.1 layout the same
with 31 passed, and ``mre`` with 30 passed (frozen not applicable). The goals
of both ECO configurations held the cells added, removed, resized and moved at
0 and the nets rerouted at 9. Their fault takes the keep-TTL term back out of
the copy, which fails the bench's ``keep_ttl`` run. The faults of the 2.1
configurations take the source-port rule back out of the RTL, which fails the
``routed_source`` and ``edits`` runs, and make DRAIN miss a walk that starts in
the cycle of the write, which fails the ``drain`` run. The project's own
checks, which ``make signoff`` runs after the sign-off runs, all passed on both
layouts, and ``make check-review`` held each design review row to its passing
runs in all four sign-offs.

.. figure:: ../runs/layout_2_2.png

   Routed layout of release 2.2, run 27's, which run 28 rebuilt byte for
   byte. Drawn by ``make eco2-picture-final PICTURE_RESOLUTION=0.4``.

The floorplan picture of the README (runs/floorplan_2_3.png), drawn by
``make picture-floorplan``, is the same for 2.2 and 2.3, whose cells are
2.1's. The ECO 2 notes in eco/ give
the change itself, with its picture and its figures against 2.1.

The views are those of release 2.1, written from the 2.2 database into
``build/eco2/handoff/`` by ``make handoff`` and ``make bus-plan`` and checked
the same way (doc/handoff.rst). The top-level check now holds every port.
Release 2.1's views rebuild from its release commit, c9bafdb.

Releases rebuild from their release commits: 2.1 from c9bafdb, 2.0 from
1b9cdfe, and 1.0 and 1.1 from 9fc7df1. From a clean clone of the commit beside
the lock, with an empty build folder, run ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make bus-plan``.

Known limits of release 2.2, beyond those of 2.1 below:

* The router takes ``rd_out[53]``'s net up again as a whole, so the change
  touches four masks (V4, M5, V5 and M6) that its new branch does not need.
* The new branch adds about 26 fF to ``rd_out[53]`` and costs
  ``cap_profile[53]`` 10 ps of its +495 ps at 800 ps. The capture registers
  lose 39 to 78 ps of setup and keep at least +130 ps.
* No mutant that sign-off draws falls in the new term. Dropping and inverting
  bit 53 were planted by hand in the copy and fail ``keep_ttl`` at both
  grades, and the configuration's fault takes the term out.
* The copy's bench reads its vectors from the literal path ``build/eco2``, and
  runs ``keep_ttl``, which begins with the ``edits`` sequence, in place of
  ``edits``, because sign-off takes at most twelve runs.
* Four mutants survive at each grade, as in 2.1, and proofs on the copy
  decide them.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in its base layers and with the
bench's open items closed. Function, ports, registers, cycles, outline, pins,
pin order, M7 reservation, bump landings, grades and limits are those of 2.0,
and the RTL is unchanged. The layout is rebuilt, because the spares go in
after global placement.

* 50 clusters of 17 spare cells (850 cells, 2.05% of the placed standard
  cells), named ``spare_cNN_KIND``, with every input tied low and every output
  open, fixed in the channels after the first legalization (plan, Spare
  cells). Every functional register lies within 27.1 um of a spare of each
  kind, against 30 um. The floorplan check, the scan-chain check and the spare
  report know them, and each fails on a clocked or chained spare.
* The first cell behind each input stands at its pin, so that the timing view
  reads each input's wire as the routed layout does (run 23). The top-level
  check's tolerances are 4 ps for setup and 3 ps for hold.
* The bench draws an ``hclk`` period 3 to 8 ps off 4 ns in each run, so the
  phase between the clocks walks through a whole ``clk`` period at both
  grades. The ``edits`` run adds the directed TTLs on routed and bridged IPv4
  packets in both tag states and every edit vector sent from its egress port,
  and ``routed_source`` writes a group's routed bit with its packets in
  flight, against the window that the interface specification states (Routed
  bit written during traffic). The bench has left the lock, and the pending
  list is empty.
* In a clone without the lock folder beside it, ``make signoff`` gives the
  same verdicts with sign-off's lock check N/A, and the review check reports
  row G5 as not judged (run 24).

Release 2.1 of Spodumene-MRE is commit c9bafdb. Every figure and view below
comes from one run (run 25, runs/25_release_2_1.rst) on a clean clone of that
commit beside the lock, with an empty build folder: ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make bus-plan``. Both
configurations gave ``SIGNOFF PASS`` with the release bars and nothing open,
every project check passed, and the pending list is empty. The layout is the
one of run 24, byte for byte, which made the same sign-off in a clone without
the lock.


=========================  ==================================  ==================================
Figure                     1.25 GHz (``mre_fast``)             1.125 GHz (``mre``)
=========================  ==================================  ==================================
Setup, ``clk`` at SS       +55.9 ps, both modes                +144.9 ps, both modes
Hold, worst corner         +10.4 ps (FF), +31.0 ps (SS)        +10.4 ps (FF), +31.0 ps (SS)
Fabric clock, 4 ns         met, both modes                     met, both modes
Scan shift, 10 ns          +358 ps setup, all 16 chains shift  the same
Port budgets               met, port-register skew 13.8 ps     met, port-register skew 13.8 ps
Clock tree at SS           266.1 to 298.7 ps, 32.6 ps skew     the same tree
Clock-path slew            52.7 ps worst at SS                 the same
Static IR drop             2.42% VDD, 2.14% VSS                2.23% VDD, 1.96% VSS
Power, workload at TT      81.8 mW (estimate)                  74.8 mW, of which macros 60.9 mW
Spare cells                850 in 50 clusters, all tied,       the same layout
                           reach 27.1 um
Cells                      24,040 at synthesis, 41,558         the same layout
                           placed, 40,708 without spares
SLVT share                 4.85% of cells, 4.95% without       the same layout
                           spares
Mutants caught             27 of 30, 19 of 20                  27 of 30, 19 of 20
Latency, throughput        12 cycles, 0.800 copies a cycle     12 cycles, 0.800 copies a cycle
Die area                   49,659 um²                          49,659 um²
=========================  ==================================  ==================================

.. figure:: ../runs/layout_2_1.png

   Routed layout of release 2.1, run 24's, which run 25 rebuilt. Drawn by
   ``make picture-final PICTURE_RESOLUTION=0.4``. The spare clusters are
   drawn in the plan (Spare cells).

The views are those of release 2.0, written from the 2.1 database by ``make
handoff`` and ``make bus-plan`` and checked the same way (doc/handoff.rst).
The netlist, the GDS, the DEF and the parasitics hold the spare cells.

Known limits of release 2.1, beyond those of 1.1 below:

* Four mutants survive at each grade (27 of 30 and 19 of 20 caught at both).
  Mutants 14, 22, 29 and 96 show at no port, and proofs decide them
  (tests/mutants/README.rst).
* The top-level check compares the worst port of each group, so a port that
  is not its group's worst is not held to its tolerances (closed in 2.2).
* Nothing checks on the final layout that a spare gate's inputs are still
  tied; the floorplan check holds them on the placed layout (closed in 2.2,
  where the spare report checks the ties on the routed layouts of both
  releases).
* The top-level check of the views runs at 800 ps in ``make handoff``; the
  889 ps check is run by hand (doc/handoff.rst).

Release 2.0
-----------

Release 2.0 is the 1.25 GHz grade of release 1.1. It has the same function,
ports, outline, pins, port budgets and bump landings, and it behaves as 1.1
does, cycle for cycle, at every port and in every register read (interface
specification). One layout serves two grades:

==============  =======  ======================================  ==================================
Grade           ``clk``  Sign-off configuration                  Limits
==============  =======  ======================================  ==================================
1.25 GHz        800 ps   ``mre_fast`` (signoff/mre_fast.toml)    signoff/mre_fast.limits.toml
1.125 GHz       889 ps   ``mre`` (signoff/mre.toml)              signoff/mre.limits.toml
==============  =======  ======================================  ==================================

Parts that miss 1.25 GHz at test are sold at 1.125 GHz. Both grades keep the
port budgets in picoseconds (400, 485 and 355 ps, and 1.6 ns), because the
chip's floorplan and wires do not change. The fast grade's macro power for IR
drop is 2.23 mW, the 2 mW of the 1.125 GHz grade scaled with the clock.

Release 1.1's source-port rule is part of the RTL, the reference model and the
bench. The flow builds the layout once with the 800 ps constraints
(constraints/mre_fast_func.sdc); constraints/mre_func.sdc, the 889 ps grade's,
is written from it. No RTL, floorplan, macro, power grid or bump change was
needed: the clock gates, the tree buffers and setup repair's cells in SLVT
closed 800 ps (runs 18 and 19). ``mre_fast``'s frozen check holds the layout's
ports, pins, pin order and outline to release 1.1's floorplan, which ``make
release11-floorplan`` rebuilds from commit 9fc7df1.

Release 2.0 of Spodumene-MRE is commit 1b9cdfe. Every figure and view below
comes from one run (run 21, runs/21_release_2_0.rst) on a clean clone of that
commit with an empty build folder: ``make signoff SIGNOFF_ARGS=--release``,
then ``make handoff`` and ``make bus-plan``. Both configurations gave
``SIGNOFF PASS`` with the release bars and nothing open, every project check
passed, and the pending list holds only the locked row. The layout is the one
of run 20, byte for byte.

=========================  ==================================  ==================================
Figure                     1.25 GHz (``mre_fast``)             1.125 GHz (``mre``)
=========================  ==================================  ==================================
Setup, ``clk`` at SS       +47.5 ps, both modes                +136.5 ps, both modes
Hold, worst corner         +10.5 ps at FF                      +10.5 ps (FF), +31.3 ps (SS)
Clock tree at SS           247.0 to 280.6 ps, 33.6 ps skew     the same tree
Static IR drop             2.41% VDD, 2.13% VSS                2.21% VDD, 1.95% VSS
Power, workload at TT      81.1 mW (estimate)                  74.1 mW, of which macros 60.8 mW
SLVT share                 4.67% of cells                      the same layout
Latency, throughput        12 cycles, 0.800 copies a cycle     12 cycles, 0.800 copies a cycle
Die area                   49,659 um²                          49,659 um²
=========================  ==================================  ==================================

.. figure:: ../runs/layout_2_0.png

   Routed layout of release 2.0, run 20's, which run 21 rebuilt. Drawn by
   ``make picture-final``.

The hand-off views and the bus plan are written from the 2.0 database into
``build/flow/handoff/`` by ``make handoff`` and ``make bus-plan``.
doc/handoff.rst describes each one and how to use it.

=========================================  ==========================================  =====================================
View                                       Files                                       Check that holds it
=========================================  ==========================================  =====================================
Layout                                     ``mre.gds``                                 sign-off of both grades: DRC, LVS,
                                                                                       routing; frozen (``mre_fast``)
Scan-inserted netlist                      ``mre.v``, ``mre.pg.v``                     sign-off: equivalence, gatesim;
                                                                                       ``make scan-sim``
Constraints, 1.25 GHz grade                ``mre_fast_func.sdc``, ``mre_shift.sdc``    ``make handoff-sdc-check`` against
                                                                                       constraints/mre_fast_func.sdc
Constraints, 1.125 GHz grade               ``mre_func.sdc``, ``mre_shift.sdc``         ``make handoff-sdc-check`` against
                                                                                       constraints/mre_func.sdc
Timing views                               ``mre_slow.lib``, ``mre_fast.lib``,         ``make handoff-top-check``, at
                                           ``mre_*_latency.tsv``                       800 ps
Parasitics                                 ``mre_slow.spef``, ``mre_fast.spef``        the sign-off's own extraction of
                                                                                       this layout, compared by its DEF
Abstract                                   ``mre.lef``                                 ``make abstract-check``
Bus plan, at 800 ps                        ``bus_plan.rst``, doc/bus_plan.rst          ``make bus-plan``
=========================================  ==========================================  =====================================

The timing views' ``mre_fast.lib`` is the fast corner's view, not the fast
grade's; both grades use the same views. Each check was seen to fail on a bad
input (``make handoff-bad``, ``make bus-plan-bad``), the constraint check also
on the 889 ps SDC checked in place of the 800 ps one.

Releases 1.0 and 1.1 rebuild from their release commit, 9fc7df1: from a clean
clone of that commit with an empty build folder, run ``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff`` and ``make bus-plan`` (run 17).

Known limits of release 2.0, beyond those of 1.1 below:

* At 800 ps the bench's ``hclk`` is exactly five ``clk`` periods, so each run
  at that grade keeps one phase between the clocks. The 889 ps runs of the
  same bench on the same RTL drift through every phase (review row G2).
* Five mutants survive sign-off's mutant check at 800 ps (26 of 30 and 19 of
  20 caught, above the bars of 26 and 14) and four at 889 ps (27 of 30 and 19
  of 20). Mutants 14, 22, 29 and 96 show at no port, and proofs over a stated
  cut decide them (runs/14_mutant_proofs.rst, tests/mutants/README.rst). The
  proofs assume that ``rst_n`` and ``hresetn`` are asserted together at power-up,
  which the interface specification (Resets) requires, and at least three
  ``clk`` edges in each ``hclk`` period. Mutant 27 (bit 4 of the header's TTL byte
  stuck at 0 in the editor's zero-TTL test) does show at a port, on a routed
  IPv4 copy with a TTL of 16. The bench at 889 ps catches it in its
  ``reset_both`` run, and the bench at 800 ps, which cannot change in this
  release, draws no such copy. It is listed as a weakness of the 800 ps runs,
  not proved.
* The top-level check of the views runs at 800 ps in ``make handoff``; the
  889 ps check is run by hand (doc/handoff.rst).

Release 1.1
-----------

Release 1.1 of Spodumene-MRE is commit 9fc7df1. Every figure and view below
comes from one run (run 17, runs/17_release_1_1.rst) on a clean clone of that
commit with an empty build folder: ``make signoff SIGNOFF_ARGS=--release``,
then ``make handoff`` and ``make bus-plan``. Both sign-offs gave ``SIGNOFF
PASS`` with the release bars and nothing open, every project check passed on
both layouts, and the pending list is empty.

Release 1.1 changes one rule of release 1.0: the source-port drop applies
only to copies of bridged groups, so a routed group's copy can leave on the
port that the packet came in on, in another VLAN of that port. The interface
specification (Copies) states the rule and what 1.0 did, and the integration
notes give the control plane's rule for routed groups that goes with it.
Ports, registers, counters, ordering, latency and throughput are unchanged.

Release 1.1 is an ECO on the routed database of release 1.0. The 1.0 RTL,
bench, constraints and flow scripts are unchanged, and ``make signoff``
rebuilds the 1.0 database from them to the released DEF, byte for byte,
before it runs the ECO. The change lives in eco/ as patches to a copy of the
sources (RTL, bench, reference model and its tests, and the design file), and
flow/eco1.tcl adds one OR2 to each prune lane in free sites of the 1.0 layout
and reroutes the touched nets. runs/16_eco1.rst records the gates, the nets
and the paths before and after.

``make signoff`` signs off both releases: signoff/mre.toml for 1.0 and
signoff/mre_eco1.toml for 1.1, whose frozen table holds ports, pins, pin
order, outline, clock tree and placement to the 1.0 layout and whose goals
bound the cells added, removed, resized and moved and the nets rerouted. The
project's own checks run on both layouts.

=========================  ==================================  ==================================
Figure                     Release 1.1                         Release 1.0
=========================  ==================================  ==================================
Setup, ``clk`` at SS       +65.3 ps, both modes                +61.7 ps, both modes
Hold, worst corner         +7.3 ps at FF                       +7.3 ps at FF
Cells added, moved         2 added, none removed or moved      n/a
Nets rerouted              74 (5 touched, 69 neighbours)       n/a
Static IR drop             2.17% VDD, 1.93% VSS                2.17% VDD, 1.93% VSS
Power, workload at TT      73.8 mW (estimate)                  73.8 mW (estimate)
Latency, throughput        12 cycles, 0.800 copies a cycle     12 cycles, 0.800 copies a cycle
Die area                   49,659 um²                          49,659 um²
=========================  ==================================  ==================================

.. figure:: ../runs/layout_1_1.png

   Routed layout of release 1.1, made by run 16 and rebuilt by run 17. Drawn
   by ``make eco1-picture`` at release 1.1's commit.

The hand-off views and the bus plan of release 1.1 are written from its
database into ``build/eco1/handoff/`` by ``make handoff`` and ``make
bus-plan``. doc/handoff.rst describes each one and how to use it.

=========================================  =======================================  =====================================
View                                       Files                                    Check that holds it
=========================================  =======================================  =====================================
Layout                                     ``mre.gds``                              sign-off of ``mre_eco1``: DRC, LVS,
                                                                                    routing, frozen
Scan-inserted netlist                      ``mre.v``, ``mre.pg.v``                  sign-off: equivalence with the
                                                                                    patched synthesis, gatesim;
                                                                                    ``make eco1-checks`` (scan shift)
Constraints by mode                        ``mre_func.sdc``, ``mre_shift.sdc``      ``make handoff-sdc-check``: every
                                                                                    port within 1 ps (hold 0.5 ps) of
                                                                                    the project's SDC on the same
                                                                                    reference pins, each pin within
                                                                                    0.5 ps of the mean clock arrival
Timing views                               ``mre_slow.lib``, ``mre_fast.lib``,      ``make handoff-top-check``
                                           ``mre_*_latency.tsv``
Parasitics                                 ``mre_slow.spef``, ``mre_fast.spef``     the sign-off's own extraction of
                                                                                    this layout, compared by its DEF
Abstract                                   ``mre.lef``                              ``make abstract-check``
Bus plan                                   ``bus_plan.rst``, doc/bus_plan.rst       ``make bus-plan``
=========================================  =======================================  =====================================

Each check was seen to fail on a bad input (``make handoff-bad``, ``make
bus-plan-bad``), the constraint check also on a copy whose reference pin lies
17 ps from the mean arrival.

Known limits of release 1.1, beyond those of 1.0:

* A routed group's list must hold no port and VLAN on which that group's
  packets arrive. The block cannot check this, because it does not know the
  incoming VLAN.
* The router moved 69 nets that the change does not touch, one of them a
  clock net of the walker's gated clock, whose cells and sinks are unchanged.
* The bench's directed run and its scoreboard rest on the same reading of the
  rule, and no run flips a group's routed bit while its packets have copies to
  the source port in flight.

Release 1.0
-----------

Release 1.0 of Spodumene-MRE is commit e9b70d2. Its RTL is the one
frozen at commit bec95aa, and its outline is the one fixed at that freeze
(die 280.368 x 177.120 um). Every figure and view below comes from one run
(run 15, runs/15_release.rst) on a clean clone of that commit with an empty
build folder: ``make signoff SIGNOFF_ARGS=--release``, then ``make handoff``
and ``make bus-plan``.

Sign-off
~~~~~~~~

The sign-off gave ``SIGNOFF PASS`` with the release bars and nothing open, and
every project check passed. The pending list is empty.

=========================  ====================================================
Figure                     Release run
=========================  ====================================================
Setup, ``clk`` at SS       +61.7 ps, routed and extracted, both modes
Hold, worst corner         +7.3 ps at FF
Static IR drop             2.17% VDD, 1.93% VSS (at most 3%)
Clock-path slew            55.3 ps worst at SS, both modes (limit 60 ps)
Power, workload at TT      73.8 mW (estimate)
Latency, throughput        12 cycles, 0.800 copies a cycle
Die area                   49,659 um² (goal 49,650 to 49,660)
=========================  ====================================================

.. figure:: ../runs/layout.png

   Routed layout of release 1.0, run 13's, which run 15 rebuilt. Drawn by
   ``make picture-final`` and scaled to 700 pixels wide.

The README of that commit gives every target against its measured figure.

Views
~~~~~

The views are written into ``build/flow/handoff/`` from the final routed
database of the release commit. doc/handoff.rst describes each one and how to
use it.

=========================================  =======================================  =====================================
View                                       Files                                    Check that holds it
=========================================  =======================================  =====================================
Layout                                     ``mre.gds``                              sign-off: DRC, LVS, routing
Scan-inserted netlist                      ``mre.v``, ``mre.pg.v``                  sign-off: equivalence, gatesim;
                                                                                    ``make scan-sim``
Constraints by mode                        ``mre_func.sdc``, ``mre_shift.sdc``      ``make handoff-sdc-check``
Timing views                               ``mre_slow.lib``, ``mre_fast.lib``,      ``make handoff-top-check``
                                           ``mre_*_latency.tsv``
Parasitics                                 ``mre_slow.spef``, ``mre_fast.spef``     the sign-off's own extraction of
                                                                                    this layout, compared by its DEF
Abstract                                   ``mre.lef``                              ``make abstract-check``
Bus plan                                   ``bus_plan.rst``, doc/bus_plan.rst       ``make bus-plan``, which fails on
                                                                                    an unrouted or untimed segment
=========================================  =======================================  =====================================

Each check was seen to fail on a bad input (``make handoff-bad``,
``make bus-plan-bad``).

Known limits
~~~~~~~~~~~~

* The SRAM macros have typical-only timing views and no layout in the kit.
  Timing through them, power and IR drop are estimates, and the GDS holds the
  macros as empty cells, which the chip merge must supply.
* Four mutants survive sign-off's mutant check, above its bars. Each is decided
  by a proof (runs/14_mutant_proofs.rst), which assumes that ``rst_n`` and
  ``hresetn`` are asserted together at power-up and that ``clk`` has at least
  three edges in each ``hclk`` period.
* Hold slack is thin for flat chip timing (+7.3 ps at FF).
* A top that uses the timing views reads outputs lower than the sign-off by
  the clock reconvergence credit, which a view cannot carry (doc/handoff.rst,
  Using the views).
* The timing views give the functional mode only.

Metal-only changes
==================

The files here, with the ECO scripts under ``flow/`` (``eco2_*``, ``eco3_*``,
``masks.mk``, ``spacing.mk``, ``ndr_spacing.py``, ``gds_masks.py``,
``picture_eco2.py``) and the configurations ``mre_fast_eco2``, ``mre_eco2``,
``mre_fast_eco3`` and ``mre_eco3`` in ``signoff/``, made releases 2.2 and 2.3
as metal-only changes on the routed 2.1 database. From release 2.4 the
keep-TTL term is part of the RTL and the layout is built from it, so these
files are outside the build and CI. They run at commit 03a85e5 (release 2.3),
whose make builds every stage below from that commit's checkout.

ECO 2
-----

ECO 2 turns release 2.1 into release 2.2. Profile bit 53 (keep TTL) stops the
TTL edit of a routed IPv4 copy (interface specification, Editing). The change
is made in the metal layers of the routed 2.1 database with two of its spare
NOR2 gates. The released sources stay as they are, and the change is held here
as patches, which ``make eco2-copy`` applies to a copy of the sources under
``build/eco2``.

=================  ===================================================================
File               Contents
=================  ===================================================================
``rtl.patch``      the keep-TTL term in the editor's TTL-edit condition
``model.patch``    bit 53 as a field of the profile, the rule in the reference model,
                   and its unit tests
``vectors.patch``  the edit-vector generator's bins for bit 53 set and clear
``tb.patch``       the rule in the scoreboard, the copy's vectors by their path in the
                   copy and the vectors whose expected output 2.1's rule would
                   change, bit 53 cleared in the TTL draws, and the directed
                   run ``keep_ttl``
``design.patch``   the directed run in the bench's run list
``apply.py``       copies the sources, applies the patches, regenerates the copy's
                   edit vectors and writes the copy's design file
``eco.mk``         the copy, its synthesis, the ECO 2 stage, its timing table and the
                   checks on the ECO 2 layout
``eco3.mk``        the ECO 3 stage on M2 to M4, its pictures and the checks on the
                   ECO 3 layout
``paths_2_2/``     release 2.2's part of the ECO 3 timing table (generated)
``start.sha256``   the final DEF of release 2.1, which the rebuilt start must equal
=================  ===================================================================

A patch that applies only with an offset or fuzz stops the run, so a patch
must be regenerated when the file that it changes moves. The copy's vectors
are written by the copy's generator into ``build/eco2/tests/cases``, and the
copy's design file lists them as bench data. The vectors in ``tests/cases``
stay those of 2.1, which the release's bench reads.

The ECO stage reads only the released final database. ``flow/eco2_netlist.tcl``
finds the two inverters that drive the capture registers ``cap_ttl_edit`` and
``cap_ttl_place[2:0]`` from the registers' names, checks their cones, takes
the nearest free spare NOR2 for each from two clusters, moves the loads and
unhooks the spares from their tie nets. ``flow/eco2_route.tcl`` routes the
nine changed nets in a session read from DEF, in which every other net is
held as special wiring, and ``flow/eco2_splice.py`` puts their wiring into
the changed DEF. ``flow/eco2_final.tcl`` writes the database, netlist and
parasitics. No cell is added, removed, moved or resized.

The change against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. figure:: ../runs/eco2_2_2.png

   The change on run 27's layout: the used spares (red), the new wiring by
   layer and the capture registers (blue). Drawn by ``make eco2-picture``.

Runs 25 and 28 rebuilt the 2.1 and 2.2 layouts byte for byte, so each figure
below holds for both releases' release runs. The run column names the run
that measured it.

=====================================  ==================================  ==================================  ==========
Figure                                 Release 2.1                         Release 2.2                         Run
=====================================  ==================================  ==================================  ==========
Keep TTL (profile bit 53)              ignored                             met (``keep_ttl``, equivalence      28
                                                                           with the patched synthesis)
Cells added, removed, moved, resized   n/a                                 0 of each                           26, 28
Spares used                            none, all 850 tied                  ``spare_c35_nor0``,                 28
                                                                           ``spare_c38_nor1``, every other
                                                                           one tied, reach 27.1 um
Nets rerouted                          n/a                                 9, every other wire held            26, 28
Masks changed                          n/a                                 10 (V1, M2, V2, M3, V3, M4, V4,     26, 28
                                                                           M5, V5, M6), no base layer
Cells at synthesis                     24,040                              23,991 (patched RTL)                26
Wire length                            679,108 um                          679,431 um                          27
Setup at SS, 800 ps                    +55.9 ps                            +58.2 ps                            25, 28
Setup at SS, 889 ps                    +144.9 ps                           +147.2 ps                           25, 28
Hold, worst                            +10.4 ps (FF), +31.0 ps (SS)        +10.4 ps (FF), +31.0 ps (SS)        25, 28
Capture registers, setup at 800 ps     +169.7 ps (``cap_ttl_place[1]``)    +130.6 ps (``cap_ttl_place[1]``)    26
Capture registers, setup at 889 ps     +258.7 ps (``cap_ttl_place[1]``)    +219.6 ps (``cap_ttl_place[1]``)    27
``cap_profile[53]``, setup at 800 ps   +494.8 ps                           +484.7 ps                           26
``cap_profile[53]``, setup at 889 ps   +583.8 ps                           +573.7 ps                           27
Static IR drop, 800 ps                 2.42% VDD, 2.14% VSS                2.42% VDD, 2.14% VSS                25, 28
Power, workload at TT, 800 ps          81.78 mW (estimate)                 81.79 mW (estimate)                 25, 27
=====================================  ==================================  ==================================  ==========

The capture registers lose 39 to 78 ps of setup to the NOR2s and their wires,
and ``cap_profile[53]`` loses 10 ps to the 26 fF that the new branch adds to
``rd_out[53]`` (slew 9.3 to 21.5 ps at SS). Hold at FF improves at each of
them. ``make eco2-paths`` gives the whole table at both grades. The block's
worst setup path is still ``ing_valid`` to the ingress beat gate's enable,
and every port path moved by about 2.4 ps (output setup from +90.5 to
+88.1 ps). Sign-off counts the port budgets from the register nearest the mean
clock arrival, and the new loads moved that mean by 0.01 ps, so it chose
another register (run 26). No register-to-register slack away from the change
moved.

Keep-TTL bench run
~~~~~~~~~~~~~~~~~~

The copy's bench is the released bench with ``tb.patch`` applied. It reads
the edit vectors that the copy's generator writes to ``build/eco2/tests/cases``,
so it runs from the project's root on the copy that ``make eco2-copy`` builds.
Its scoreboard leaves the TTL, the header checksum and the TTL-edited bit (54)
of a copy as they arrived when the copy's profile has bit 53 set. The TTL draws
of the edits clear bit 53 in their profiles, so that every routed IPv4 copy
with a live TTL is edited, and the ``routed_source`` run takes bit 54 of each
copy from its profile.

Before it sends the vectors, the bench edits each of them by release 2.1's
rule as well, and names those whose expected output differs because they keep
their TTL under bit 53. It fails if there is none, or if a vector differs in
any other way::

    edits: 25 routed IPv4 vectors keep their TTL under bit 53 where release 2.1 edits it: 1 2 4 5 6 7 18 19 20 21 32 33 36 37 41 43 44 46 50 51 53 56 57 58 60

The design file already lists twelve runs, the most that sign-off takes, so
the copy's design file runs ``keep_ttl`` in place of ``edits``. The run
begins with the whole edits sequence and then adds these cases:

=================  ==========================================================
Case               Checks
=================  ==========================================================
Directed packets   Routed and bridged, untagged and tagged, IPv4 at TTLs 0,
                   1, 16 and 255 and one non-IPv4 header, each to eight
                   copies that keep, insert, replace and strip the tag with
                   bit 53 set and clear. Every copy is checked on its own:
                   operation performed, TTL, checksum, bits 54 and 55 and
                   the source MAC. The three routed tagged IPv4 copies with
                   a live TTL, a tag insert and bit 53 set are counted.
Profile rewrite    One profile is written eight times over AHB-Lite while its
                   copies are edited, under credit stalls, alternately bit 53
                   alone and the whole profile. Each copy must match one
                   whole version of the profile, TTL and MAC edits included,
                   that it may see: none whose write began after the copy
                   left, and none that a later write replaced before its
                   packet was accepted.
Read-back          Every profile of the run, reserved bits included.
=================  ==========================================================

The fault in ``tests/faults/eco2_keep_ttl.patch``, which takes the keep-TTL
term back out of the editor, must fail this run. The bench reads the vectors
from the literal path ``build/eco2``, so a copy built elsewhere reads that
folder's vectors.

ECO 3
-----

ECO 3 turns release 2.1 into release 2.3. It makes ECO 2's change with ECO
2's copy and synthesis, the same spare NOR2s and the same netlist edit, but
routes on M2 to M4 alone, so that only the masks V1, M2, V2, M3, V3 and M4
change (Plans, Plan of ECO 3). ``make eco3-layout`` runs its stages
into ``build/eco3/final``, each with its own database:

=============================  ==============================================================
Stage                          What it does
=============================  ==============================================================
``flow/eco3_netlist.tcl``      ECO 2's netlist change. ``rd_out[53]``'s net keeps its 2.1
                               wiring, and the eight other changed nets lose theirs.
``flow/eco3_route.tcl``        Every other net held as special wiring. ``rd_out[53]``'s old
                               shapes held as the net's own fixed wiring, its macro and D pins
                               out of the session, and its M4 wire on the macro pin, cut back
                               by 96 nm, as the tap from which the branch is routed.
``flow/eco3_splice.py``        The eight nets' wiring into the changed DEF, and the branch
                               after the 26 old segments, which must equal the 2.1 DEF's.
``flow/eco3_final.tcl``        Database, netlist and parasitics.
=============================  ==============================================================

The splice stops on a new wire or via outside M2 to M4. ``make gds-masks``
compares the 2.1 and 2.3 GDS and fails on a difference outside V1 to M4, and
``make ndr-spacing`` measures the changed nets against the clock nets with a
non-default rule. ``make eco3-paths`` gives the timing table of 2.1, 2.2 and
2.3 at both grades, and ``make eco3-checks`` runs every project check on the
ECO 3 layout.

.. figure:: ../runs/eco3_2_3.png

   The change on run 29's layout: ``rd_out[53]``'s 2.1 wiring on M5 and M6
   over the profile macro, kept as it was, the new branch on M4 (east-west)
   and M3 (north-south) from the macro pin to the two NOR2s, and the other
   changed nets around the capture registers. Drawn by ``make eco3-picture``.

Plans
-----

Plan of ECO 2 (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 gives profile bit 53 (keep TTL) its meaning in the metal layers of
the routed 2.1 database: a routed IPv4 copy whose profile has the bit set
keeps its TTL and checksum (interface specification, Editing). The RTL change
is one term, ``read_ttl_edit = read_routed & read_ipv4 & read_ttl_live &
~prof_rdata[53]``, which feeds the capture registers ``cap_ttl_edit`` and
``cap_ttl_place[2:0]``. It is held in eco/ as patches, with the model, the
vector generator and the bench, and ``make eco2-copy`` applies them to a copy
under ``build/eco2``. Equivalence between the 2.1 netlist and a synthesis of
the copy names exactly these four registers.

Netlist change
^^^^^^^^^^^^^^

In the 2.1 netlist synthesis built the term twice. An inverter after an AO221
drives ``cap_ttl_edit`` and the gates of ``cap_ttl_place[0]`` and ``[1]``, and
a second inverter after an OR4 drives ``cap_ttl_place[2]``. The ECO stage
(``make eco2-layout``) finds both from the registers' names and the profile
macro's pin ``rd_out[53]``, checks that each cone is the expected one, and
moves each inverter's loads to a spare NOR2 of the inverter's input and
``rd_out[53]``. The inverters stay in place without load.

==================  ===================  =====================================  ==========
Spare               Inputs               Loads                                  Distance
==================  ===================  =====================================  ==========
``spare_c35_nor0``  AO221 output,        ``cap_ttl_edit``, the D gates of       19.0 um
                    ``rd_out[53]``       ``cap_ttl_place[0]`` and ``[1]``
``spare_c38_nor1``  OR4 output,          ``cap_ttl_place[2]``                   24.5 um
                    ``rd_out[53]``
==================  ===================  =====================================  ==========

The two NOR2s come from two clusters, so that every cluster keeps a free NOR2
and the reach stays 27.1 um. No cell is added, removed, moved or resized, and
no spare buffer is used as a repeater.

Routing and masks
^^^^^^^^^^^^^^^^^

Nine nets change: ``rd_out[53]``'s net, the AO221 and OR4 outputs, the two
inverters' old outputs (now one pin each), the two NOR2 outputs and the two
clusters' tie nets. The stage routes them in a session read from DEF, in
which every other net is held as special wiring, so that the router moves no
other wire. Their wiring is then put into the changed DEF. The router takes
``rd_out[53]`` up again as a whole, and its old wiring ran on M2 to M6, so
the change touches ten masks: V1, M2, V2, M3, V3, M4, V4, M5, V5 and M6
(``make gds-masks``). No base layer differs.

Timing of the new branch
^^^^^^^^^^^^^^^^^^^^^^^^

The new branch runs from the profile macro north of the capture registers to
the two clusters. It adds about 26 fF to ``rd_out[53]``, whose slew rises from
9 to 21 ps, far inside the macro pin's limits. The NOR2 outputs switch in
about 75 ps at SS. On the sign-off extraction at 800 ps and SS the capture
registers lose 39 to 78 ps of setup and keep at least +130 ps, and
``cap_profile[53]`` loses 10 ps of +495 ps. Hold at FF improves at every one
of them. ``make eco2-paths`` gives the table at both grades.

Plan of ECO 3 (release 2.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 makes release 2.2's change again, with the same logic, the same
patched copy and the same two spare NOR2s, chosen by 2.2's rule, but it
changes only the masks V1, M2, V2, M3, V3 and M4. Function, ports, registers,
cycles, grades, base layers and clock tree are 2.2's. The 2.1 sources and flow
settings stay as released, ``MAX_ROUTING_LAYER`` included, because the 2.1
route stage records it as an input.

The ECO 3 stage (``make eco3-layout``) keeps each stage's database, so that a
changed script reruns only that stage and those after it:

==============  ===========================  ==============================================
Stage           Script                       Result
==============  ===========================  ==============================================
Netlist         ``flow/eco3_netlist.tcl``    2.2's netlist change, with ``rd_out[53]``'s
                                             2.1 wiring kept and the eight other changed
                                             nets unrouted
Routing         ``flow/eco3_route.tcl``      the branch and the eight nets on M2 to M4,
                                             every other wire held
Splice          ``flow/eco3_splice.py``      the routed wiring in the changed DEF, the
                                             branch after the 26 old segments
Final           ``flow/eco3_final.tcl``      database, netlist and parasitics
==============  ===========================  ==============================================

Holding the profile bit's wiring
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The router takes a net with new pins up again as a whole, and it does not
count held shapes as connecting a net's pins. In the routing session
``rd_out[53]``'s net therefore holds its 2.1 shapes as fixed wiring of its own,
and its pins are the two NOR2 B pins and a tap: the held M4 wire that leaves
the macro pin eastward, found from the net's wiring and cut back by two M4
pitches (96 nm) from the macro, beyond the end-of-line rules. The macro pin and
``cap_profile[53]``'s D pin, which the held wiring already reaches, leave the
net for the session, and so do the held shapes up to M4 inside their cells.
Those lie at the register, 35 um west of any changed net. The splice appends
the branch to the 26 old segments, checks them against the 2.1 DEF and checks
that the branch reaches the tap.

The tie nets and the AO221 and OR4 outputs are routed again on M2 to M4, and
the two inverters' old outputs keep only their driver. Their 2.1 wiring used
M2 and M3 only, and its pin drops sit on pins that the change hands to other
nets, so none of it is kept. M4 spacing is 24 nm in the LEF (18 nm on M2 and
M3).

Routing and masks
^^^^^^^^^^^^^^^^^

M2 and M4 run east-west and M3 north-south. The branch leaves the tap on M3 at
183.9 um, runs east on M4 and south on M3 to both NOR2s: 15.3 um of M2,
178.8 um of M3 and 33.0 um of M4, against 2.2's 15.3, 173.4, 68.9 and 15.5 um
of M5. The nets now carry 26.9 fF (2.2: 30.9 fF), and the resistance from the
macro pin is 4.36 kOhm to the far NOR2 and 3.22 kOhm to the near one. The
masks that differ from the 2.1 GDS are V1, M2, V2, M3, V3 and M4, and M1 reads
unchanged, because each new VIA12's M1 part lies inside the NOR2's pin. The
locked limits of 2.3 hold V4 to M9 against the 2.1 DEF.

The clock root nets, which carry ``CTS_NDR_0`` (36 nm spacing on M2 to M4),
run at x 132 to 141 um. ``make ndr-spacing`` measures every shape of the
changed nets against them on the final DEF and fails below the rule: the
nearest is ``rd_out[53]``'s held M5 wire, 8.0 um from ``hclk``, and the new
wiring lies 17.3 um away.

Timing of the branch
^^^^^^^^^^^^^^^^^^^^

``make eco3-paths`` times 2.1, 2.2 and 2.3 on each release's sign-off
extraction at both grades. At 800 ps and SS:

==========================================  ==========  ==========  ==========
Figure                                      2.1         2.2         2.3
==========================================  ==========  ==========  ==========
``rd_out[53]`` through a NOR2 B pin, worst  n/a         +363.6 ps   +368.1 ps
Capture registers, worst path               +169.7 ps   +130.6 ps   +132.9 ps
``cap_profile[53]``                         +494.8 ps   +484.7 ps   +491.4 ps
Hold at FF, capture registers, worst        +68.6 ps    +98.8 ps    +97.6 ps
Slew at ``rd_out[53]``                      9.3 ps      21.5 ps     19.7 ps
Net capacitance                             5.2 fF      30.9 fF     26.9 fF
==========================================  ==========  ==========  ==========

The paths through the B pins keep over 360 ps. The capture registers' worst
paths still come from header macro 0 through the NOR2s' A inputs, and keep at
least +132.9 ps at 800 ps and +221.9 ps at 889 ps. Every other margin of the
design is 2.2's.

Review
------

ECO 2 was read against the requirements, the plan, the locked limits and the
released RTL, netlist, DEF and slack report of 2.1 (rows I), and ECO 3 against
the requirements, the plan, the 2.1 and 2.2 DEFs, the ECO stage's scripts, the
run records and a frozen check of the 2.2 layout with the upper layers held
(rows J). The rows on the ECO stages are kept here, and each names the check
that covered it in runs 30 and 31 at commit 03a85e5. Rows I2, I5 and I6, on
the bench and CI, stay in the design review.

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 32 16

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I1
     - ``cap_ttl_place[2]`` is not behind the planned inverter. The inverter
       after the AO221 drives ``cap_ttl_edit`` and the gates of
       ``cap_ttl_place[0]`` and ``[1]`` only, and ``cap_ttl_place[2]`` takes an
       inverter after an OR4 that builds the term again. A routed, tagged IPv4
       copy with a tag insert and bit 53 set would leave with its TTL-edited
       bit clear but its TTL and checksum changed, and equivalence would fail
       on ``cap_ttl_place[2]``.
     - Serious
     - A second spare NOR2, of the OR4 output and ``prof_rdata[53]``, takes
       that inverter's load. The two NOR2s come from clusters 35 and 38, so
       that every cluster keeps a NOR2. The ECO stage checks both cones and
       stops on any other.
     - the equiv check of ``mre_fast_eco3`` and ``mre_eco3``, and ``keep_ttl``
   * - I3
     - A spare BUFx4 as a repeater on the new branch would leave its cluster
       incomplete, and without cluster 44's the reach is 64.6 um.
     - Minor
     - No repeater is used. The branch adds about 26 fF to ``rd_out[53]``,
       and its slew stays near 21 ps.
     - the spare report on the ECO layout
   * - I4
     - The fallback with new cells would fail its own goal, because every
       free site holds fill, and a new cell in place of fill counts as a
       removed cell.
     - Minor
     - The replaced fillers would be listed under ``except`` and bound
       ``cells_removed``. The metal-only form met both grades in 2.2 and
       2.3, so the fallback was not taken and ``base_layers`` is kept.
     - the frozen check of ``mre_fast_eco3`` and ``mre_eco3``
   * - J1
     - Keeping ``rd_out[53]``'s wiring by leaving it in place fails: run 26
       left it routed and the router took the net up whole (none of its 26
       old segments kept), and both the routing stage and the splice stop on
       a changed net that is still routed.
     - Serious
     - The routing session holds the net's 2.1 shapes as fixed wiring of
       the net itself, and routes the branch from a pin on the held M4 wire
       at the macro pin, found from the net's wiring, to the two B pins. The
       splice appends the branch to the 26 old segments and stops unless
       they come out exactly as in the 2.1 DEF.
     - the splice, and the frozen check and the lvs check of
       ``mre_fast_eco3`` and ``mre_eco3``
   * - J2
     - Holding the upper layers in the 2.2 limits would fail the released
       2.2 layout (V4 3, M5 3, V5 1, M6 1 changes) and rule out a fallback.
     - Serious
     - Release 2.3 has its own configurations, ``mre_fast_eco3`` and
       ``mre_eco3``, whose locked limits hold V4 to M9. The 2.2
       configurations stay as signed off in their release.
     - the frozen check of ``mre_fast_eco3`` and ``mre_eco3``
   * - J3
     - Keeping the old net alone would still change V4 and M5, because the
       2.2 router could use M5 to M7, and the ECO reads
       ``MAX_ROUTING_LAYER``, which the 2.1 route stage records as an input.
     - Serious
     - The ECO 3 stage routes with a layer range of its own, M2 to M4, and
       the splice stops on a new wire or via outside it. The 2.1 settings
       are unchanged, and the 2.1 DEF rebuilds byte for byte.
     - the frozen check of ``mre_fast_eco3`` and ``mre_eco3``, and the mask
       list
   * - J4
     - Keeping the old wiring of every changed net and adding branches would
       short nets, because the tie nets' and the inverters' old pin drops
       sit on pins that the change hands to other nets.
     - Serious
     - Only ``rd_out[53]``'s net keeps its wiring. The tie nets are
       rerouted without the moved pins, and the inverters' old outputs keep
       only their driver and no wiring.
     - the drc check and the lvs check of ``mre_fast_eco3`` and
       ``mre_eco3``
   * - J5
     - The timing budget compared the wrong paths: 2.2's new route was
       mostly M3, and the capture registers' worst slack comes from header
       macro 0, not through ``rd_out[53]``.
     - Serious
     - The timing table gives, for 2.1, 2.2 and 2.3 at both grades, each
       path from ``rd_out[53]`` through a NOR2 B pin with its own slack, each
       capture register's worst path, the branch's wiring by layer, its
       resistance and capacitance, and the slews.
     - the timing table, and the slack check of ``mre_fast_eco3`` and
       ``mre_eco3``
   * - J6
     - The clock root nets with the non-default rule lie far from every
       changed net, so a spacing check can fail only on its bad case.
     - Minor
     - The clock spacing check runs on every ECO layout, so that later
       changes are held to the rule, and has a bad case.
     - the clock spacing check
   * - J7
     - The LEF's M4 spacing is 24 nm, not 18 nm.
     - Minor
     - Corrected in the plan. The clock spacing check reads the rule's
       spacing from the DEF.
     - the clock spacing check
   * - J8
     - The other eight changed nets use only M2 and M3 in 2.1, not M1 to
       M4.
     - Minor
     - Corrected in the plan.
     - the mask list
   * - J9
     - "The same two spares" contradicted a fallback with another pair.
     - Minor
     - The spares are chosen by 2.2's rule, and another pair by that rule
       was one of the planned attempts. The rule picked the same pair.
     - the spare report, and the equiv check of ``mre_fast_eco3`` and
       ``mre_eco3``
   * - J10
     - M1 is not held, because every new VIA12 counts as an M1 change in the
       frozen check.
     - Minor
     - None needed: a VIA12's M1 part lies inside the NOR2 pins' M1 strips,
       and the mask list judges M1 from the merged GDS, where it must read
       unchanged.
     - the mask list

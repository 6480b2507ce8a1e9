ECO 2
=====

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
------------------------------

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
------------------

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
change (plan, Keep TTL on six masks). ``make eco3-layout`` runs its stages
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

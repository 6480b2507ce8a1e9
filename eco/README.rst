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
                   copy, bit 53 cleared in the TTL draws, and the directed run
                   ``keep_ttl``
``design.patch``   the directed run in the bench's run list
``apply.py``       copies the sources, applies the patches, regenerates the copy's
                   edit vectors and writes the copy's design file
``eco.mk``         the copy, its synthesis, the ECO stage, its timing table and the
                   checks on the ECO layout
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

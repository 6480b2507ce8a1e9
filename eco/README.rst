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

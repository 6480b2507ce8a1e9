ECO 1
=====

ECO 1 turns release 1.0 into release 1.1: a routed group's copy to the
packet's source port is no longer dropped for its port (interface
specification, Copies). The released sources stay as they are. The change is
held here as patches, which ``make eco1-copy`` applies to a copy of the
sources under ``build/eco1``.

====================  ==================================================================
File                  Contents
====================  ==================================================================
``rtl.patch``         the routed bit gates each lane's source compare in the prune stage
``tb.patch``          the 1.1 rule in the scoreboard, same-port nodes in the group
                      builder, and the directed run ``routed_source``
``model.patch``       the 1.1 rule in the reference model, and its unit tests
``design.patch``      the directed run in the bench's run list
``apply.py``          copies the sources, applies the patches, writes the copy's
                      design file
``eco.mk``            the make rules of the copy, its synthesis, the ECO stage and the
                      checks on the ECO layout
``start.sha256``      the DEF of release 1.0, which the rebuilt start must equal
====================  ==================================================================

A patch that applies only with an offset or fuzz stops the run, so each patch
must be regenerated when the file it changes moves. The copy's design file
names the copy's RTL, bench and model, and leaves the bench data on the
released vectors in ``tests/cases``, to which the copy's model tests are
linked.

The ECO stage (``flow/eco1.tcl``) reads only the released final database. It
finds each lane's compare and the routed bit by query, places one OR2 per lane
in fill beside the compare, reroutes the touched nets incrementally, fills
again and writes ``build/eco1/final``. runs/16_eco1.rst records the run.

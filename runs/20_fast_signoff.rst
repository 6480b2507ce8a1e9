Release 2.0 sign-off at both grades
===================================

This run rebuilt the layout of run 19's try 7 at commit 15dbf8a, with the
final stage's hold repair aiming at 10 ps, and ran ``make signoff
SIGNOFF_ARGS=--record``: the whole sign-off as ``mre_fast`` (800 ps) and as
``mre`` (889 ps) on the same database, then the project's own checks. Every
part passed, and ``make`` ended with 0.

.. code-block:: text

   SIGNOFF PASS mre_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS mre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   clock-report: every corner passed against constraints/mre_fast_func.sdc
   clock-report: every corner passed against constraints/mre_func.sdc
   clock-slew: every pin within the limit in every mode and corner
   check: all passed
   vt: pass SLVT share 4.67% of cells, at most 25%
   scan-sim: every chain shifts in the place final netlists
   xcheck: PASS
   review: every one of the 31 rows is covered by a passing run

``record`` is not applicable in a run that writes the figures; the rows of
both configurations in ``signoff.csv`` come from this run.

Figures
-------

==============================  =========================  =========================
Figure                          ``mre_fast`` (800 ps)      ``mre`` (889 ps)
==============================  =========================  =========================
Setup, worst at SS              +47.5 ps                   +136.5 ps
Setup, shift mode at SS         +356.5 ps                  +356.5 ps
Hold, worst (FF)                +10.5 ps                   +10.5 ps
Hold at SS                      +31.3 ps                   +31.3 ps
Port-register skew              15.4 ps                    15.4 ps
Static IR drop, VDD and VSS     2.41%, 2.13%               2.21%, 1.95%
Power, workload at TT           81.1 mW (macros 66.8)      74.1 mW (macros 60.8)
Mutants caught                  26 of 30, 19 of 20         27 of 30, 19 of 20
Synthesis cells, placed cells   24,040, 39,279             the same
==============================  =========================  =========================

The clock report at SS gave 247.0 to 280.6 ps over 8,633 flops, 33.6 ps of
skew, against 40 and 320 ps at 800 ps and 44.5 and 355.6 ps at 889 ps; TT and
FF gave 25.6 and 22.9 ps of skew. The worst clock-path slew is 56.1 ps at SS,
at the walker's group-table clock gate, with each grade's SDC and the shift
SDC. The frozen check found release 1.1's ports, pins, pin order and outline
unchanged (4 of 4 items). The plan estimated about 82 mW and about 2.4% of
drop at 800 ps; the run gave 81.1 mW and 2.41%.

Hold at FF rose from +3.3 ps (try 7) to +10.5 ps with the routed repair at
10 ps, and setup at SS from +46.1 to +47.5 ps. The worst setup endpoints are
still the ingress free map from ``ing_valid`` (+47.5 ps), the beat gate's
enable (+53.3 ps) and the copy FIFO's fill count (+57.7 ps); 20 endpoints keep
less than 60 ps at 800 ps.

Mutant 27
---------

At 800 ps sign-off's draw leaves mutant 27 alive besides the four that the
proofs decide (14, 22, 29 and 96). It ties bit 4 of the header's TTL byte to 0
in the editor's zero-TTL test, which changes a routed IPv4 copy whose TTL is
16, so it shows at a port and no proof can decide it. The same bench at
889 ps catches it in its ``reset_both`` run on the same RTL, and ``make
mutant-proofs`` reports it as caught there. The bench is locked in this
release, so the 800 ps runs keep this gap, and the README lists it.

What was not checked
--------------------

The hand-off views were written and checked on this layout outside this run;
the release run repeats them from a clean clone.

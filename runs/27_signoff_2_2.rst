Release 2.2 sign-off, both grades
=================================

This run signed off the ECO layout of run 26 at both grades with ``signoff
run --record``, as ``mre_fast_eco2`` at 800 ps and ``mre_eco2`` at 889 ps,
at commit 7bc4342, and then ran the project's checks on it (``make
eco2-checks``) and the review check over all four configurations. The rows of
``mre_fast_eco2`` and ``mre_eco2`` in ``signoff.csv`` come from it. The 2.1
reports that the review check read are run 25's, on the same 2.1 layout.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 154 s
   PASS  coverage     3 of 3 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  mutants      7 of 7 items passed, 304 s
   PASS  gatesim      24 of 24 items passed, 487 s
   PASS  slack        36 of 36 items passed, 504 s
   PASS  frozen       6 of 6 items passed, 514 s
   PASS  lvs          7 of 7 items passed, 720 s
   PASS  routing      5 of 5 items passed, 986 s
   PASS  ir           2 of 2 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 174 s
   SIGNOFF PASS mre_fast_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS mre_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The goals read ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 9. The fault, which takes the
keep-TTL term back out of the copy's editor, failed the bench's ``keep_ttl``
run at both grades. Mutants: 27 of 30 and 19 of 20 caught at both grades, the
same draw as 2.1's, and the survivors 14, 22, 29 and 96 were proved again on
the copy's RTL (``make mutant-proofs`` with the copy's design file, 5.4
minutes).

=========================  ====================  ====================  ====================
Figure                     2.2 at 800 ps         2.2 at 889 ps         2.1 (run 25), 800 ps
=========================  ====================  ====================  ====================
Setup, worst, SS           +58.2 ps              +147.2 ps             +55.9 ps
Hold, worst                +10.4 ps (FF)         +10.4 ps (FF)         +10.4 ps (FF)
Static IR drop             2.42% / 2.14%         2.23% / 1.96%         2.42% / 2.14%
Power, workload at TT      81.79 mW              74.75 mW              81.78 mW
Wire length                679,431 um            the same              679,108 um
Synthesis cells            23,991 (patched RTL)  the same              24,040
=========================  ====================  ====================  ====================

The capture registers at 889 ps, on that run's extraction (``make
eco2-paths``), keep the changes seen at 800 ps in run 26: setup at SS
+250.1, +225.5, +219.6 and +227.0 ps for ``cap_ttl_edit`` and
``cap_ttl_place[0:2]`` (2.1: +303.3, +278.7, +258.7 and +304.8 ps), and
``cap_profile[53]`` +573.7 ps against +583.8 ps. Hold at FF is the same at both
grades.

The project's checks on the ECO layout all passed: the clock report at both
grades, the clock slew at every tree pin in both grades and shift mode, the
SLVT share (4.85%), the scan shift of all 16 chains of the final netlist, the
spare report (two spares in use and every other one tied, 50 complete
clusters, reach 27.1 um), the four-state reset check on the copy's RTL, the
path table, the mask list and the picture. The review check first failed on
row G1, whose "other bench runs" took each configuration's runs as the runs of
all four (``edits`` is not a run of the ECO copies, which run ``keep_ttl``
in its place). The check now judges each of those runs in the configurations
that have it, and then held all 42 rows to passing runs.

The bench patch that names the vectors whose expected output 2.1's rule would
change came after this run. It prints one line and adds a check, and its
bench runs passed at both grades (``--only design,bench``). The release run
(run 28) runs it whole.

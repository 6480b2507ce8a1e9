Proofs of the four surviving mutants
====================================

Sign-off's mutant check has caught 27 of 30 mutants over all modules and 19
of 20 in control logic since run 09, with three proved equivalent by the check
itself. Four survived, and no test had been added for them: 14 (a bit of the
control sequencer's default row address), 22 (region 6 decoded as a node
access), 29 (the slot tracker's allocated flag held at 1) and 96 (the profile
macro enabled in every cycle).

Diagnosis
---------

The bench may not reach inside the design, and sign-off simulates each mutant
on a flat netlist of the RTL without its assertions, so an assertion on an
internal signal cannot catch any of them. Each was traced again at the ports,
with the specification's stimulus only, and none shows there:

* 14 changes the row address of register accesses, which nothing reads, and
  of regions 6 and 7, which end in ERROR on the ``hclk`` side.
* 22 changes only region 6, which never reaches the core.
* 29 makes an idle slot look allocated, but a slot's written flag is set only
  by a header write to an allocated slot, so an idle slot is never freed.
* 96 adds profile reads in cycles in which the editor captures nothing from the
  macro.

So each was decided by proof in place of a test (``tests/mutants``, ``make
mutant-proofs``). Every proof compares the committed RTL with a copy carrying
the mutant over a stated cut, with the macros as boxes whose pins are
compared, on SBY with ABC's ``pdr`` or k-induction on z3. Where a cut needs an
assumption about its surroundings, another proof establishes it: that every
request the core sees is to a mapped region (for 14 and 22), and that every
header write goes to an allocated slot (for 29). ``tests/mutants/README.rst``
gives each cut, claim and engine, and the four assumptions that are not proved
here: ``rst_n`` and ``hresetn`` asserted together at power-up (the
specification does not state the order), at least three ``clk`` edges in each
``hclk`` period, ``scan_en`` low in functional mode, and a macro's read data
depending only on what its pins have seen.

::

    mutant 14: PROVED by request, sequencer-14, walker, editor (21 s)
    lifecycle: PROVED in 62 s
    mutant 29: PROVED by lifecycle, tracker-29 (139 s)
    mutant 96: PROVED by profile-96 (81 s)

``make mutant-proofs-bad`` runs the same proofs on caught mutants (104, 18
and 6) or on planted faults, and each ends in a counterexample, for example::

    tracker-29: FAIL with a counterexample, assert_claim_outputs at step 5, in 15 s, as it should
    mutant-proofs-bad: every bad case fails as it should

A time-out was also seen to print ``FAIL`` and exit 1.

Figures
-------

Sign-off's mutant check still counts the four as survivors, because it
replaces a survivor only with a proof of its own, which did not decide them
within its time. It ran in the whole runs 12 and 13; the RTL and the draw are
unchanged, and the drain run's new case did not move the count.

=================================  ===================  ===================
Figure                             Before, run 12       After, run 13 and
                                                        the proofs
=================================  ===================  ===================
Mutants caught, all (bar 26)       27 of 30             27 of 30
Mutants caught, control (bar 14)   19 of 20             19 of 20
Survivors decided by own proof     none                 14, 22, 29, 96
=================================  ===================  ===================

The proofs run in ``make signoff`` after the command, with the other project
checks; the whole target took 3.5 and 4.4 minutes in two runs.

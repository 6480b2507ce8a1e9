Gate-level reset runs
=====================

Runs: ``signoff run signoff/mre.toml --only gatesim`` before and after the
change, and ``--only bench`` and ``--only lock,design,coverage,mutants``
after it. RTL of commit bec95aa, the routed layout of run 10.

The third sign-off run and every later gate-level run failed
``+test=reset_fabric`` and ``+test=reset_both`` on the synthesized and the
routed netlist, from all four starts, while both passed on the RTL::

    BENCH FAIL [2750] reset_fabric: GROUP[2395] reads 0000000000000000, expected 000000000000e21b
    BENCH FAIL [3104] reset_both: PSTATE[62] reads f3029969d83f49a1, expected f3029969b118b28d

Cause
-----

Group 2395 is the entry that the reset trials write in the first cycle after
``hresetn`` rises. The trial releases ``hresetn`` on a falling edge of
``hclk`` and then starts the write in the same time step, from a static task
of the bench's class. Verilator evaluated the netlist's address-phase decode
only in the pass of the falling edge, and a write made later in that time
step from inside a class task did not make it evaluate that logic again. The
slave's flops then missed the address phase at the next rising edge, and the
write was lost. The RTL reads the bus inputs inside the flops' own process,
so it did not show the fault. Run 09 met the same effect for the reset
itself, and fixed it by moving the reset into the pass of the edge. This
left the access that follows the reset.

Fix
---

The bench no longer connects its own variables to the block. Every input
goes to its pin through one process at module scope, which wakes on any
change of the driven values, waits 1 ps and copies all of them. A write from
a class task therefore reaches the pins as a write of a module-level process
in a later time step, which the simulator does follow. The pins move 1 ps
after the bench drives them, far from any sampling edge, and no test was
changed.

Result
------

===================================  ============  ============
Check                                Before        After
===================================  ============  ============
gatesim, synthesized netlist         20 of 24      24 of 24
gatesim, routed netlist              not judged    24 of 24
bench on the RTL                     16 of 16      16 of 16
coverage, lines and branches         pass          99.7%, 98.1%
mutants, all and control             27/30, 19/20  27/30, 19/20
===================================  ============  ============

After the change the gatesim check failed only on the two pending rows,
which no longer covered a failure, and they were removed::

    fail pending/*/test=reset_fabric: nothing fails under the pending row mre:gatesim:*/test=reset_fabric: remove the row
    fail pending/*/test=reset_both: nothing fails under the pending row mre:gatesim:*/test=reset_both: remove the row

The reset_both failure, on a port-state word, went away with the same
change. Its own path through the netlist was not traced.

The same change mends the effect that run 09 left open. Built without
optimization (Verilator's ``-O0``), the bench on the RTL failed ``control``
and ``reset_fabric`` with 13 errors each, because the ports that class tasks
drove were never updated. With the pins written from module scope, all
twelve runs pass on the RTL in that build as well.

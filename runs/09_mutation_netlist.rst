Mutation testing could not start
================================

Run: ``signoff run signoff/mre.toml --only lock,design,bench,mutants``.

First result. The mutants check stopped before drawing a mutant, because with
no mutant on, every run of the bench failed on the RTL as the mutation
netlist reads it, while all twelve passed on the RTL itself::

    ERROR mutants      5 of 6 items passed
      error run: with no mutant on, run test=workload of mre_tb does not pass on the RTL as Yosys reads it

In that netlist, GROUP and VLAN reads returned 0 and no copy left the block.

Diagnosis, first cause. The sequencer merged a group or VLAN entry into its
table word with a variable part-select (``merged[8*cmd_lane +: 8] =
cmd_entry[7:0]``). In the netlist this is a shift whose 128-bit result is
selected from the 8-bit entry at a negative offset, which is legal, but
Verilator builds it with the offset masked to the entry's width
(``7U & -(lane << 3)``), so every entry write to a lane other than 0 stored
zero. Verilator warns about it (``SELRANGE ... Extracting 128 bits from only 8
bit number``). The simulator gives the right value on the same netlist.

Fix. The merge uses constant lane selects in a loop. The logic is the same,
which an equivalence check of the module proved (755 of 755 points), and the
bench passes unchanged. Eleven of the twelve runs then passed on the mutation
netlist.

Diagnosis, second cause. ``+test=reset_fabric`` still failed on every gate
netlist in Verilator (the mutation netlist, and the synthesized and routed
netlists in gate-level simulation), and passed in the simulator::

    BENCH FAIL [2672] reset_fabric: AHB slave not idle with OKAY while hresetn is low

The bench drives its inputs from static tasks of a class. At the falling edge
of ``hclk`` one task started an AHB transfer and fired an event, and a second
task woke on that event and lowered ``hresetn`` in a later pass of the same
time step. Verilator recomputes the netlist's separate reset multiplexer only
in the pass of the clock edge, so the slave's state flop took the value from
before the reset and started the transfer. The RTL reads ``hresetn`` inside
the flop's own process, so it was not affected.

Fix. The reset task counts falling edges from the start of the transfer
instead of waiting for the event, so both inputs change in the same pass. The
test is unchanged: the same cycles of each transfer are tried, and a netlist
whose state flop ignores ``hresetn`` still fails it.

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
Runs passing on the mutation netlist        0 of 12          12 of 12
Mutants caught, all modules (bar 26 of 30)  not drawn        27, 2 proved equal
Mutants caught, control (bar 14 of 20)      not drawn        19, 1 proved equal
==========================================  ===============  ===============

Survivors. Four mutants survive, and each was traced to behaviour that no port
shows in any cycle that the specification allows:

* 14, a bit of the sequencer's default address in the profile decode. That
  address is used only for register accesses, whose table address nothing
  reads.
* 22, region 6 decoded as a node access. Regions 6 and 7 are unmapped and end
  in ERROR on the ``hclk`` side, so no such request reaches the sequencer.
* 29, the slot tracker's allocated flag held at 1. A slot's walk-done and
  written flags are set only while it is allocated and are cleared with it, so
  the flag never changes which slot is freed.
* 96, the profile macro's enable held at 1. The extra reads fall in cycles in
  which the editor captures nothing, so only power changes.

A wrapper that hashed every output at every clock edge gave the same hash for
these four mutants as for the design in all twelve runs, and a different hash
for a caught mutant in all twelve. That supports the reasoning on the bench's
own stimulus; it is not a proof. No test was added for them.

Not fixed. Built without optimization (``-O0``), Verilator fails even the
RTL in ``control`` and ``reset_fabric``, because it never updates the ports
that class tasks drive. Sign-off builds with optimization, so this does not
reach its checks, but it shows that the bench's drive from class tasks
depends on Verilator's scheduling.

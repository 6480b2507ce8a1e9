Design review
=============

The architecture of Spodumene-MRE was reviewed before design work by working
concrete cases through it: ordinary traffic (A), limits, errors and mode
changes (B), the area, timing and power budgets (C), and an unfocused reading
(D). A second reading of the plan (E) found four more faults. ECO 1 (release
1.1) was read against the requirements, the plan and the released RTL and
layout (F), which found four minor faults, and the mutant proofs raised one
more (F5). The ECO's design file and layout stage (F2, F3) left main when
release 2.0 took the 1.1 rule into the RTL, and releases 1.0 and 1.1 rebuild
from commit 9fc7df1. The 1.25 GHz grade of release 2.0 and its limits were
read against the requirements and the released project (G), without a run,
which gave three serious and two minor rows. The spare cells and the bench
changes of release 2.1 were read the same way against the sign-off tool's
notes on spares and frozen checks (H), which gave three serious and two minor
rows. The metal-only changes of releases 2.2 and 2.3 (I and J) gave seven
serious and nine minor rows. Those on the ECO stages stay with the stages'
notes (eco/README.rst, Review), since release 2.4 builds its layout from RTL
that holds the keep-TTL term. Rows I2, I5 and I6, on the bench and CI, stay
here. Release 2.4 changes how walks are ordered (plan, Walk order) and drops
every copy to its source port. The fault that it mends (K1) and the plan of
the mend were read against the requirements, the plan and the interface
specification, without the RTL or the bench (K2 to K5).

Every row below was shown with a failing case, and each names the bench run
(``+test=NAME``) or the flow run that covers it. From release 2.0 each row is
held to the sign-offs of both grades. The fixes are part of the specification
(doc/interface.rst) and of the plan (doc/plan.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 39 8 32 16

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - A packet of an invalid group ends its walk at once and its slot is
       freed, while its header is still on the beat bus. A later packet takes
       the slot, the late header write marks it written, and that packet's
       copies are edited from the wrong header.
     - Serious
     - A slot is freed only when its walk is done, no copy is outstanding and
       its header and descriptor are written. The written flag is cleared
       when the slot is freed.
     - ``slots``
   * - A2
     - Each node read reserves two copy FIFO entries. A node without a second
       copy writes one and returns none, so after fifteen one-copy groups the
       walker can never reserve again, the slots fill and ``ing_ready`` stays
       low.
     - Serious
     - Every reserved lane that does not write the FIFO is returned, an absent
       second copy included, and the slot count moves on the same events.
     - ``mixed``
   * - A3
     - The table macros have no write mask, so a control write of one VLAN
       entry overwrites the fifteen other entries of its 128-bit word, and
       their copies are pruned against the wrong instance. Group entries have
       the same fault.
     - Serious
     - The sequencer reads the word, merges the entry and writes it back in
       two walker access slots. Both VLAN copies get the merged word.
     - ``control``
   * - A4
     - From reset the ingress offers a packet every two cycles and header
       writes take priority, so the rate is 0.5 copies a cycle until the free
       list empties. A measurement from reset reads below 0.8.
     - Minor
     - The workload measures over whole five-cycle periods after the free
       list first empties, with no control writes. Copies are counted at the
       output from one latency (12 cycles) after that cycle, because copies
       that leave earlier were read while header writes still came every
       second cycle; counted from the empty cycle itself, one period carries
       two copies and the figure reads 0.799.
     - ``workload``
   * - B1
     - A fabric reset during a pending write cleared the held data while the
       core could still take it, and the request line returning to its reset
       value looked like a new request. A core reset left a request pending,
       so a write answered with ERROR was done when the core left reset.
     - Serious
     - A four-phase request and acknowledge whose reset values mean idle. The
       held data are not cleared by ``hresetn`` and are taken once. The
       ``hclk`` side drops a request when it sees the core in reset. The
       reset lengths cover a handshake round trip, and the specification
       states that a write answered with ERROR during a core reset may or may
       not have been done.
     - ``reset_core``, ``reset_fabric``, ``reset_both``
   * - B2
     - With a synchronizer on ``hresetn``, a transfer that the master starts
       in the first cycles after reset meets registers that are still in
       reset and is lost with an OKAY response.
     - Serious
     - ``hresetn`` is used on ``hclk`` without a synchronizer and is timed
       with the AHB-Lite input budget. Only the core-in-reset status
       crosses.
     - ``reset_fabric``
   * - B3
     - A core reset in mid-traffic restarted the credit count at 16 while the
       egress queue still held 16 copies. The queue then returned 16 more
       credits, and 32 copies were sent into 16 entries.
     - Serious
     - ``rst_n`` also resets the egress queue's credit state (an integration
       requirement), its minimum length covers the credit loop, and the bench
       checks that the count never exceeds ``EG_CREDITS``.
     - ``reset_core``
   * - B4
     - A port-state read that met a write to the same instance fed the FIFO
       write, the reservation return and the slot count directly. In that
       cycle they could capture different values of the changing bit, which
       overflows the FIFO or frees a slot early.
     - Serious
     - The port state is addressed straight from the VLAN map's output, and
       each lane's selected bit is captured in one flop before any use. The
       pipeline keeps twelve stages.
     - ``control``
   * - B5
     - The size limit of 100,000 cells is read by the sign-off as the planned
       size, so the size check allows 150,000.
     - Minor
     - None. The limit is twice the estimate on purpose, because synthesis
       settings alone move the count by half. The design is held to about
       50,000 cells by the count at the first synthesis and by
       ``COPY_FIFO_DEPTH``.
     - first synthesis cell count
   * - C1
     - The macro views charge 1.345 pJ on each clock edge (3.0 mW at
       1.125 GHz) and 0.13 mW of leakage, and sign-off adds 2 mW, so a macro
       clocked every cycle counts about 5.2 mW. The node and group columns
       then reach about 4 W/mm², or 3.5 to 6.8% of IR drop.
     - Serious
     - Each SRAM wrapper gates the macro clock with its access enable, the IR
       budget is made on Liberty power plus 2 mW per macro, and the supply is
       fed at bump landings no more than 50 um apart.
     - first IR run
   * - C2
     - The output bus (1,089 bits) crosses 93.6 um of the east header pair on
       M6, which has about 1,215 free tracks there, so the crossing is 90%
       full.
     - Minor
     - A gap of about 20 um between the two east header macros, and no M6
       straps over them.
     - global-route congestion map
   * - C3
     - Between the M7 tracks that the chip takes (192 nm apart), only
       minimum-width M7 fits, so M7 power straps would be 32 nm wide.
     - Minor
     - M7 carries no power straps, only via landings on its free tracks
       under the M8 straps. M5 carries the north-south current.
     - first IR run
   * - C4
     - The same reading of the cell limit as B5.
     - Minor
     - As B5.
     - first synthesis cell count
   * - D1
     - Beat 0 fills header macros 0 and 1 and beat 1 fills macros 2 and 3,
       but the macros have no write mask and nothing held beat 0, so each
       header took two write cycles. Four reads and two writes give 0.67
       copies a cycle.
     - Serious
     - Beat 0 is held in a 512-bit register at the header block, and all four
       macros are written in one cycle when beat 1 arrives.
     - ``workload``
   * - D2
     - B1 with a toggle handshake: a fabric reset after an odd number of
       requests returns the toggle to 0 and starts a request with an all-zero
       word, which can clear groups 0 to 3 during traffic.
     - Serious
     - As B1.
     - ``reset_fabric`` (odd and even numbers of writes before the reset)
   * - D3
     - A1 reached through a late beat 1 while credit stalls have emptied the
       free list.
     - Serious
     - As A1.
     - ``slots``
   * - D4
     - The same reading of the cell limit as B5.
     - Minor
     - As B5.
     - first synthesis cell count
   * - E1
     - Software unlinks a node and reuses it for another group while a
       stalled walk still holds a pointer to it. The walk reads the reused
       node and sends its packet to the other group's ports.
     - Serious
     - The DRAIN register, and the rule that software writes DRAIN after the
       unlink and waits for it to read 0 before it reuses the node.
     - ``drain``
   * - E2
     - With contexts served from a fixed start, a later packet of one flow
       could start its node reads ahead of an earlier one and leave a port
       first.
     - Serious
     - The walker serves the oldest ready packet first, and the
       specification requires that the packets of one group reach each port
       and VLAN in the order in which they were accepted.
     - ``ordering``
   * - E3
     - A core reset between the two beats of a header left the ingress
       pipeline expecting beat 0, so the block took the packet's beat 1 as a
       new packet.
     - Serious
     - A beat with ``ing_last`` high is discarded when beat 0 is expected,
       and counted in BEAT_DISCARD.
     - ``source_port``, which runs the framing steps first
   * - E4
     - The plan called ``hresetn`` synchronous "as AMBA defines it", but the
       AMBA protocol allows its assertion to be asynchronous, which this
       block cannot accept without a synchronizer.
     - Serious
     - The specification corrects the statement, and a registered
       ``hresetn`` (assertion and release on ``hclk``) is an integration
       requirement.
     - the integration notes, and the input budget on ``hresetn`` in the
       constraints (no simulation)
   * - F1
     - A routed group whose packets arrive on two interfaces, with the list
       {(P3, V10), (P5, V20)}: a packet that comes in on P5 in V20 gets a
       routed copy straight back to (P5, V20), which release 1.0 dropped. The
       block has no incoming VLAN to compare.
     - Minor
     - Every copy to the packet's source port is dropped, routed or bridged
       (K3), so no routed copy returns to the port that its packet came in
       on. The control-plane rule of releases 1.1 to 2.3, one group for each
       incoming interface, is withdrawn.
     - ``source_port``
   * - F2
     - The ECO's sign-off with the released design file would judge the 1.0
       RTL and bench, and gate simulation would run the 1.0 bench on the ECO
       netlist, which fails in the mixed run at the first routed copy to its
       source port.
     - Minor
     - make writes a design file for the patched copy (build/eco1), and the
       ECO's sign-off configuration names it.
     - ``mixed``, ``source_port``
   * - F3
     - The 1.0 ECO stage repairs slew and hold, legalizes and fills again, so
       running it on the ECO's database moves cells, and reusing the 1.0 GDS
       rule under another build folder rebuilds the 1.0 chain from synthesis.
     - Minor
     - A separate ECO script (flow/eco1.tcl) with its own make rule, whose
       inputs are the released final database and that script.
     - the frozen check, which kept ports, pins, pin order, outline, clock
       tree and placement of the ECO layout in runs 16 and 17; the script left
       main with the ECO, and the check now keeps release 1.1's ports, pins,
       pin order and outline in ``mre_fast``
   * - F4
     - The 1.0 bench's group builder never puts one port in both lanes of a
       node, so a node {(P, V1), (P, V2)} with source port P, in which both
       lanes change at once, is never drawn.
     - Minor
     - The ECO's bench draws such nodes in routed and bridged groups, and the
       directed run checks COPY_OUT, DROP_SRC and DROP_STATE for them.
     - ``source_port``
   * - F5
     - The mutant proofs start with ``rst_n`` and ``hresetn`` both asserted,
       which the specification did not require at power-up. From any other
       start the slave could hold a request to an unmapped region that the
       core then takes.
     - Minor
     - The specification (Resets) and the integration notes require both
       resets to be low before the first clock edge at power-up.
     - the mutant proofs, run by ``make signoff`` on both releases
   * - G1
     - A registered event input on the counters, the likeliest fix for their
       paths at 800 ps, makes a PKT_IN read taken in cycle 3 miss the packet.
       The drain run then finds the core's take cycle one cycle early and
       fails. One more latency stage moves the workload's window, which opens
       12 cycles after the free list first empties, and a copy is lost from
       the 1,600 that the pass mark needs.
     - Serious
     - Release 2.0 is cycle-exact with release 1.1 at every port and in every
       register read, and the specification states the measured cycles
       (Clocks and parameters). A fix that would move one of them needs a
       bench change first, so such a path is listed as pending and raised.
     - ``latency``, ``workload`` and ``drain``, with the other bench runs,
       at both grades
   * - G2
     - At 800 ps the free-running ``hclk`` (4.000 ns) is exactly five ``clk``
       periods, so each bench run keeps one phase between the clocks, where
       at 889 ps the phase drifts through the run. The bench is locked, and
       its ``hclk`` period is a constant.
     - Minor (raised as serious)
     - Release 2.0 listed the fixed phase as a limit of the bench. From
       release 2.1 each run draws an ``hclk`` period 3 to 8 ps off 4 ns, and
       fails when its phase leaves a gap over 2% of the ``clk`` period (H2).
     - ``control``, ``reset_fabric`` and ``reset_both``, at both grades
   * - G3
     - The draft limits scaled the port budgets with the period (360, 437 and
       320 ps), below the specification's 400, 485 and 355 ps, so sign-off
       would accept what the chip cannot give, because the floorplan and the
       wires across the pipe are unchanged. With the specification's figures
       the ``ing_last`` path into the first ingress clock gate starts at
       -27 ps, not +13 ps.
     - Serious
     - The 1.25 GHz limits keep 400, 485 and 355 ps and 1.6 ns, and the
       ingress clock-gate enables lead the closure list (plan, Closing at
       800 ps).
     - sign-off's port budgets and setup slack, at both grades
   * - G4
     - The project holds its clock trees to 5% skew and 40% insertion of the
       ``clk`` period, which is 40 and 320 ps at 800 ps. Release 1.1's tree
       measures 42.6 and 323.7 ps at SS, and the clock report's limits were
       fixed at 44 and 355 ps in the flow settings, so it would pass that
       tree at 800 ps.
     - Serious
     - The clock report reads the ``clk`` period from each grade's
       constraints and holds the trees to 5% and 40% of it. The 2.0 tree is
       rebuilt for 800 ps, and hold at FF is checked again.
     - the clock report at both grades, with sign-off's clock and hold
       checks
   * - G5
     - The bench's locked pending list holds the single row ``*``, which
       could be read as opening nothing or everything.
     - Minor
     - The row opened both grades on purpose in release 2.0, because both
       were judged on the same changing layout, and the release run allowed
       nothing open. Release 2.1 takes the bench out of the lock and empties
       the list. In a clone without the lock beside it the lock check is
       N/A, and this row is reported as not judged, with that reason.
     - the lock check, in CI and in the release run
   * - H1
     - A spare DFFHQNx1 created after global placement is a plain flop in
       the placed DEF, and the floorplan check requires every flop to be a
       scan flop, so the flow's checks fail at the first landing. A spare
       SDFHx1 fails the chain checks instead, as a scan flop on no chain.
     - Serious
     - The spare flop is SDFHx1 with clock, data, scan enable and scan input
       tied. The floorplan check and the scan-chain check know spares by the
       ``spare_`` prefix, require them unclocked and off every chain, and
       each has a bad case with a clocked and a chained spare.
     - the floorplan check on the placed layout and the scan shift on the
       placed and final netlists, with their bad cases in CI
   * - H2
     - A draft gave each 800 ps run a random ``hclk`` start phase. The bench
       already does that, and with ``hclk`` exactly five ``clk`` periods
       every offset inside a ``clk`` period gives the same cycles in a
       zero-delay simulation. Most runs also share the default seed.
     - Serious
     - Each run draws an ``hclk`` period 3 to 8 ps off 4 ns from its seed and
       test, so that the phase walks through a whole ``clk`` period within
       the run, prints the walk and fails on a gap over 2% of the period.
     - ``control``, ``reset_fabric`` and ``reset_both`` at both grades, and
       the mutants check at both grades
   * - H3
     - Mutant 27 (bit 4 of a tagged header's TTL byte stuck at 0 in the
       zero-TTL test) shows only on a routed, tagged IPv4 copy with a TTL of
       exactly 16. A TTL of 255 sets every bit and meets it, and a TTL of 16
       on an untagged header leaves it alive.
     - Serious
     - The edits sequence, which ``keep_ttl`` runs first, sends routed and
       bridged IPv4 packets with TTLs 0, 1, 2, 4 to 128 and 255 in both tag
       states, and checks each copy's TTL, checksum and TTL-edited bit.
     - ``keep_ttl`` and the mutants check of ``mre_fast`` and ``mre``
   * - H4
     - The routed bit is taken with the group read, which can issue several
       cycles after acceptance while the walker's contexts are busy, so a
       bench that splits old and new bit by acceptance order would fail on a
       packet accepted just before the write's OKAY.
     - Minor
     - The interface specification states a window (Routed bit written
       during traffic), and the bench checks exactly that window.
     - ``source_port`` at both grades
   * - H5
     - dont_touch stops only the resizer, and six legalizations follow the
       spares' creation, so the clusters would drift from their planned
       points and the reach would be judged on the wrong layout.
     - Minor
     - The spares and their ties are set FIXED after the first
       legalization, and the reach is measured on the final layout.
     - the spare report on the placed and final layouts
   * - I2
     - The ECO bench would read 2.1's edit vectors, because the bench reads
       ``tests/cases`` by a literal path, and 26 of the 44 routed IPv4
       vectors with a live TTL have bit 53 set. Vector 1 expects TTL 63 and
       bit 54 set under 2.1, so the bench would fail in both ECO
       configurations.
     - Serious
     - The generator writes the vectors of the keep-TTL rule into
       ``tests/cases/edit``, which the bench reads and the design file lists
       as bench data. ``tests/cases`` keeps 2.1's vectors only as the
       locked copies.
     - ``keep_ttl``, which sends the edit vectors first, at both grades
   * - I5
     - The TTL draws write random profiles, and about one seed in sixteen
       sets bit 53 in all four, so no routed copy is TTL-edited and mutant 27
       can escape.
     - Minor
     - The bench clears bit 53 in those profiles, and the scoreboard's TTL
       rule reads bit 53.
     - the mutants check of ``mre_fast`` and ``mre``
   * - I6
     - CI would judge no mutants or coverage on the RTL that ships.
     - Minor
     - CI runs the model tests, and the bench, coverage and mutants at
       800 ps.
     - the mutants check and the coverage check of ``mre_fast``
   * - K1
     - Group 5 heads a 31-node list, and a GROUP[5] write points it at node
       31 while packet A walks the old list. Packet B, accepted after the
       write, reads only node 31 and ends its walk first, so B's copy to
       port 9 in VLAN 77 leaves before A's. The same happens when a node
       write in the middle of a list unlinks its tail between two walks'
       reads of that node.
     - Serious
     - A group or node write marks every busy walk. While a marked walk is
       busy, only the oldest walk reads nodes, so the walks end one at a
       time in acceptance order. The write is still granted at once, so a
       control access never waits on traffic.
     - ``ordering``
   * - K2
     - A group entry is written by a read-modify-write in two access slots.
       Marks taken at the first slot would miss a walk whose group read falls
       between the two, which reads the old head and would then interleave
       with a younger walk on the new list.
     - Serious
     - Marks are taken in the cycle in which the word is written into its
       macro, the second slot, when such a walk is already busy.
     - ``ordering``
   * - K3
     - The specification still sent a routed copy to its source port on to
       the port state rule, kept the control-plane rule for routed lists and
       promised release 1.1's cycles. A bench written from it would fail the
       mended RTL in the case of groups 20 and 21.
     - Serious
     - The specification drops every copy to its source port, routed or
       bridged, after the congestion rule, and the routed bit governs only
       the edits. The release 1.1 promise and the routed-list rule are
       removed.
     - ``source_port`` at both grades
   * - K4
     - A mark left by a walk that a core reset drops would force the
       one-walk rule on later traffic, and an unknown mark after power-up
       would make the node-read choice unknown.
     - Minor
     - The core reset clears every mark, and a mark clears with its context.
     - ``reset_core``, ``reset_both``
   * - K5
     - After a write in traffic, every walk waits for the walks in flight at
       the write, two cycles a node, up to about 4,100 cycles behind a
       2,047-node list, and the specification gave no such wait.
     - Minor
     - The specification (Latency and throughput) states the one-walk spell
       and that lists must be free of loops at every write.
     - ``ordering``

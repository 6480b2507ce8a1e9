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
rows. The metal-only change of release 2.2 (ECO 2) was read against the
requirements, the plan, the locked limits and the released RTL, netlist, DEF
and slack report of 2.1 (I), which gave two serious and four minor rows.
Release 2.3 (ECO 3) makes the same change on six masks. It was read against
the requirements, the plan, the 2.1 and 2.2 DEFs, the ECO stage's scripts, the
run records and a frozen check of the 2.2 layout with the upper layers held
(J), which gave five serious and five minor rows. Because 2.3 carries 2.2's
change with 2.2's copy, the rows of I are now held to the 2.3 configurations.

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
     - ``routed_source``, which runs the framing steps first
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
     - The specification and the integration notes require a routed group's
       list to hold no port and VLAN on which its packets arrive, with one
       group for each incoming interface.
     - ``routed_source``
   * - F2
     - The ECO's sign-off with the released design file would judge the 1.0
       RTL and bench, and gate simulation would run the 1.0 bench on the ECO
       netlist, which fails in the mixed run at the first routed copy to its
       source port.
     - Minor
     - make writes a design file for the patched copy (build/eco1), and the
       ECO's sign-off configuration names it.
     - ``mixed``, ``routed_source``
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
     - ``routed_source``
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
     - The ``edits`` run sends routed and bridged IPv4 packets with TTLs 0,
       1, 2, 4 to 128 and 255 in both tag states, and checks each copy's TTL,
       checksum and TTL-edited bit.
     - ``edits`` and the mutants check of ``mre_fast`` and ``mre``
   * - H4
     - The routed bit is taken with the group read, which can issue several
       cycles after acceptance while the walker's contexts are busy, so a
       bench that splits old and new bit by acceptance order would fail on a
       packet accepted just before the write's OKAY.
     - Minor
     - The interface specification states a window (Routed bit written
       during traffic), and the bench checks exactly that window.
     - ``routed_source`` at both grades
   * - H5
     - dont_touch stops only the resizer, and six legalizations follow the
       spares' creation, so the clusters would drift from their planned
       points and the reach would be judged on the wrong layout.
     - Minor
     - The spares and their ties are set FIXED after the first
       legalization, and the reach is measured on the final layout.
     - the spare report on the placed and final layouts
   * - I1
     - ``cap_ttl_place[2]`` is not behind the planned inverter. The inverter
       after the AO221 drives ``cap_ttl_edit`` and the gates of
       ``cap_ttl_place[0]`` and ``[1]`` only, and ``cap_ttl_place[2]`` takes an
       inverter after an OR4 that builds the term again. A routed, tagged IPv4
       copy with a tag insert and bit 53 set would leave with its TTL-edited
       bit clear but its TTL and checksum changed, and equivalence would fail
       on ``cap_ttl_place[2]``.
     - Serious
     - A second spare NOR2, of the OR4 output and ``prof_rdata[53]``, takes
       that inverter's load. The two NOR2s come from clusters 35 and 38, so
       that every cluster keeps a NOR2. The ECO stage checks both cones and
       stops on any other.
     - the equiv check of ``mre_fast_eco3`` and ``mre_eco3``, and ``keep_ttl``
   * - I2
     - The ECO bench would read 2.1's edit vectors, because the bench reads
       ``tests/cases`` by a literal path, and 26 of the 44 routed IPv4
       vectors with a live TTL have bit 53 set. Vector 1 expects TTL 63 and
       bit 54 set under 2.1, so the bench would fail in both ECO
       configurations.
     - Serious
     - The copy's vectors are regenerated in the copy by the patched
       generator, the patched bench reads them by their path in the copy,
       and the copy's design file lists them as bench data.
     - ``keep_ttl``, which sends the copy's edit vectors first, in
       ``mre_fast_eco3`` and ``mre_eco3``
   * - I3
     - A spare BUFx4 as a repeater on the new branch would leave its cluster
       incomplete, and without cluster 44's the reach is 64.6 um.
     - Minor
     - No repeater is used. The branch adds about 26 fF to ``rd_out[53]``,
       and its slew stays near 21 ps.
     - the spare report on the ECO layout
   * - I4
     - The fallback with new cells would fail its own goal, because every
       free site holds fill, and a new cell in place of fill counts as a
       removed cell.
     - Minor
     - The replaced fillers would be listed under ``except`` and bound
       ``cells_removed``. The metal-only form met both grades in 2.2 and
       2.3, so the fallback was not taken and ``base_layers`` is kept.
     - the frozen check of ``mre_fast_eco3`` and ``mre_eco3``
   * - I5
     - The TTL draws write random profiles, and about one seed in sixteen
       sets bit 53 in all four, so no routed copy is TTL-edited and mutant 27
       can escape.
     - Minor
     - The bench patch clears bit 53 in those profiles and adds bit 53 to the
       scoreboard's TTL rule.
     - the mutants check of ``mre_fast_eco3`` and ``mre_eco3``
   * - I6
     - CI would judge no mutants or coverage on the RTL that ships.
     - Minor
     - CI runs the ECO copy's model tests, bench, coverage and mutants at
       800 ps. 2.1's coverage and mutants run in ``make signoff``.
     - the mutants check and the coverage check of ``mre_fast_eco3``
   * - J1
     - Keeping ``rd_out[53]``'s wiring by leaving it in place fails: run 26
       left it routed and the router took the net up whole (none of its 26
       old segments kept), and both the routing stage and the splice stop on
       a changed net that is still routed.
     - Serious
     - The routing session holds the net's 2.1 shapes as fixed wiring of
       the net itself, and routes the branch from a pin on the held M4 wire
       at the macro pin, found from the net's wiring, to the two B pins. The
       splice appends the branch to the 26 old segments and stops unless
       they come out exactly as in the 2.1 DEF.
     - the splice, and the frozen check and the lvs check of
       ``mre_fast_eco3`` and ``mre_eco3``
   * - J2
     - Holding the upper layers in the 2.2 limits would fail the released
       2.2 layout (V4 3, M5 3, V5 1, M6 1 changes) and rule out a fallback.
     - Serious
     - Release 2.3 has its own configurations, ``mre_fast_eco3`` and
       ``mre_eco3``, whose locked limits hold V4 to M9. The 2.2
       configurations stay as signed off in their release.
     - the frozen check of ``mre_fast_eco3`` and ``mre_eco3``
   * - J3
     - Keeping the old net alone would still change V4 and M5, because the
       2.2 router could use M5 to M7, and the ECO reads
       ``MAX_ROUTING_LAYER``, which the 2.1 route stage records as an input.
     - Serious
     - The ECO 3 stage routes with a layer range of its own, M2 to M4, and
       the splice stops on a new wire or via outside it. The 2.1 settings
       are unchanged, and the 2.1 DEF rebuilds byte for byte.
     - the frozen check of ``mre_fast_eco3`` and ``mre_eco3``, and the mask
       list
   * - J4
     - Keeping the old wiring of every changed net and adding branches would
       short nets, because the tie nets' and the inverters' old pin drops
       sit on pins that the change hands to other nets.
     - Serious
     - Only ``rd_out[53]``'s net keeps its wiring. The tie nets are
       rerouted without the moved pins, and the inverters' old outputs keep
       only their driver and no wiring.
     - the drc check and the lvs check of ``mre_fast_eco3`` and
       ``mre_eco3``
   * - J5
     - The timing budget compared the wrong paths: 2.2's new route was
       mostly M3, and the capture registers' worst slack comes from header
       macro 0, not through ``rd_out[53]``.
     - Serious
     - The timing table gives, for 2.1, 2.2 and 2.3 at both grades, each
       path from ``rd_out[53]`` through a NOR2 B pin with its own slack, each
       capture register's worst path, the branch's wiring by layer, its
       resistance and capacitance, and the slews.
     - the timing table, and the slack check of ``mre_fast_eco3`` and
       ``mre_eco3``
   * - J6
     - The clock root nets with the non-default rule lie far from every
       changed net, so a spacing check can fail only on its bad case.
     - Minor
     - The clock spacing check runs on every ECO layout, so that later
       changes are held to the rule, and has a bad case.
     - the clock spacing check
   * - J7
     - The LEF's M4 spacing is 24 nm, not 18 nm.
     - Minor
     - Corrected in the plan. The clock spacing check reads the rule's
       spacing from the DEF.
     - the clock spacing check
   * - J8
     - The other eight changed nets use only M2 and M3 in 2.1, not M1 to
       M4.
     - Minor
     - Corrected in the plan.
     - the mask list
   * - J9
     - "The same two spares" contradicted a fallback with another pair.
     - Minor
     - The spares are chosen by 2.2's rule, and another pair by that rule
       was one of the planned attempts. The rule picked the same pair.
     - the spare report, and the equiv check of ``mre_fast_eco3`` and
       ``mre_eco3``
   * - J10
     - M1 is not held, because every new VIA12 counts as an M1 change in the
       frozen check.
     - Minor
     - None needed: a VIA12's M1 part lies inside the NOR2 pins' M1 strips,
       and the mask list judges M1 from the merged GDS, where it must read
       unchanged.
     - the mask list

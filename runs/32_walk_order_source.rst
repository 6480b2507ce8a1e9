Walk order and the source-port rule on the RTL
==============================================

Release 2.3's RTL broke two rules of the interface specification. A later
packet of a group could leave a port and VLAN before an earlier one when a
group or node write changed the list in traffic (Copies), and a routed
group's copy to its packet's source port was sent (Copies, condition 3). This
run wrote the bench cases first, ran them on release 2.3's RTL with the
keep-TTL term folded in (commit 5241c76), and then on the mended RTL (commit
8e35d24). It was run at 800 ps through ``signoff run signoff/mre_fast.toml
--only design,bench`` and the ordering run also at 889 ps and at seeds 1 to 6
with the same Verilator build.

Cause
-----

The walker ordered the walks of a group only by its node-read arbitration,
which serves the oldest ready context first. That keeps order over an
unchanged list, because a younger walk reads each node after an older one. A
GROUP write that shortens a list let a walk that read the new head end its
node reads while an older walk still read the old list, and its copies then
entered the in-order copy FIFO first. A node write that unlinks the middle of
a list did the same between two walks' reads of that node. The prune unit's
source compare was ``~nd_routed & (port == nd_src)``, release 1.1's
exemption for routed groups.

Fix
---

A group or node write marks every busy context in the cycle in which the word
is written into its macro. While a marked context is busy only the oldest
busy context reads nodes, and a mark clears when its walk ends (plan, Walk
order). The source compare is ``port == nd_src`` for every group.

Bench cases
-----------

============================  =====================================================  ===========================
Case (run)                    Release 2.3's RTL                                      Mended RTL
============================  =====================================================  ===========================
GROUP[5] head write, 31-node  B's copy to port 9 in VLAN 77 leaves in cycle 48,      A 73, B 75
list (``ordering``)           A's in 73
Four more head writes, two    every one out of order                                 in order
with credits held
Five middle-of-list unlinks,  every one out of order                                 in order
2 or 3 walks, credits held
Six packets swept across a    not run                                                in order, 10 of 16 passes
GROUP write, 16 offsets                                                              split between the lists
Groups 20 (routed) and 21     routed copies to port 5 sent                           DROP_SRC +90, COPY_OUT +110,
(bridged) on one list                                                                none to port 5 from port 5
(``source_port``)
Edit vectors from their       routed vector 0 sent to its source port                dropped
egress port (``keep_ttl``)
============================  =====================================================  ===========================

On release 2.3's RTL the bench failed in four runs::

   fail run/test=ordering: BENCH FAIL [2330] ordering: group 5 out of order at port 9 VLAN 77: packet 0 (accepted in cycle 2257) leaves in cycle 2330, after packet 1 (accepted in cycle 2293) left in cycle 2305
   fail run/test=source_port: BENCH FAIL [2187] source_port: packet 47 (group 20, source port 5): copy 1 to port 5 fits no expected copy
   fail run/test=keep_ttl: BENCH FAIL [14721] keep_ttl: edits: vector 0 of a routed group from its egress port 34 gave 1 copies, expected none
   fail run/test=mixed,seed=1: BENCH FAIL [5828] mixed: packet 0 (group 1579, source port 62): copy 4 to port 62 fits no expected copy

On the mended RTL all 16 bench items passed at both grades, and the ordering
run at seeds 1 to 6 found no case out of order. The sweep across a GROUP
write was also run on a copy whose walker takes the marks at the entry's read
slot in place of its write slot. It failed there, at both grades and at seeds
1 to 10, and only in that case::

   BENCH FAIL [23900] ordering: group 3421 out of order at port 9 VLAN 77: packet 111 (accepted in cycle 23709) leaves in cycle 23900, after packet 114 (accepted in cycle 23715) left in cycle 23847

The two faults that sign-off plants, the routed exemption put back and the
one-walk rule taken out, fail ``source_port`` and ``ordering``.

What was not checked
--------------------

With credits held and every old-list node sending copies, release 2.3's RTL
kept order in three tries, so the held-credit cases use lists in which only
every second or third node sends. That a walk's group read fell between the
two slots of a GROUP read-modify-write was seen with a probe in a scratch
build, not by the bench. The ordering run at seeds other than 1 was run
outside sign-off. The issue's expectation that no copy leaves on port 5 holds
for the 30 packets from port 5; the ten bridged packets from another port
send their copies to port 5, as the rule requires.

Spodumene-MRE interface
=======================

Spodumene-MRE takes multicast packets from the ingress pipeline of one switch
pipe, walks each packet's replication list, drops the copies that must not
leave, and sends one edited header per surviving copy to the egress queue. This
document gives what is seen at the ports and registers, fully enough to verify
the block from. The plan (doc/plan.rst) gives the implementation.

Clocks and parameters
---------------------

======================  ==========  ==============================================
Name                    Value       Meaning
======================  ==========  ==============================================
``clk``                 800 ps      core clock of the 1.25 GHz or the 1.125 GHz
                        or 889 ps   grade, every port but the AHB-Lite slave
``hclk``                4 ns        fabric clock, asynchronous to ``clk``
``SLOTS``               64          header and descriptor slots
``EG_CREDITS``          16          egress credits after a core reset
``COPY_FIFO_DEPTH``     32          copy FIFO entries (8 to 32, set at synthesis)
======================  ==========  ==============================================

The block comes in two speed grades of one layout, with ``clk`` at 800 ps
(1.25 GHz) or at 889 ps (1.125 GHz). Every rule and figure in this
specification holds at both grades, which behave alike, cycle for cycle, at
every port and in every register read. These are the cycles that verification
measures:

* For a packet that meets no other traffic, the first copy of the head node
  that is not dropped leaves 12 cycles after the cycle in which its beat 0 is
  accepted, and each leading node whose copies are all dropped adds two cycles
  (Latency and throughput).
* With beat 0 accepted in cycle 0, a PKT_IN read that the core takes in cycle
  3 is the first to count the packet (Control registers).
* DRAIN waits for a walk whose group read is issued in the cycle in which the
  core takes the DRAIN write, and for no later walk (Control registers).

Ports
-----

=================  ====  =====  ======================================================
Port               Dir   Width  Description
=================  ====  =====  ======================================================
``clk``            in    1      core clock
``rst_n``          in    1      core reset, active low, asynchronous at the pin
``ing_valid``      in    1      ingress beat valid
``ing_ready``      out   1      ingress beat accepted when high with ``ing_valid``
``ing_last``       in    1      second beat of a header
``ing_data``       in    512    header beat; byte k of the beat is bits [8k+7:8k]
``ing_desc``       in    64     packet descriptor, read with the first beat only
``eg_valid``       out   1      one copy on ``eg_hdr`` and ``eg_desc`` this cycle
``eg_hdr``         out   1024   edited header; byte k is bits [8k+7:8k]
``eg_desc``        out   64     copy descriptor
``eg_credit``      in    1      one egress credit returned this cycle
``eqm_drop``       in    64     congestion drop vector from the egress queue manager
``hclk``           in    1      fabric clock
``hresetn``        in    1      fabric reset, active low, synchronous to ``hclk``
``hsel``           in    1      AHB-Lite slave select
``haddr``          in    32     AHB-Lite address
``htrans``         in    2      AHB-Lite transfer type
``hwrite``         in    1      AHB-Lite write
``hsize``          in    3      AHB-Lite size
``hburst``         in    3      AHB-Lite burst (not used)
``hprot``          in    4      AHB-Lite protection (not used)
``hwdata``         in    32     AHB-Lite write data
``hready``         in    1      AHB-Lite transfer done on the bus
``hreadyout``      out   1      this slave's transfer done
``hresp``          out   1      ERROR when high
``hrdata``         out   32     AHB-Lite read data
``scan_en``        in    1      scan shift enable; hold low in functional mode
``scan_in``        in    16     scan chain inputs
``scan_out``       out   16     scan chain outputs
=================  ====  =====  ======================================================

Every output is driven from a register. ``scan_out`` is low until the scan
chains are stitched in the layout.

Formats
-------

Ingress descriptor (``ing_desc``):

=========  =============  =========================================================
Bits       Field          Meaning
=========  =============  =========================================================
[11:0]     group          multicast group, 0 to 4,095
[17:12]    source port    port the packet came in on
[31:18]    length         packet length in bytes, at most 16,379
[63:32]    pointer        packet-buffer address of packet byte 128
=========  =============  =========================================================

Header: 128 bytes, byte k at bits [8k+7:8k] of the 1,024-bit header. Beat 0
carries bytes 0 to 63, beat 1 bytes 64 to 127. Bytes beyond the packet's length
are carried and edited like the rest.

Group entry (16 bits, four to a table word):

=========  =============  =========================================================
[10:0]     head           first node of the list
[11]       valid          the group has a list; an invalid group has no copies
[12]       routed         copies get the source MAC and TTL edits
[15:13]    reserved       read as written, not used
=========  =============  =========================================================

Node (64 bits):

=========  =============  =========================================================
[5:0]      port 0         copy 0 egress port
[17:6]     VLAN 0         copy 0 VLAN
[25:18]    profile 0      copy 0 edit profile
[26]       valid 1        copy 1 is present
[32:27]    port 1         copy 1 egress port
[44:33]    VLAN 1         copy 1 VLAN
[52:45]    profile 1      copy 1 edit profile
[63:53]    next           next node; 0 ends the list
=========  =============  =========================================================

Copy 0 of a node is always present. Node 0 can head a list but is never
linked, because a next pointer of 0 ends the list.

VLAN map entry (8 bits, sixteen to a table word): spanning-tree instance in
[5:0]; [7:6] are stored and not used.

Port state (64 bits per instance): bit p is 1 when port p forwards in that
instance.

Profile (64 bits):

=========  =============  =========================================================
[47:0]     source MAC     MAC[47:40] goes to header byte 6, MAC[7:0] to byte 11
[49:48]    tag operation  0 keep, 1 insert, 2 replace, 3 strip
[52:50]    priority       PCP of an inserted or replaced tag
[53]       keep TTL       releases 2.2 and 2.3: no TTL edit (see Editing);
                          release 2.1: stored, not used
[63:54]    reserved       stored, not used
=========  =============  =========================================================

Copy descriptor (``eg_desc``):

=========  ================  ======================================================
[31:0]     pointer           descriptor pointer, less 4 when a tag was inserted
[45:32]    length            edited length in bytes (modulo 2^14)
[51:46]    port              egress port
[53:52]    operation         tag operation performed (0 keep, 1 insert, 2 replace,
                             3 strip)
[54]       TTL edited        TTL was decremented and the checksum updated
[55]       MAC edited        the source MAC was replaced
[63:56]    header bytes      valid bytes of ``eg_hdr``
=========  ================  ======================================================

The pointer and the header bytes tell egress where the payload resumes. When a
tag is inserted, header bytes 124 to 127 of the original header no longer fit
in ``eg_hdr``, so the pointer is moved back by 4 to cover them.

Ingress
-------

A transfer happens at a rising edge of ``clk`` with ``ing_valid`` and
``ing_ready`` both high. A packet is two beats: beat 0 with ``ing_last`` low,
which also carries the descriptor, then beat 1 with ``ing_last`` high. Any
number of cycles may separate them, and the block may accept a packet's beat 0
before the previous packet's copies are sent.

* When beat 0 is expected, a beat with ``ing_last`` high is accepted and
  discarded. It takes no slot, starts no walk and adds one to BEAT_DISCARD.
  This recovers framing after a core reset that fell between two beats.
* When beat 1 is expected, the next accepted beat is beat 1, whatever
  ``ing_last`` says.
* ``ing_ready`` is high whenever beat 1 is expected. When beat 0 is expected
  it is high while a slot is free.
* ``ing_ready`` is low while the core is in reset and for the first cycles
  after it (see Resets).

Copies
------

Each packet's copies are made in list order: head node first, copy 0 of a
node before copy 1. Each copy is dropped or sent:

==========  ============================================================  ============
Order       Condition                                                     Counter
==========  ============================================================  ============
1           copy 1 of a node with valid 1 clear: not a copy               none
2           ``eqm_drop`` bit of the copy's port is 1                      DROP_CONG
3           the copy's port equals the packet's source port               DROP_SRC
4           port state bit of the port, in the instance that the VLAN     DROP_STATE
            map gives for the copy's VLAN, is 0
5           otherwise the copy is sent                                    COPY_OUT
==========  ============================================================  ============

A copy that meets several conditions counts under the first. Condition 3
holds for routed and bridged groups alike, so no copy leaves on its packet's
source port. The routed bit governs only the edits (Editing).

``eqm_drop`` is registered at its port and is read for a copy once, when its
node is read, so a copy is judged against the vector as driven in some cycle between its packet's
acceptance and its departure. Change it only between packets, or accept either
outcome for copies in flight.

Dropped copies cost no editor cycle. The copies of one packet leave in list
order. Copies of different packets may interleave, but the packets of one
group reach each port and VLAN in the order in which they were accepted.
Where a list names one port and VLAN more than once, this order holds for the
copies of each list entry.

Editing
-------

The editor makes the copy's header H' from the stored header H, the
descriptor, the copy's port, VLAN and profile, and the group's routed bit.

A header is tagged when bytes 12 and 13 are 0x81 and 0x00. The tag operation
performed depends on the profile's operation and on H:

============  ===================  ===================================
Profile       H untagged           H tagged
============  ===================  ===================================
keep          keep                 keep
insert        insert               insert (new outer tag)
replace       insert               replace
strip         keep                 strip
============  ===================  ===================================

* insert: bytes 0 to 11 stay; bytes 12 to 15 become 0x81, 0x00,
  {priority, 0, VLAN[11:8]}, VLAN[7:0]; H byte 12+k moves to byte 16+k for k
  from 0 to 111. H bytes 124 to 127 are not in H'.
* replace: byte 14 becomes {priority, H[14] bit 4, VLAN[11:8]} and byte 15
  becomes VLAN[7:0]; all else stays.
* strip: bytes 0 to 11 stay; H byte 16+k moves to byte 12+k for k from 0 to
  111; bytes 124 to 127 become 0.
* keep: H' equals H.

For a routed group, bytes 6 to 11 of H' are then replaced by the profile's
source MAC.

A header is IPv4 when, in H, the EtherType at byte 12 (untagged) or byte 16
(tagged) is 0x0800 and the next byte's upper nibble is 4. The IP header starts
in H at o = 14 (untagged) or 18 (tagged), and in H' at o + 4 after an insert,
o - 4 after a strip, and o otherwise. For a routed group and an IPv4 header
whose TTL (IP byte 8) is not 0, the TTL is decremented and the header checksum
HC (IP bytes 10 and 11, most significant first) becomes HC' by the incremental
update of RFC 1624, "Computation of the Internet Checksum via Incremental
Update", section 3 (equation 3), with m and m' the 16-bit words {TTL, protocol}
before and after. In 16-bit ones' complement arithmetic this is
HC' = ~(~HC + 0xFEFF), both end-around carries folded. A TTL of 0 is left as
it is, and the copy is still sent.

Release 2.2 gives profile bit 53 (keep TTL) its meaning, and release 2.3 keeps
it unchanged. A routed IPv4 copy
whose profile has bit 53 set is sent with its TTL and header checksum at their
values in H, and bit 54 (TTL edited) of its copy descriptor is 0. The tag
operation, the source MAC and the other fields of the copy descriptor are
edited as when the bit is clear. Bridged copies, headers that are not IPv4 and
a TTL of 0 get no TTL edit whatever bit 53 holds. Release 2.1 ignores bit 53
and edits the TTL as if it were clear. In every release the bit is stored and
read back as written, like the reserved bits [63:54].

The copy descriptor's length is L + 4 after an insert, L - 4 after a strip and
L otherwise, with L the descriptor's length. Its header bytes are the edited
length, capped at 124 after a strip and at 128 otherwise.

Egress and credits
------------------

A copy is sent in a cycle with ``eg_valid`` high, and ``eg_hdr`` and
``eg_desc`` hold it in that cycle only. At most one copy leaves each cycle. The
credit count is EG_CREDITS after a core reset, falls by one for each copy sent
and rises by one in each cycle with ``eg_credit`` high. A copy is sent only
while the count is above zero. The egress queue must never return more credits
than it has taken copies, so the count never exceeds EG_CREDITS. ``eg_credit``
is ignored while the core is in reset, and a core reset must also reset the
egress queue's credit state (see the integration notes).

Latency and throughput
----------------------

=============================  =========================================
Figure                         Value
=============================  =========================================
Latency                        For a packet that meets no other traffic,
                               the first copy of the head node that is
                               not dropped leaves 12 cycles after the
                               cycle in which its beat 0 is accepted
                               (bound: 16). Each leading node whose
                               copies are all dropped adds two cycles
Throughput, four-copy groups   four copies per five cycles, once the
                               slots are in use, with credits returned
                               promptly and no control accesses. It is
                               counted at ``eg_valid`` over whole
                               five-cycle periods that start 12 cycles
                               (one latency) after the first cycle in
                               which beat 0 waits for a free slot
=============================  =========================================

Other list sizes, and lists with dropped copies, have no throughput figure.

After a group or node write, the walks in flight at the write, and those that
start after it, read their nodes one walk at a time in acceptance order, one
node every two cycles, until every walk that was in flight at the write has
ended. A packet accepted then waits for the older walks' lists, so keep every
list free of loops at every write.

Control registers
-----------------

The AHB-Lite slave decodes haddr[19:0] and answers a transfer (``hsel``,
``htrans`` NONSEQ or SEQ, ``hready`` high) with OKAY or a two-cycle ERROR.
Only aligned word transfers are served; another size or a misaligned address
gets ERROR, as does an unmapped address. Writes to read-only registers are
ignored with OKAY, or get ERROR on the core side in and after a core reset, as
below. IDLE and BUSY transfers get a zero-wait OKAY.

Registers served on the ``hclk`` side answer with no wait state. The rest are
served by the core through a request and acknowledge crossing, with wait
states until the core answers; while the core is in reset, and until STATUS[0]
reads 0 after it, they get ERROR. A write to a core-side resource is answered
after the word is in its table.

===========  ============  ======  ====  =================================================
Address      Name          Access  Side  Contents
===========  ============  ======  ====  =================================================
0x00000      ID            RO      hclk  0x4D524501
0x00004      STATUS        RO      hclk  [0] core domain in reset
0x00100      DRAIN         RW      core  write: start a drain; read: [0] drain busy
0x00104      CREDITS       RO      core  [4:0] credit count
0x00110      PKT_IN        RO      core  packets accepted
0x00114      COPY_OUT      RO      core  copies sent
0x00118      DROP_CONG     RO      core  copies dropped by ``eqm_drop``
0x0011C      DROP_SRC      RO      core  copies dropped for their source port
0x00120      DROP_STATE    RO      core  copies dropped by port state
0x00124      BEAT_DISCARD  RO      core  beats discarded while beat 0 was expected
0x10000+4g   GROUP[g]      RW      core  group entry g (0 to 4,095) in [15:0]
0x20000+8n   NODE_LO[n]    RW      both  node n (0 to 2,047), bits [31:0]
0x20004+8n   NODE_HI[n]    RW      core  node n, bits [63:32]
0x30000+4v   VLAN[v]       RW      core  VLAN map entry v (0 to 4,095) in [7:0]
0x40000+8i   PSTATE_LO[i]  RW      both  instance i (0 to 63), ports 31 to 0
0x40004+8i   PSTATE_HI[i]  RW      both  instance i, ports 63 to 32
0x50000+8p   PROF_LO[p]    RW      both  profile p (0 to 255), bits [31:0]
0x50004+8p   PROF_HI[p]    RW      core  profile p, bits [63:32]
===========  ============  ======  ====  =================================================

The 32-bit counters are cleared by a core reset and wrap. Bits outside a
register's fields read as 0.

Writing a 64-bit node or profile takes two writes: the low word, which the
``hclk`` side only holds, then the high word, which writes the whole entry in
one table write. Write the low word first. The ``hclk`` side holds one low word
for nodes and one for profiles, and a high-word write uses the last low word
written to its table, whatever its index. Reads return the addressed half of
the stored entry. A write to one group or VLAN entry leaves the other entries
of its table word as they were. Port state words are written on ``hclk``
straight into both port-state tables, one half at a time; their reads go
through the core. Unused high bits of GROUP and VLAN writes are stored as
written.

To reuse a node that was taken out of a list, write DRAIN after the unlink has
completed and poll it until it reads 0. The core takes the DRAIN write in one
``clk`` cycle, and DRAIN is busy until every walk that was active in that cycle
has ended. A walk is active from the cycle in which its group read is issued
until it has read its last node or found its group invalid, so a walk whose
group read is issued in the same cycle as the DRAIN write is taken is waited
for. Walks whose group read comes later are not waited for, and they read the
new list.

The core takes a read and a write of a core-side register in the same way.
Two such transfers whose address phases end at the same point relative to
``clk``, each with no earlier request still in the crossing, are taken after
the same number of ``clk`` cycles, unless that point lies within the setup and
hold window of the synchronizer's first flop, where either of two counts can
occur. The cycle in which a DRAIN write is taken can therefore be placed
against ingress with a read of PKT_IN. With cycle 0 the cycle in which a
packet's beat 0 is accepted:

=====  ===============================================================
Cycle  Event
=====  ===============================================================
1      The packet's group read is issued, when no other walk is ready
       for a read and no control access to a table is waiting
3      First cycle in which a PKT_IN read taken by the core counts the
       packet
=====  ===============================================================

With a copy on ``eg_valid`` in cycle 0, a COPY_OUT read taken by the core in
cycle 2 is the first to count it. A CREDITS read taken in cycle T counts the
copies on ``eg_valid`` up to cycle T+2 and the credits on ``eg_credit`` up to
cycle T-2.

Where requests meet
-------------------

=====================================  ===============================================
Requests                               Outcome
=====================================  ===============================================
Header write against editor reads      The header write of a slot takes its cycle,
                                       and no copy of the slot is read before it.
                                       A slot is rewritten only after it is freed.
Control table write against lookups    A walk sees the word before or after the
                                       write, never a mix, and one walk's later reads
                                       see it after an earlier one has.
Group or VLAN entry write              The other entries of the word keep their values,
                                       also against writes by lookups (there are none).
Port-state write against a lookup      Each port's bit is the old or the new state.
                                       A packet accepted after the write's OKAY
                                       sees the new state.
Profile write against editing          A copy is edited with the whole old or the
                                       whole new profile. A profile access is served
                                       whether or not the editor holds a credit.
Credit return and copy in one cycle    Both count; the count is unchanged.
DRAIN write against new walks          A walk whose group read is issued in the cycle
                                       in which the DRAIN write is taken is waited
                                       for. Later walks are not.
Two AHB requests                       Served in order, one at a time.
=====================================  ===============================================

Routed bit written during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed bit of a packet is taken once, with its group read, and every copy
of the packet carries it to the MAC and TTL edits. The group read can be issued many cycles after beat 0 is
accepted while earlier walks hold the walker, so a write of a group's routed
bit meets that group's packets in a window. The OKAY of the write is the
``hclk`` rising edge at which its data phase ends with ``hreadyout`` high and
``hresp`` low.

* A packet whose beat 0 is accepted at a ``clk`` edge after the OKAY takes the
  new bit.
* A packet accepted at or before the OKAY takes the old bit or the new one.
* Every copy of one packet follows the same bit. Under the routed bit every
  copy is edited as a routed group's (see Editing), and under the bridged bit
  no copy gets the routed edits. The bit changes no drop or count.
* The outcome is monotone in acceptance order: once a packet of the group
  has taken the new bit, every packet of the group accepted after it takes
  the new bit too.

A later write of the bit opens the same window again.

Resets
------

Each domain can be reset alone. Table contents (group, node, VLAN map, port
state, profile) are memory and are never cleared by a reset.

========================  ===================================================================
Reset                     Effect
========================  ===================================================================
``rst_n`` low             All slots free, walks and copies in flight dropped, credit count
                          back to EG_CREDITS, counters and DRAIN cleared, beat 0 expected.
                          ``ing_ready`` and ``eg_valid`` are low and ``eg_credit`` is
                          ignored. A control access to the core gets ERROR, also after the
                          reset until STATUS[0] reads 0; a write so answered may or may not
                          have been done, and if done it is whole.
``hresetn`` low           The AHB-Lite slave returns to idle (``hreadyout`` high, OKAY).
                          Traffic goes on. A control request in flight is either done whole
                          or not at all; the held low word of a node or profile is lost.
========================  ===================================================================

``rst_n`` is synchronized to ``clk`` inside the block. It must stay low for at
least 32 ``clk`` cycles and at least 6 ``hclk`` cycles. ``ing_ready`` rises no
later than 8 ``clk`` cycles after ``rst_n`` rises.

At power-up, ``rst_n`` and ``hresetn`` must both be low before the first edge
of either clock, and each must stay low for its own minimum time from then on.
They may rise in either order. After power-up each can be asserted alone.

``hresetn`` must be synchronous to ``hclk`` in both its assertion and its
release: the integration registers it on ``hclk`` before it reaches this slave
and its master. It must stay low for at least 8 ``hclk`` cycles. A transfer may
start in the first cycle after ``hresetn`` rises.

Unit interfaces
===============

The top level (rtl/mre.sv) connects the units by the signals below. All are
on ``clk`` except the port-state write port. A signal named ``*_valid`` is a
one-cycle event. "Registered" means driven straight from a flip-flop. Edge
numbers are those of the pipeline table in the plan, counted from the edge
that registers beat 0 at the ingress port (edge 1).

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``wq_valid``, ``wq_slot``, ``wq_group``, ``wq_src``
     - out
     - Head of the walk queue, registered. The queue holds one entry for each slot, so it never fills.
   * - ``wq_pop``
     - in
     - The walker issues the head's group read in this cycle.
   * - ``alloc_valid/slot``
     - out
     - Beat 0 was registered at the port in this cycle and took the slot (edge 1).
   * - ``free_valid/slot``
     - in
     - The slot tracker frees a slot; it joins the free list.
   * - ``bb_valid``, ``bb_last``, ``bb_slot``, ``bb_data``, ``bb_desc``
     - out
     - One accepted beat on the beat bus, registered. ``bb_last`` is 1 for beat 1. ``bb_desc`` is valid with beat 0. Discarded beats are not sent.
   * - ``ev_pkt_in``
     - out
     - Pulse for each packet accepted (beat 0).
   * - ``ev_beat_discard``
     - out
     - Pulse for each beat discarded.

Walker
------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``res_ok``
     - in
     - At least two copy FIFO entries are neither used nor reserved.
   * - ``res_take``
     - out
     - A node read is issued in this cycle; it reserves two entries.
   * - ``node_issue_valid/slot``
     - out
     - Same cycle as ``res_take``: the slot's count rises by two.
   * - ``walk_done_valid/slot``
     - out
     - The slot's walk has ended (invalid group captured, or the node with next pointer 0 captured). Never before the slot's last ``node_issue_valid``.
   * - ``nd_valid``, ``nd_node``, ``nd_slot``, ``nd_src``, ``nd_routed``
     - out
     - Captured node, registered at the edge after the node read (edge 5), with its packet's slot, source port and routed bit.
   * - ``nd_ctl_*``
     - out
     - A VLAN or port-state control access granted in an issue slot, presented in the cycle in which a node read of that slot would be on ``nd_*``.
   * - ``cq_valid``, ``cq_write``, ``cq_table``, ``cq_addr``, ``cq_wdata``
     - in
     - Control table request, held until granted. Addresses: group word (g >> 2), node index, VLAN word (v >> 4), port state instance. Data: 64 bits in [63:0]; a VLAN word is 128.
   * - ``cq_grant``
     - out
     - The request takes this cycle's issue slot. Control requests come first, then the oldest context ready for a node read, then a group read for the walk queue head.
   * - ``walk_rsp_valid/data``
     - out
     - Group or node access done, with read data, in the capture cycle.
   * - ``drain_start``
     - in
     - The core took a DRAIN write.
   * - ``drain_busy``
     - out
     - Registered. High while a walk active at ``drain_start`` (including one started in that cycle) has not ended.

Prune
-----

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Dir
     - Meaning
   * - ``fifo_wr0/1_valid``, ``fifo_wr0/1_entry``
     - out
     - Copies of lane 0 and lane 1 to be written into the copy FIFO at the end of this cycle (edge 9). Lane 0 goes first.
   * - ``res_return``
     - out
     - Reserved entries of this node that are not written (0 to 2), in the same cycle.
   * - ``dec_valid/slot/count``
     - out
     - Same event for the slot tracker: the slot's count falls by ``dec_count``.
   * - ``prune_rsp_valid/data``
     - out
     - VLAN or port-state control access done, with read data.
   * - ``ps_we``, ``ps_addr``, ``ps_wmask``, ``ps_wdata``
     - in
     - On ``hclk``: write both port-state tables at this edge, bits with a mask bit of 1 only.
   * - ``ev_drop_*``
     - out
     - Copies dropped this cycle for each reason (0 to 2).

Copy FIFO, slot tracker and editor
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Driver
     - Meaning
   * - ``head_valid/entry``
     - FIFO
     - The oldest entry, registered.
   * - ``head_pop``
     - editor
     - The editor takes the head in this cycle.
   * - ``hdr_wr_valid/slot``
     - editor
     - The four header macros are written at the end of this cycle.
   * - ``copy_rd_valid/slot``
     - editor
     - The editor reads a copy of the slot in this cycle (with ``head_pop``): the slot's count falls by one.
   * - ``slot_written``
     - tracker
     - Registered: the slot's header and descriptor are written.
   * - ``free_valid/slot``
     - tracker
     - The slot is free: allocated, walk done, count 0 and written.
   * - ``pq_*``, ``pq_grant``, ``prof_rsp_valid/data``
     - editor
     - Profile request from control, taken in an editor cycle in place of a copy; response with read data.
   * - ``credit_count``
     - editor
     - Registered credit count.
   * - ``ev_copy_out``
     - editor
     - Pulse for each copy sent.

A copy FIFO entry is {routed, profile, VLAN, port, slot}, ``ENTRY_W`` bits,
with the slot in the low bits.

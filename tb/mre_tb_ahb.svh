// AHB-Lite master, register access and table shadow

  // One transfer; drives on the falling edge and samples on the rising edge of hclk
  static task ahb_transfer(input bit write, input logic [31:0] addr, input logic [31:0] wdata,
                           input logic [2:0] size, output logic [31:0] rdata, output int result,
                           output int waits);
    bit error_first /* verilator public */;
    rdata = '0;
    result = AHB_OKAY;
    waits = 0;
    ahb_transfers++;
    if (ahb_now)
      ahb_now = 1'b0;
    else
      @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hburst = 3'b000;
    hprot = 4'b0011;

    // Address phase
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        result = AHB_ABORT;
        break;
      end
      if (hready)
        break;
    end
    ahb_in_data = result != AHB_ABORT;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = rand32();
    hwdata = write ? wdata : rand32();
    if (result == AHB_ABORT) begin
      return;
    end

    // Data phase
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        result = AHB_ABORT;
        ahb_in_data = 1'b0;
        break;
      end
      if (hreadyout) begin
        ahb_in_data = 1'b0;
        if (hresp && !error_first)
          fail($sformatf("AHB ERROR at 0x%05h without its first cycle", addr));
        if (!hresp && error_first)
          fail($sformatf("AHB ERROR at 0x%05h ends with OKAY in its second cycle", addr));
        result = hresp ? AHB_ERROR : AHB_OKAY;
        rdata = hrdata;
        ahb_done_time = $realtime;
        break;
      end
      if (error_first)
        fail($sformatf("AHB ERROR at 0x%05h lasts more than two cycles", addr));
      error_first = hresp;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("AHB transfer at 0x%05h gets no response", addr));
        result = AHB_ABORT;
        ahb_in_data = 1'b0;
        break;
      end
    end
    @(negedge hclk);
    hwdata = rand32();
  endtask

  // Back-to-back transfers from seq_*: the address phase of each overlaps the data phase of the one before
  static task ahb_sequence(input int count);
    int in_address /* verilator public */;
    int in_data /* verilator public */;
    int waits /* verilator public */;
    bit error_first /* verilator public */;
    ahb_transfers += count;
    in_address = 0;
    in_data = -1;
    waits = 0;
    error_first = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = seq_addr[0];
    htrans = 2'b10;
    hwrite = seq_write[0];
    hsize = 3'b010;
    forever begin
      @(posedge hclk);
      if (!hready) begin
        if (in_data >= 0) begin
          if (error_first)
            fail($sformatf("AHB ERROR at 0x%05h lasts more than two cycles", seq_addr[in_data]));
          error_first = hresp;
          waits++;
          if (waits > 2000) begin
            fail("back-to-back transfers get no response");
            break;
          end
        end
        continue;
      end

      // Both phases end at this edge
      if (in_data >= 0) begin
        if (hresp && !error_first)
          fail($sformatf("AHB ERROR at 0x%05h without its first cycle", seq_addr[in_data]));
        if (!hresp && error_first)
          fail($sformatf("AHB ERROR at 0x%05h ends with OKAY in its second cycle", seq_addr[in_data]));
        seq_result[in_data] = hresp ? AHB_ERROR : AHB_OKAY;
        seq_rdata[in_data] = hrdata;
      end
      error_first = 1'b0;
      waits = 0;
      in_data = (in_address < count) ? in_address : -1;
      in_address++;
      if (in_data < 0)
        break;
      @(negedge hclk);
      if (in_address < count) begin
        haddr = seq_addr[in_address];
        hwrite = seq_write[in_address];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = rand32();
      end
      hwdata = seq_write[in_data] ? seq_wdata[in_data] : rand32();
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = rand32();
  endtask

  static task ahb_write(input logic [31:0] addr, input logic [31:0] data, output int result);
    logic [31:0] unused /* verilator public */;
    int waits /* verilator public */;
    ahb_transfer(1'b1, addr, data, 3'b010, unused, result, waits);
  endtask

  static task ahb_read(input logic [31:0] addr, output logic [31:0] data, output int result);
    int waits /* verilator public */;
    ahb_transfer(1'b0, addr, 32'h0, 3'b010, data, result, waits);
  endtask

  // Write and read that must be answered OKAY
  static task reg_write(input logic [31:0] addr, input logic [31:0] data);
    int result /* verilator public */;
    ahb_write(addr, data, result);
    if (result != AHB_OKAY)
      fail($sformatf("write of 0x%05h answered %s", addr, choose(result == AHB_ERROR, "ERROR", "by a reset")));
  endtask

  static task reg_read(input logic [31:0] addr, output logic [31:0] data);
    int result /* verilator public */;
    ahb_read(addr, data, result);
    if (result != AHB_OKAY)
      fail($sformatf("read of 0x%05h answered %s", addr, choose(result == AHB_ERROR, "ERROR", "by a reset")));
  endtask

  static task reg_expect(input logic [31:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                         input string what);
    logic [31:0] data /* verilator public */;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data & mask, expected & mask));
  endtask

  // IDLE or BUSY transfer: zero-wait OKAY
  static task ahb_idle_check(input logic [1:0] trans);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = A_GROUP;
    htrans = trans;
    hwrite = 1'b1;
    hsize = 3'b010;
    @(posedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    @(posedge hclk);
    if (!hreadyout || hresp)
      fail($sformatf("%s transfer not answered with a zero-wait OKAY", choose(trans == 2'b00, "IDLE", "BUSY")));
  endtask

  // Table writes that keep the shadow

  static task write_group(input int g, input logic [15:0] entry, input bit strict);
    int e /* verilator public */;
    e = E_GROUP + g;
    sh_begin(e, {48'd0, entry}, strict);
    reg_write(A_GROUP + 4 * g, {16'h0000, entry});
    group_okay_cycle = cycle_at(ahb_done_time);
    sh_end_at(e, group_okay_cycle);
  endtask

  static task write_node(input int n, input logic [63:0] node, input bit strict);
    int e /* verilator public */;
    e = E_NODE + n;
    reg_write(A_NODE + 8 * n, node[31:0]);
    sh_begin(e, node, strict);
    reg_write(A_NODE + 8 * n + 4, node[63:32]);
    sh_end(e);
  endtask

  // High word of a node whose low word was written earlier and is held on the hclk side
  static task write_node_high(input int n, input logic [63:0] node);
    int e /* verilator public */;
    e = E_NODE + n;
    sh_begin(e, node, 1'b0);
    reg_write(A_NODE + 8 * n + 4, node[63:32]);
    sh_end(e);
  endtask

  static task write_vlan(input int v, input logic [7:0] entry);
    int e /* verilator public */;
    e = E_VLAN + v;
    sh_begin(e, {56'd0, entry}, 1'b0);
    reg_write(A_VLAN + 4 * v, {24'h000000, entry});
    sh_end(e);
  endtask

  static task write_pstate(input int i, input logic [63:0] state);
    int e /* verilator public */;
    e = E_PSTATE + i;
    sh_begin(e, state, 1'b0);
    reg_write(A_PSTATE + 8 * i, state[31:0]);
    reg_write(A_PSTATE + 8 * i + 4, state[63:32]);
    sh_end(e);
  endtask

  static task write_prof(input int p, input logic [63:0] prof);
    int e /* verilator public */;
    e = E_PROF + p;
    reg_write(A_PROF + 8 * p, prof[31:0]);
    sh_begin(e, prof, 1'b0);
    reg_write(A_PROF + 8 * p + 4, prof[63:32]);
    sh_end(e);
  endtask

  // Read-back against the newest version

  static task check_entry(input int e);
    logic [31:0] low /* verilator public */;
    logic [31:0] high /* verilator public */;
    logic [63:0] expected /* verilator public */;
    logic [63:0] seen /* verilator public */;
    logic [63:0] mask /* verilator public */;
    expected = sh_latest(e);
    if (e < E_NODE) begin
      reg_read(A_GROUP + 4 * (e - E_GROUP), low);
      seen = {48'd0, low[15:0]};
      mask = 64'hFFFF;
    end else if (e < E_VLAN) begin
      reg_read(A_NODE + 8 * (e - E_NODE), low);
      reg_read(A_NODE + 8 * (e - E_NODE) + 4, high);
      seen = {high, low};
      mask = '1;
    end else if (e < E_PSTATE) begin
      reg_read(A_VLAN + 4 * (e - E_VLAN), low);
      seen = {56'd0, low[7:0]};
      mask = 64'hFF;
    end else if (e < E_PROF) begin
      reg_read(A_PSTATE + 8 * (e - E_PSTATE), low);
      reg_read(A_PSTATE + 8 * (e - E_PSTATE) + 4, high);
      seen = {high, low};
      mask = '1;
    end else begin
      reg_read(A_PROF + 8 * (e - E_PROF), low);
      reg_read(A_PROF + 8 * (e - E_PROF) + 4, high);
      seen = {high, low};
      mask = '1;
    end
    if ((seen & mask) != (expected & mask))
      fail($sformatf("%s reads %h, expected %h", entry_name(e), seen & mask, expected & mask));
  endtask

  static task check_all_entries(input string what);
    int checked /* verilator public */;
    checked = 0;
    for (int e = 0; e < E_TOTAL; e++) begin
      if (sh_count[e] != 0) begin
        check_entry(e);
        checked++;
      end
    end
    note($sformatf("%s: %0d table entries read back", what, checked));
  endtask

  // Counters and credits at a quiet point
  static task check_counters(input string what);
    reg_expect(A_PKT_IN, '1, exp_pkt_in, "PKT_IN");
    reg_expect(A_COPY_OUT, '1, exp_copy_out, "COPY_OUT");
    reg_expect(A_DROP_CONG, '1, exp_drop[DROP_CONG], "DROP_CONG");
    reg_expect(A_DROP_SRC, '1, exp_drop[DROP_SRC], "DROP_SRC");
    reg_expect(A_DROP_STATE, '1, exp_drop[DROP_STATE], "DROP_STATE");
    reg_expect(A_BEAT_DISCARD, '1, exp_discard, "BEAT_DISCARD");
    reg_expect(A_CREDITS, 32'h1F, EG_CREDITS - outstanding, "CREDITS");
    note($sformatf("%s: counters PKT_IN %0d COPY_OUT %0d DROP_CONG %0d DROP_SRC %0d DROP_STATE %0d BEAT_DISCARD %0d, CREDITS %0d",
                   what, exp_pkt_in, exp_copy_out, exp_drop[DROP_CONG], exp_drop[DROP_SRC], exp_drop[DROP_STATE],
                   exp_discard, EG_CREDITS - outstanding));
  endtask

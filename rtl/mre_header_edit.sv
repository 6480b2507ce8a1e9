// Header edit
module mre_header_edit
  import mre_pkg::*;
(
  input  logic [1023:0]       hdr,
  input  logic [47:0]         mac,
  input  logic [2:0]          pcp,
  input  logic [VLAN_W-1:0]   vlan,
  input  logic                routed,
  input  logic                hdr_tagged,
  input  logic                op_insert,
  input  logic                op_replace,
  input  logic                op_strip,
  input  logic                op_same,
  input  logic [2:0]          ttl_place,
  output logic [1023:0]       edit_hdr
);

  // Tag operations on the whole header
  logic [31:0]   new_tag;
  logic [1023:0] inserted;
  logic [1023:0] replaced;
  logic [1023:0] stripped;
  logic [1023:0] moved;

  assign new_tag  = {vlan[7:0], pcp, 1'b0, vlan[11:8], 8'h00, 8'h81};
  assign inserted = {hdr[991:96], new_tag, hdr[95:0]};
  assign replaced = {hdr[1023:128], vlan[7:0], pcp, hdr[116], vlan[11:8], hdr[111:0]};
  assign stripped = {32'h0, hdr[1023:128], hdr[95:0]};

  // The three layouts are exclusive, so an AND-OR select keeps the wide path two gates deep
  logic [1023:0] same_layout;

  assign same_layout = op_replace ? replaced : hdr;
  assign moved       = ({1024{op_insert}} & inserted) | ({1024{op_strip}} & stripped) | ({1024{op_same}} & same_layout);

  // Update the checksum for a TTL decrement: HC' = ~(~HC + 0xFEFF) in ones' complement. A sum that
  // carries out is at most 0xFEFE, so one fold of the carry is enough.
  function automatic logic [15:0] decremented_checksum(input logic [15:0] checksum);
    logic [16:0] sum;
    sum = {1'b0, ~checksum} + 17'h0FEFF;
    return ~(sum[15:0] + {15'd0, sum[16]});
  endfunction

  // TTL and checksum for an IPv4 header at byte 14 and at byte 18, both formed before the select
  logic [7:0]  new_ttl;
  logic [15:0] new_checksum;

  assign new_ttl      = hdr_tagged ? hdr[215:208] - 8'd1 : hdr[183:176] - 8'd1;
  assign new_checksum = hdr_tagged ? decremented_checksum({hdr[231:224], hdr[239:232]}) : decremented_checksum({hdr[199:192], hdr[207:200]});

  // Source MAC, then TTL and checksum where the IPv4 header starts in the edited header (byte 14, 18 or 22)
  always_comb begin
    edit_hdr = moved;
    if (routed) begin
      edit_hdr[95:48] = {mac[7:0], mac[15:8], mac[23:16], mac[31:24], mac[39:32], mac[47:40]};
    end
    if (ttl_place[0]) begin
      edit_hdr[183:176] = new_ttl;
      edit_hdr[207:192] = {new_checksum[7:0], new_checksum[15:8]};
    end
    if (ttl_place[1]) begin
      edit_hdr[215:208] = new_ttl;
      edit_hdr[239:224] = {new_checksum[7:0], new_checksum[15:8]};
    end
    if (ttl_place[2]) begin
      edit_hdr[247:240] = new_ttl;
      edit_hdr[271:256] = {new_checksum[7:0], new_checksum[15:8]};
    end
  end

endmodule

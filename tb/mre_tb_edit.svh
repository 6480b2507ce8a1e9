// Reference header and copy descriptor edit

  static function logic [7:0] hdr_byte(input logic [1023:0] h, input int k);
    return h[8*k +: 8];
  endfunction

  // Return {copy descriptor, edited header} for one copy
  static function logic [1087:0] edit_copy(input logic [1023:0] h, input logic [63:0] desc,
                                           input logic [5:0] port, input logic [11:0] vlan,
                                           input logic [63:0] prof, input logic routed);
    logic [1023:0] e;
    logic [1:0]    op;
    logic          has_tag;
    logic          ipv4;
    int            ether;
    int            ip;
    logic [7:0]    ttl;
    logic [15:0]   csum;
    logic [16:0]   sum;
    logic          ttl_done;
    logic [13:0]   length;
    logic [31:0]   pointer;
    logic [7:0]    header_bytes;
    logic [63:0]   out_desc;

    has_tag = hdr_byte(h, 12) == 8'h81 && hdr_byte(h, 13) == 8'h00;

    // Choose the operation performed
    case (prof[49:48])
      OP_KEEP:    op = OP_KEEP;
      OP_INSERT:  op = OP_INSERT;
      OP_REPLACE: op = has_tag ? OP_REPLACE : OP_INSERT;
      default:    op = has_tag ? OP_STRIP : OP_KEEP;
    endcase

    // Apply the tag operation
    e = h;
    case (op)
      OP_INSERT: begin
        for (int k = 0; k < 112; k++)
          e[8*(16+k) +: 8] = h[8*(12+k) +: 8];
        e[8*12 +: 8] = 8'h81;
        e[8*13 +: 8] = 8'h00;
        e[8*14 +: 8] = {prof[52:50], 1'b0, vlan[11:8]};
        e[8*15 +: 8] = vlan[7:0];
      end
      OP_REPLACE: begin
        e[8*14 +: 8] = {prof[52:50], h[8*14+4], vlan[11:8]};
        e[8*15 +: 8] = vlan[7:0];
      end
      OP_STRIP: begin
        for (int k = 0; k < 112; k++)
          e[8*(12+k) +: 8] = h[8*(16+k) +: 8];
        for (int k = 124; k < 128; k++)
          e[8*k +: 8] = 8'h00;
      end
      default: ;
    endcase

    // Replace the source MAC for routed groups
    if (routed) begin
      for (int j = 0; j < 6; j++)
        e[8*(6+j) +: 8] = prof[8*(5-j) +: 8];
    end

    // Decrement TTL of IPv4 headers of routed groups, unless the profile keeps the TTL
    ether = has_tag ? 16 : 12;
    ipv4 = hdr_byte(h, ether) == 8'h08 && hdr_byte(h, ether+1) == 8'h00 && hdr_byte(h, ether+2) >> 4 == 4'd4;
    ip = ether + 2;
    if (op == OP_INSERT)
      ip = ip + 4;
    else if (op == OP_STRIP)
      ip = ip - 4;
    ttl_done = 1'b0;
    ttl = e[8*(ip+8) +: 8];
    if (routed && ipv4 && ttl != 8'd0 && !prof[53]) begin
      ttl_done = 1'b1;
      e[8*(ip+8) +: 8] = ttl - 8'd1;
      csum = {e[8*(ip+10) +: 8], e[8*(ip+11) +: 8]};
      sum = {1'b0, ~csum} + 17'h0FEFF;
      sum = {1'b0, sum[15:0]} + {16'd0, sum[16]};
      sum = {1'b0, sum[15:0]} + {16'd0, sum[16]};
      csum = ~sum[15:0];
      e[8*(ip+10) +: 8] = csum[15:8];
      e[8*(ip+11) +: 8] = csum[7:0];
    end

    // Build the copy descriptor
    length = desc[31:18];
    pointer = desc[63:32];
    if (op == OP_INSERT) begin
      length = length + 14'd4;
      pointer = pointer - 32'd4;
    end else if (op == OP_STRIP) begin
      length = length - 14'd4;
    end
    if (op == OP_STRIP)
      header_bytes = (length > 14'd124) ? 8'd124 : length[7:0];
    else
      header_bytes = (length > 14'd128) ? 8'd128 : length[7:0];
    out_desc = {header_bytes, routed, ttl_done, op, port, length, pointer};
    return {out_desc, e};
  endfunction

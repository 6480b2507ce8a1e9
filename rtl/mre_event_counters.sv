// Event counters
module mre_event_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        ev_pkt_in,
  input  logic        ev_beat_discard,
  input  logic        ev_copy_out,
  input  logic [1:0]  ev_drop_cong,
  input  logic [1:0]  ev_drop_src,
  input  logic [1:0]  ev_drop_state,
  output logic [31:0] pkt_in,
  output logic [31:0] copy_out,
  output logic [31:0] drop_cong,
  output logic [31:0] drop_src,
  output logic [31:0] drop_state,
  output logic [31:0] beat_discard
);

  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_in       <= '0;
      copy_out     <= '0;
      drop_cong    <= '0;
      drop_src     <= '0;
      drop_state   <= '0;
      beat_discard <= '0;
    end else begin
      pkt_in       <= pkt_in + {31'd0, ev_pkt_in};
      copy_out     <= copy_out + {31'd0, ev_copy_out};
      drop_cong    <= drop_cong + {30'd0, ev_drop_cong};
      drop_src     <= drop_src + {30'd0, ev_drop_src};
      drop_state   <= drop_state + {30'd0, ev_drop_state};
      beat_discard <= beat_discard + {31'd0, ev_beat_discard};
    end
  end

endmodule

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

  // Register each event beside its counter, because the events come from units across the die
  logic       pkt_in_event;
  logic       beat_discard_event;
  logic       copy_out_event;
  logic [1:0] drop_cong_events;
  logic [1:0] drop_src_events;
  logic [1:0] drop_state_events;

  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_in_event       <= 1'b0;
      beat_discard_event <= 1'b0;
      copy_out_event     <= 1'b0;
      drop_cong_events   <= '0;
      drop_src_events    <= '0;
      drop_state_events  <= '0;
    end else begin
      pkt_in_event       <= ev_pkt_in;
      beat_discard_event <= ev_beat_discard;
      copy_out_event     <= ev_copy_out;
      drop_cong_events   <= ev_drop_cong;
      drop_src_events    <= ev_drop_src;
      drop_state_events  <= ev_drop_state;
    end
  end

  // Count
  always_ff @(posedge clk) begin
    if (reset) begin
      pkt_in       <= '0;
      copy_out     <= '0;
      drop_cong    <= '0;
      drop_src     <= '0;
      drop_state   <= '0;
      beat_discard <= '0;
    end else begin
      pkt_in       <= pkt_in + {31'd0, pkt_in_event};
      copy_out     <= copy_out + {31'd0, copy_out_event};
      drop_cong    <= drop_cong + {30'd0, drop_cong_events};
      drop_src     <= drop_src + {30'd0, drop_src_events};
      drop_state   <= drop_state + {30'd0, drop_state_events};
      beat_discard <= beat_discard + {31'd0, beat_discard_event};
    end
  end

endmodule

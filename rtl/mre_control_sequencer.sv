// Core side of the control crossing
module mre_control_sequencer
  import mre_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // Request from the fabric side
  input  logic                req_sync,
  input  logic                req_write,
  input  logic [2:0]          req_region,
  input  logic [11:0]         req_index,
  input  logic [63:0]         req_wdata,
  output logic                ack,
  output logic [31:0]         rsp_data,

  // Table access through the walker
  output logic                cq_valid,
  output logic                cq_write,
  output logic [1:0]          cq_table,
  output logic [11:0]         cq_addr,
  output logic [127:0]        cq_wdata,
  input  logic                cq_grant,
  input  logic                walk_rsp_valid,
  input  logic [63:0]         walk_rsp_data,
  input  logic                prune_rsp_valid,
  input  logic [127:0]        prune_rsp_data,
  output logic                drain_start,
  input  logic                drain_busy,

  // Profile access through the editor
  output logic                pq_valid,
  output logic                pq_write,
  output logic [7:0]          pq_addr,
  output logic [63:0]         pq_wdata,
  input  logic                pq_grant,
  input  logic                prof_rsp_valid,
  input  logic [63:0]         prof_rsp_data,

  // Registers
  input  logic [CREDIT_W-1:0] credit_count,
  input  logic [31:0]         pkt_in,
  input  logic [31:0]         copy_out,
  input  logic [31:0]         drop_cong,
  input  logic [31:0]         drop_src,
  input  logic [31:0]         drop_state,
  input  logic [31:0]         beat_discard
);

  localparam logic [2:0] REGION_REGS   = 3'd0;
  localparam logic [2:0] REGION_GROUP  = 3'd1;
  localparam logic [2:0] REGION_NODE   = 3'd2;
  localparam logic [2:0] REGION_VLAN   = 3'd3;
  localparam logic [2:0] REGION_PSTATE = 3'd4;
  localparam logic [2:0] REGION_PROF   = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    READ_WAIT,
    WRITE,
    WRITE_WAIT,
    REGISTER,
    ACKNOWLEDGE
  } state_t;

  state_t       state;
  logic         take;
  logic         cmd_write;
  logic         cmd_prof;
  logic         cmd_side;
  logic [1:0]   cmd_table;
  logic [10:0]  cmd_addr;
  logic [3:0]   cmd_lane;
  logic [15:0]  cmd_entry;
  logic [127:0] table_word;

  // Take each request once: IDLE is reached again only after the request has fallen
  assign take = state == IDLE && req_sync;

  // Table and row of the request
  logic [1:0]  req_table;
  logic [10:0] req_addr;

  always_comb begin
    case (req_region)
      REGION_GROUP: begin
        req_table = TABLE_GROUP;
        req_addr  = {1'd0, req_index[11:2]};
      end
      REGION_NODE: begin
        req_table = TABLE_NODE;
        req_addr  = req_index[11:1];
      end
      REGION_VLAN: begin
        req_table = TABLE_VLAN;
        req_addr  = {3'd0, req_index[11:4]};
      end
      REGION_PSTATE: begin
        req_table = TABLE_PSTATE;
        req_addr  = {5'd0, req_index[6:1]};
      end
      REGION_PROF: begin
        req_table = TABLE_GROUP;
        req_addr  = {3'd0, req_index[8:1]};
      end
      default: begin
        req_table = TABLE_GROUP;
        req_addr  = '0;
      end
    endcase
  end

  // Response of the access in flight
  logic         rsp_valid;
  logic [127:0] rsp_word;

  always_comb begin
    if (cmd_prof) begin
      rsp_valid = prof_rsp_valid;
      rsp_word  = {64'd0, prof_rsp_data};
    end else if (cmd_side) begin
      rsp_valid = prune_rsp_valid;
      rsp_word  = prune_rsp_data;
    end else begin
      rsp_valid = walk_rsp_valid;
      rsp_word  = {64'd0, walk_rsp_data};
    end
  end

  // Merge one group or VLAN entry into the word just read. Constant lane selects, because a
  // variable part-select of the narrow entry is read out of range by some simulators
  logic [127:0] merged;

  always_comb begin
    merged = rsp_word;
    for (int lane = 0; lane < 16; lane++) begin
      if (cmd_table == TABLE_VLAN && cmd_lane == 4'(lane)) begin
        merged[8*lane +: 8] = cmd_entry[7:0];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (cmd_table != TABLE_VLAN && cmd_lane[1:0] == 2'(lane)) begin
        merged[16*lane +: 16] = cmd_entry;
      end
    end
  end

  // Read value of a table access
  logic [31:0] read_value;

  always_comb begin
    if (cmd_prof || cmd_table == TABLE_NODE || cmd_table == TABLE_PSTATE) begin
      read_value = cmd_lane[0] ? rsp_word[63:32] : rsp_word[31:0];
    end else if (cmd_table == TABLE_VLAN) begin
      read_value = {24'd0, rsp_word[8*cmd_lane +: 8]};
    end else begin
      read_value = {16'd0, rsp_word[16*cmd_lane[1:0] +: 16]};
    end
  end

  // Registers served by the core
  logic [31:0] register_value;

  always_comb begin
    case (cmd_lane)
      4'd0:    register_value = {31'd0, drain_busy};
      4'd1:    register_value = {{(32-CREDIT_W){1'b0}}, credit_count};
      4'd4:    register_value = pkt_in;
      4'd5:    register_value = copy_out;
      4'd6:    register_value = drop_cong;
      4'd7:    register_value = drop_src;
      4'd8:    register_value = drop_state;
      4'd9:    register_value = beat_discard;
      default: register_value = '0;
    endcase
  end

  // Sequence
  logic grant;

  assign grant = cmd_prof ? pq_grant : cq_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      ack   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            if (req_region == REGION_REGS) begin
              state <= REGISTER;
            end else if (req_write && (req_region == REGION_NODE || req_region == REGION_PROF)) begin
              state <= WRITE;
            end else begin
              state <= READ;
            end
          end
        end

        READ: begin
          if (grant) begin
            state <= READ_WAIT;
          end
        end

        // A group or VLAN write goes on to write the merged word
        READ_WAIT: begin
          if (rsp_valid && cmd_write) begin
            state <= WRITE;
          end else if (rsp_valid) begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end
        end

        WRITE: begin
          if (grant) begin
            state <= WRITE_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (rsp_valid) begin
            state <= ACKNOWLEDGE;
            ack   <= 1'b1;
          end
        end

        REGISTER: begin
          state <= ACKNOWLEDGE;
          ack   <= 1'b1;
        end

        // Hold the acknowledge until the request falls
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields, taken once from the held request data
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write <= req_write;
      cmd_prof  <= req_region == REGION_PROF;
      cmd_side  <= req_region == REGION_VLAN || req_region == REGION_PSTATE;
      cmd_table <= req_table;
      cmd_addr  <= req_addr;
      cmd_lane  <= req_index[3:0];
      cmd_entry <= req_wdata[47:32];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      table_word[63:0] <= req_wdata;
    end else if (state == READ_WAIT && rsp_valid && cmd_write) begin
      table_word <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ_WAIT && rsp_valid && !cmd_write) begin
      rsp_data <= read_value;
    end else if (state == REGISTER) begin
      rsp_data <= register_value;
    end
  end

  // Requests to the walker and the editor
  assign cq_valid    = (state == READ || state == WRITE) && !cmd_prof;
  assign pq_valid    = (state == READ || state == WRITE) && cmd_prof;
  assign cq_write    = state == WRITE;
  assign pq_write    = state == WRITE;
  assign cq_table    = cmd_table;
  assign cq_addr     = {1'b0, cmd_addr};
  assign cq_wdata    = table_word;
  assign pq_addr     = cmd_addr[7:0];
  assign pq_wdata    = table_word[63:0];
  assign drain_start = state == REGISTER && cmd_write && cmd_lane == 4'd0;

endmodule

// AHB-Lite slave and fabric side of the control crossing
module mre_ahb_slave
  import mre_pkg::*;
(
  input  logic              hclk,
  input  logic              hresetn,

  // AHB-Lite
  input  logic              hsel,
  input  logic [31:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [2:0]        hburst,
  input  logic [3:0]        hprot,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

  // Port-state write port
  output logic              ps_we,
  output logic [INST_W-1:0] ps_addr,
  output logic [63:0]       ps_wmask,
  output logic [63:0]       ps_wdata,

  // Request to the core, held while req is high
  output logic              req,
  output logic              req_write,
  output logic [2:0]        req_region,
  output logic [11:0]       req_index,
  output logic [63:0]       req_wdata,

  // Synchronized acknowledge and core reset status, and the core's answer
  input  logic              ack_sync,
  input  logic              core_reset_sync,
  input  logic [31:0]       rsp_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D52_4501;

  localparam logic [2:0] REGION_REGS   = 3'd0;
  localparam logic [2:0] REGION_NODE   = 3'd2;
  localparam logic [2:0] REGION_PSTATE = 3'd4;
  localparam logic [2:0] REGION_PROF   = 3'd5;

  // Burst, protection, SEQ against NONSEQ and the address bits above the map are not used
  logic unused_inputs;

  assign unused_inputs = ^{hburst, hprot, htrans[0], haddr[31:20]};

  // Address phase decode
  logic        transfer;
  logic        word_ok;
  logic [3:0]  region;
  logic [11:0] index;
  logic        mapped;
  logic        high_word;
  logic        reg_id;
  logic        reg_status;
  logic        reg_core;
  logic        hclk_read;
  logic        stage_node;
  logic        stage_prof;
  logic        pstate_write;
  logic        core_access;

  assign transfer  = hsel & hready & htrans[1];
  assign word_ok   = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign region    = haddr[19:16];
  assign index     = haddr[13:2];
  assign high_word = haddr[2];

  assign reg_id     = haddr[15:2] == 14'h0000;
  assign reg_status = haddr[15:2] == 14'h0001;
  assign reg_core   = haddr[15:2] == 14'h0040 || haddr[15:2] == 14'h0041 || (haddr[15:2] >= 14'h0044 && haddr[15:2] <= 14'h0049);

  always_comb begin
    case (region)
      4'd0:    mapped = reg_id | reg_status | reg_core;
      4'd1:    mapped = haddr[15:14] == 2'b00;
      4'd2:    mapped = haddr[15:14] == 2'b00;
      4'd3:    mapped = haddr[15:14] == 2'b00;
      4'd4:    mapped = haddr[15:9] == 7'd0;
      4'd5:    mapped = haddr[15:11] == 5'd0;
      default: mapped = 1'b0;
    endcase
  end

  // Accesses served on the hclk side: ID, STATUS, low-word staging and port-state writes
  assign hclk_read    = region[2:0] == REGION_REGS && (reg_id || reg_status);
  assign stage_node   = hwrite && region[2:0] == REGION_NODE && !high_word;
  assign stage_prof   = hwrite && region[2:0] == REGION_PROF && !high_word;
  assign pstate_write = hwrite && region[2:0] == REGION_PSTATE;
  assign core_access  = !(region[2:0] == REGION_REGS && (reg_id || reg_status)) && !stage_node && !stage_prof && !pstate_write;

  // Transfer state
  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR
  } state_t;

  state_t            state;
  logic              data_node;
  logic              data_prof;
  logic              data_pstate;
  logic              data_high;
  logic [INST_W-1:0] data_inst;
  logic [31:0]       node_low;
  logic [31:0]       prof_low;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state       <= IDLE;
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      hrdata      <= '0;
      req         <= 1'b0;
      data_node   <= 1'b0;
      data_prof   <= 1'b0;
      data_pstate <= 1'b0;
      node_low    <= '0;
      prof_low    <= '0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;

          // Finish the data phase of a write served here
          if (hready) begin
            data_node   <= 1'b0;
            data_prof   <= 1'b0;
            data_pstate <= 1'b0;
            if (data_node) begin
              node_low <= hwdata;
            end
            if (data_prof) begin
              prof_low <= hwdata;
            end
          end

          // Take the next address phase
          if (transfer) begin
            if (!word_ok || !mapped) begin
              state     <= ERROR;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (core_access) begin
              state     <= LAUNCH;
              hreadyout <= 1'b0;
            end else if (hwrite) begin
              data_node   <= stage_node;
              data_prof   <= stage_prof;
              data_pstate <= pstate_write;
            end else if (hclk_read) begin
              hrdata <= reg_id ? ID_VALUE : {31'd0, core_reset_sync};
            end
          end
        end

        // Start the request once the previous acknowledge has fallen
        LAUNCH: begin
          if (core_reset_sync) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (!ack_sync) begin
            state <= WAIT;
            req   <= 1'b1;
          end
        end

        // Drop the request when the core answers, or when it is seen in reset
        WAIT: begin
          if (ack_sync) begin
            state     <= IDLE;
            req       <= 1'b0;
            hreadyout <= 1'b1;
            if (!req_write) begin
              hrdata <= rsp_data;
            end
          end else if (core_reset_sync) begin
            state <= ERROR;
            req   <= 1'b0;
            hresp <= 1'b1;
          end
        end

        // Second cycle of an ERROR response
        ERROR: begin
          state     <= IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Request data, held from the address phase and never cleared by hresetn, so that a request
  // that the core takes while hresetn is low is still whole
  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer && core_access) begin
      req_write  <= hwrite;
      req_region <= region[2:0];
      req_index  <= index;
    end
    if (state == LAUNCH && !ack_sync) begin
      req_wdata <= {hwdata, req_region == REGION_NODE ? node_low : prof_low};
    end
  end

  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer && pstate_write) begin
      data_high <= high_word;
      data_inst <= haddr[8:3];
    end
  end

  // Port-state write in the data phase, one half at a time
  assign ps_we    = data_pstate & hready;
  assign ps_addr  = data_inst;
  assign ps_wmask = data_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign ps_wdata = {hwdata, hwdata};

endmodule

// Bench state

  // Tag operations
  localparam logic [1:0] OP_KEEP    = 2'd0;
  localparam logic [1:0] OP_INSERT  = 2'd1;
  localparam logic [1:0] OP_REPLACE = 2'd2;
  localparam logic [1:0] OP_STRIP   = 2'd3;

  // Drop reasons, as counted
  localparam int DROP_CONG  = 0;
  localparam int DROP_SRC   = 1;
  localparam int DROP_STATE = 2;
  localparam int SENT       = 3;

  // Register map
  localparam logic [31:0] A_ID           = 32'h00000;
  localparam logic [31:0] A_STATUS       = 32'h00004;
  localparam logic [31:0] A_DRAIN        = 32'h00100;
  localparam logic [31:0] A_CREDITS      = 32'h00104;
  localparam logic [31:0] A_PKT_IN       = 32'h00110;
  localparam logic [31:0] A_COPY_OUT     = 32'h00114;
  localparam logic [31:0] A_DROP_CONG    = 32'h00118;
  localparam logic [31:0] A_DROP_SRC     = 32'h0011C;
  localparam logic [31:0] A_DROP_STATE   = 32'h00120;
  localparam logic [31:0] A_BEAT_DISCARD = 32'h00124;
  localparam logic [31:0] A_GROUP        = 32'h10000;
  localparam logic [31:0] A_NODE         = 32'h20000;
  localparam logic [31:0] A_VLAN         = 32'h30000;
  localparam logic [31:0] A_PSTATE       = 32'h40000;
  localparam logic [31:0] A_PROF         = 32'h50000;
  localparam logic [31:0] ID_VALUE       = 32'h4D524501;

  // Packets, identified by their pointer
  localparam int MAXP       = 4096;
  localparam int PS_NEW     = 0;
  localparam int PS_PENDING = 1;
  localparam int PS_DONE    = 2;
  localparam int PS_CUT     = 3;

  logic [1023:0] p_hdr        [MAXP];
  logic [63:0]   p_desc       [MAXP];
  longint        p_accept     [MAXP];
  int            p_seq        [MAXP];
  int            p_pool       [MAXP];
  int            p_state      [MAXP];
  int            p_gap_before [MAXP];
  int            p_gap_mid    [MAXP];
  bit            p_b1_last    [MAXP];
  int            p_copies     [MAXP];
  longint        first_copy_cycle [MAXP];
  int            pkt_count;
  int            ptr_to_id [bit [31:0]];

  // Every list a pending packet may still follow, one per choice of table versions
  localparam int POOL    = 512;
  localparam int MAXC    = 8;
  localparam int MAXI    = 64;
  localparam int MAXPROF = 4;

  typedef struct packed {
    logic [5:0]               port;
    logic [11:0]              vlan;
    logic                     routed;
    logic [2:0]               nprof;
    logic [MAXPROF-1:0][63:0] prof;
    logic                     may_send;
    logic                     may_drop;
    logic [1:0]               reason;
  } item_t;

  item_t         c_item    [POOL][MAXC][MAXI];
  int            c_len     [POOL][MAXC];
  int            c_pos     [POOL][MAXC];
  bit            c_alive   [POOL][MAXC];
  bit [MAXI-1:0] c_hit     [POOL][MAXC];
  int            c_n       [POOL];
  logic [1023:0] h_hdr     [POOL][MAXI];
  logic [63:0]   h_desc    [POOL][MAXI];
  int            h_n       [POOL];
  int            pool_id   [POOL];
  bit            pool_used [POOL];
  int            pending [$];
  bit            rebuild_due = 1'b0;

  // Expected counters since the last core reset
  int            exp_pkt_in;
  int            exp_copy_out;
  int            exp_drop [3];
  int            exp_discard;
  int            accept_seq;

  // Last packet of a group at each port, VLAN and list entry: {entry, group, port, VLAN}
  int            order_seq   [bit [39:0]];
  int            order_id    [bit [39:0]];
  longint        order_cycle [bit [39:0]];
  bit            order_failed [4096];
  int            order_misses;

  // Table shadow: every entry keeps its recent versions and when each write ended
  localparam int E_GROUP  = 0;
  localparam int E_NODE   = 4096;
  localparam int E_VLAN   = 6144;
  localparam int E_PSTATE = 10240;
  localparam int E_PROF   = 10304;
  localparam int E_TOTAL  = 10560;
  localparam int HIST     = 6;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  logic [63:0]   sh_val    [E_TOTAL][HIST];
  longint        sh_done   [E_TOTAL][HIST];
  bit            sh_strict [E_TOTAL][HIST];
  int            sh_count  [E_TOTAL];

  // Table contents chosen by the set-up
  int            node_free [$];
  int            inst_ids [$];
  int            vlan_ids [$];
  int            prof_ids [$];
  bit            vlan_used  [4096];
  bit            inst_used  [64];
  bit            prof_used  [256];
  bit            group_used [4096];
  logic [63:0]   grp_ports  [4096];
  logic [63:0]   eqm_now;
  int            base_groups [$];
  int            base_inst;
  int            scratch_group;
  int            target_group_r;
  int            target_node_r;
  int            target_inst_r;
  int            b2_group;
  int            same_port_share;

  // Routed bit writes in the source-port run
  localparam int FLIPS = 8;

  // Profile writes in the keep-TTL run
  localparam int KEEP_WRITES = 8;

  // Ingress driver
  localparam int D_IDLE  = 0;
  localparam int D_GAP0  = 1;
  localparam int D_BEAT0 = 2;
  localparam int D_GAP1  = 3;
  localparam int D_BEAT1 = 4;
  localparam int D_STRAY = 5;

  int            drv_q [$];
  int            drv_state;
  int            drv_id;
  int            drv_count;
  bit            drv_enable = 1'b0;
  bit            drv_flush = 1'b0;
  bit            expect_beat1;
  int            expect_beat1_id;
  bit            free_empty_seen;
  longint        free_empty_cycle;

  // Background traffic and random inputs
  bit            traffic_on = 1'b0;
  int            traffic_groups [$];
  int            traffic_src_hit;
  int            traffic_gap;
  int            traffic_sent;
  bit            stall_on = 1'b0;
  bit            noise_on = 1'b0;
  bit            hnoise_on = 1'b0;

  // Egress monitor and credits
  bit            mon_enable = 1'b0;
  bit            core_quiet = 1'b0;
  bit            core_in_reset = 1'b1;
  int            outstanding;
  longint        credit_due [$];
  int            credit_delay;
  bit            credit_hold = 1'b0;
  int            credit_release = 0;
  bit            credit_noise = 1'b0;
  int            copies_seen;
  longint        last_copy_cycle;
  longint        copy_cycles [$];
  logic [63:0]   copy_descs [$];
  bit            copy_log_on = 1'b0;
  logic [1023:0] log_hdrs [$];
  logic [63:0]   log_descs [$];
  bit            hdr_log_on = 1'b0;
  bit            ready_check_pending = 1'b0;
  int            ready_wait;
  int            last_ready_wait;
  longint        first_ready_cycle;
  realtime       core_release_time;

  // AHB master
  localparam int AHB_OKAY  = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORT = 2;

  int            ahb_transfers;
  bit            ahb_now = 1'b0;
  bit            ahb_in_data = 1'b0;
  realtime       ahb_done_time;
  longint        group_okay_cycle;
  logic [31:0]   seq_addr   [64];
  bit            seq_write  [64];
  logic [31:0]   seq_wdata  [64];
  logic [31:0]   seq_rdata  [64];
  int            seq_result [64];
  int            seq_count;

  // Edit vectors from the reference model
  localparam int VECTORS = 64;

  logic [1023:0] v_hdr_in   [VECTORS];
  logic [63:0]   v_desc_in  [VECTORS];
  logic [63:0]   v_prof     [VECTORS];
  logic [63:0]   v_copy     [VECTORS];
  logic [1023:0] v_hdr_out  [VECTORS];
  logic [63:0]   v_desc_out [VECTORS];
  bit            vector_mode = 1'b0;
  int            vector_seen;
  logic [1023:0] vector_hdr;
  logic [63:0]   vector_desc;

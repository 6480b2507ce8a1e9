// Spodumene-MRE shared widths
package mre_pkg;

  localparam int SLOTS      = 64;
  localparam int SLOT_W     = 6;
  localparam int GROUP_W    = 12;
  localparam int PORT_W     = 6;
  localparam int VLAN_W     = 12;
  localparam int PROFILE_W  = 8;
  localparam int NODE_W     = 11;
  localparam int INST_W     = 6;
  localparam int CREDIT_W   = 5;

  // Copy FIFO entry: {routed, profile, vlan, port, slot}
  localparam int ENTRY_W    = 1 + PROFILE_W + VLAN_W + PORT_W + SLOT_W;

  // Control table codes
  localparam logic [1:0] TABLE_GROUP  = 2'd0;
  localparam logic [1:0] TABLE_NODE   = 2'd1;
  localparam logic [1:0] TABLE_VLAN   = 2'd2;
  localparam logic [1:0] TABLE_PSTATE = 2'd3;

endpackage

// Table shadow

  static function string entry_name(input int e);
    if (e < E_NODE)   return $sformatf("GROUP[%0d]", e - E_GROUP);
    if (e < E_VLAN)   return $sformatf("NODE[%0d]", e - E_NODE);
    if (e < E_PSTATE) return $sformatf("VLAN[%0d]", e - E_VLAN);
    if (e < E_PROF)   return $sformatf("PSTATE[%0d]", e - E_PSTATE);
    return $sformatf("PROF[%0d]", e - E_PROF);
  endfunction

  static function logic [63:0] sh_latest(input int e);
    if (sh_count[e] == 0) begin
      fail($sformatf("bench uses %s before writing it", entry_name(e)));
      return '0;
    end
    return sh_val[e][sh_count[e]-1];
  endfunction

  // Versions that a packet accepted in cycle `accepted` may see
  static function int sh_visible(input int e, input longint accepted, output logic [HIST-1:0][63:0] vals);
    int n;
    n = 0;
    vals = '0;
    if (sh_count[e] == 0) begin
      fail($sformatf("bench uses %s before writing it", entry_name(e)));
      return 0;
    end
    for (int k = 0; k < sh_count[e]; k++) begin
      bit superseded;
      bit hidden;
      superseded = (k < sh_count[e] - 1) && (sh_done[e][k+1] < accepted);
      hidden = sh_strict[e][k] && (sh_done[e][k] >= accepted);
      if (!superseded && !hidden) begin
        vals[n] = sh_val[e][k];
        n++;
      end
    end
    return n;
  endfunction

  // Open a new version; strict means no packet accepted before its write ends may see it
  static function void sh_begin(input int e, input logic [63:0] value, input bit strict);
    if (sh_count[e] == HIST) begin
      foreach (pending[j]) begin
        if (e == E_GROUP + int'(p_desc[pending[j]][11:0]) && p_accept[pending[j]] <= sh_done[e][1])
          fail($sformatf("bench drops a version of %s that packet %0d may still follow", entry_name(e), pending[j]));
      end
      for (int k = 0; k < HIST - 1; k++) begin
        sh_val[e][k] = sh_val[e][k+1];
        sh_done[e][k] = sh_done[e][k+1];
        sh_strict[e][k] = sh_strict[e][k+1];
      end
      sh_count[e] = HIST - 1;
    end
    sh_val[e][sh_count[e]] = value;
    sh_done[e][sh_count[e]] = NEVER;
    sh_strict[e][sh_count[e]] = strict;
    sh_count[e]++;
    rebuild_due = 1'b1;
  endfunction

  static function void sh_end(input int e);
    sh_done[e][sh_count[e]-1] = cyc + 1;
  endfunction

  // Close the newest version at the cycle of its write's OKAY, so that only packets accepted later must see it.
  // Packets accepted between the OKAY and this call lose the older versions at the next rebuild.
  static function void sh_end_at(input int e, input longint done);
    sh_done[e][sh_count[e]-1] = done;
    rebuild_due = 1'b1;
  endfunction

  // Drop the newest version after a write that was not done
  static function void sh_undo(input int e);
    sh_count[e]--;
    rebuild_due = 1'b1;
  endfunction

  // Settle an entry whose last write may or may not have been done
  static function void sh_resolve(input int e, input logic [63:0] seen, input logic [63:0] mask);
    int n;
    n = sh_count[e];
    if ((seen & mask) == (sh_val[e][n-1] & mask)) begin
      sh_end(e);
    end else if (n >= 2 && (seen & mask) == (sh_val[e][n-2] & mask)) begin
      sh_undo(e);
    end else begin
      fail($sformatf("%s reads %h, neither the old word %h nor the new word %h", entry_name(e),
                     seen & mask, (n >= 2) ? sh_val[e][n-2] & mask : 64'h0, sh_val[e][n-1] & mask));
      sh_end(e);
    end
  endfunction

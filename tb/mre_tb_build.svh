// Table contents and packet sources

  static function void env_init();
    int n;
    node_free.delete();
    for (int k = 1; k < 2048; k++)
      node_free.push_back(k);
    for (int k = node_free.size() - 1; k > 0; k--) begin
      int j;
      j = rand_range(0, k);
      n = node_free[k];
      node_free[k] = node_free[j];
      node_free[j] = n;
    end
    for (int k = 0; k < 4096; k++) begin
      vlan_used[k] = 1'b0;
      group_used[k] = 1'b0;
    end
    for (int k = 0; k < 64; k++)
      inst_used[k] = 1'b0;
    for (int k = 0; k < 256; k++)
      prof_used[k] = 1'b0;
    traffic_groups.delete();
    traffic_src_hit = 0;
    traffic_gap = 0;
    same_port_share = 0;
    traffic_sent = 0;
  endfunction

  static function int alloc_node();
    if (node_free.size() == 0) begin
      fail("bench ran out of nodes");
      return 1;
    end
    return node_free.pop_front();
  endfunction

  static function void take_node(input int n);
    foreach (node_free[k]) begin
      if (node_free[k] == n) begin
        node_free.delete(k);
        break;
      end
    end
  endfunction

  static function int free_group();
    int g;
    do begin
      g = rand_range(0, 4095);
    end while (group_used[g]);
    group_used[g] = 1'b1;
    return g;
  endfunction

  static function logic [63:0] random_state(input int off_share);
    logic [63:0] state;
    for (int p = 0; p < 64; p++)
      state[p] = rand_range(0, 99) >= off_share;
    return state;
  endfunction

  static function logic [63:0] random_profile();
    return {rand32(), rand32()};
  endfunction

  static function logic [5:0] pick_port(input logic [63:0] taken, input logic [63:0] allowed);
    int p;
    for (int tries = 0; tries < 1000; tries++) begin
      p = rand_range(0, 63);
      if (!taken[p] && allowed[p])
        return 6'(p);
    end
    fail("bench found no free port for a group");
    return 6'd0;
  endfunction

  static function logic [25:0] random_copy(input logic [5:0] port);
    return {8'(prof_ids[rand_range(0, prof_ids.size() - 1)]), 12'(vlan_ids[rand_range(0, vlan_ids.size() - 1)]), port};
  endfunction

  static function int pick_src(input int g, input int hit_percent);
    logic [63:0] ports;
    ports = grp_ports[g];
    if (ports != '0 && rand_range(0, 99) < hit_percent)
      return int'(pick_port(~ports, '1));
    if (ports == '1)
      return rand_range(0, 63);
    return int'(pick_port(ports, '1));
  endfunction

  static function bit vector_file(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("edits: cannot read %s", name));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  static function void seq_push(input bit write, input logic [31:0] addr, input logic [31:0] data);
    seq_addr[seq_count] = addr;
    seq_write[seq_count] = write;
    seq_wdata[seq_count] = data;
    seq_count++;
  endfunction

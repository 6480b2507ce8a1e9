// Drivers and monitors

  // Ingress driver
  always @(posedge clk) begin
    if (drv_enable) begin
      // Beat accepted in the cycle that ends here
      if (ing_valid && ing_ready) begin
        if (expect_beat1) begin
          if (drv_state != D_BEAT1 || drv_id != expect_beat1_id)
            fail("bench driver out of step with the framing");
          expect_beat1 = 1'b0;
          drv_state = D_IDLE;
        end else if (ing_last) begin
          exp_discard++;
          drv_state = D_IDLE;
        end else begin
          if (drv_state != D_BEAT0)
            fail("bench driver out of step with the framing");
          if (vector_mode) begin
            p_accept[drv_id] = cyc;
            p_state[drv_id] = PS_PENDING;
            exp_pkt_in++;
          end else begin
            bench::sb_accept(drv_id);
          end
          expect_beat1 = 1'b1;
          expect_beat1_id = drv_id;
          drv_state = D_GAP1;
          drv_count = p_gap_mid[drv_id];
        end
      end else if (expect_beat1 && !ing_ready && mon_enable && !core_in_reset) begin
        fail("ing_ready low while beat 1 is expected");
      end else if (ing_valid && !ing_ready && !expect_beat1 && !ing_last && mon_enable && !core_in_reset) begin
        if (!free_empty_seen) begin
          free_empty_seen = 1'b1;
          free_empty_cycle = cyc;
        end
      end
    end

    if (drv_flush) begin
      drv_q.delete();
      drv_state = D_IDLE;
      drv_id = -1;
      ing_valid <= 1'b0;
      drv_flush = 1'b0;
    end else if (drv_enable) begin
      // Next beat to present
      if (drv_state == D_IDLE && drv_q.size() > 0) begin
        drv_id = drv_q.pop_front();
        if (drv_id < 0) begin
          drv_state = D_STRAY;
        end else begin
          drv_state = D_GAP0;
          drv_count = p_gap_before[drv_id];
        end
      end
      if (drv_state == D_GAP0 && drv_count == 0)
        drv_state = D_BEAT0;
      if (drv_state == D_GAP1 && drv_count == 0)
        drv_state = D_BEAT1;
      case (drv_state)
        D_BEAT0: begin
          ing_valid <= 1'b1;
          ing_last <= 1'b0;
          ing_data <= p_hdr[drv_id][511:0];
          ing_desc <= p_desc[drv_id];
        end
        D_BEAT1: begin
          ing_valid <= 1'b1;
          ing_last <= p_b1_last[drv_id];
          ing_data <= p_hdr[drv_id][1023:512];
          ing_desc <= {rand32(), rand32()};
        end
        D_STRAY: begin
          ing_valid <= 1'b1;
          ing_last <= 1'b1;
          ing_data <= {16{rand32()}};
          ing_desc <= {rand32(), rand32()};
        end
        default: begin
          ing_valid <= 1'b0;
          ing_last <= rand32() % 2 == 0;
          ing_data <= {16{rand32()}};
          ing_desc <= {rand32(), rand32()};
          if (drv_count > 0)
            drv_count--;
        end
      endcase
    end
  end

  // Egress monitor and credit return
  always @(posedge clk) begin
    eg_credit <= noise_on ? rand32() % 2 == 0 : 1'b0;

    // Lists of pending packets follow each table write before the next copy is judged
    if (rebuild_due) begin
      rebuild_due = 1'b0;
      bench::sb_rebuild_all();
    end
    if (mon_enable) begin
      if (eg_valid) begin
        if (core_quiet)
          fail("eg_valid high while the core is in reset");
        copies_seen++;
        last_copy_cycle = cyc;
        if (copy_log_on) begin
          copy_cycles.push_back(cyc);
          copy_descs.push_back(eg_desc);
        end
        if (hdr_log_on) begin
          log_hdrs.push_back(eg_hdr);
          log_descs.push_back(eg_desc);
        end
        if (!core_in_reset) begin
          outstanding++;
          if (outstanding > EG_CREDITS)
            fail($sformatf("copy sent with no credit: %0d copies outstanding", outstanding));
          credit_due.push_back(cyc + credit_delay);
        end
        if (vector_mode) begin
          vector_seen++;
          vector_hdr = eg_hdr;
          vector_desc = eg_desc;
        end else begin
          bench::sb_copy(eg_hdr, eg_desc);
        end
      end
      if (credit_noise) begin
        eg_credit <= 1'b1;
      end else if ((!credit_hold || credit_release > 0) && credit_due.size() > 0 && credit_due[0] <= cyc) begin
        void'(credit_due.pop_front());
        outstanding--;
        eg_credit <= 1'b1;
        if (credit_hold)
          credit_release--;
      end
      if (core_quiet && ing_ready)
        fail("ing_ready high while the core is in reset");
    end
  end

  // Take the egress queue's credits away with a core reset, and drop packets once the reset has acted
  always @(negedge rst_n) begin
    if (mon_enable) begin
      core_in_reset = 1'b1;
      outstanding = 0;
      credit_due.delete();
      repeat (RESET_ACT) @(posedge clk);
      if (!rst_n) begin
        core_quiet = 1'b1;
        bench::sb_cut_all();
      end
    end
  end

  // Start counting afresh when rst_n rises
  always @(posedge rst_n) begin
    credit_noise = 1'b0;
    if (mon_enable) begin
      core_quiet = 1'b0;
      bench::sb_cut_all();
      bench::sb_clear_counts();
      expect_beat1 = 1'b0;
      core_in_reset = 1'b0;
      outstanding = 0;
      credit_due.delete();
      ready_check_pending = 1'b1;
    end
  end

  // Check that ing_ready rises within its bound after rst_n rises
  always @(posedge clk) begin
    if (ready_check_pending) begin
      if (!rst_n) begin
        ready_check_pending = 1'b0;
        ready_wait = 0;
      end else begin
        ready_wait++;
        if (ing_ready) begin
          ready_check_pending = 1'b0;
          first_ready_cycle = cyc;
          last_ready_wait = ready_wait;
          ready_wait = 0;
        end else if (ready_wait > READY_BOUND + 1) begin
          fail($sformatf("ing_ready still low %0d cycles after rst_n rose", ready_wait - 1));
          ready_check_pending = 1'b0;
          ready_wait = 0;
        end
      end
    end
  end

  // Keep the driver fed while background traffic is on
  always @(posedge clk) begin
    if (traffic_on && drv_q.size() < 2 && traffic_groups.size() > 0) begin
      int g;
      int id;
      g = traffic_groups[rand_range(0, traffic_groups.size() - 1)];
      id = bench::new_packet(g, bench::pick_src(g, traffic_src_hit));
      if (traffic_gap > 0 && rand_range(0, 99) < traffic_gap) begin
        p_gap_before[id] = rand_range(0, 6);
        p_gap_mid[id] = rand_range(0, 10);
      end
      bench::send(id);
      traffic_sent++;
    end
  end

  // Random inputs while both resets hold the block
  always @(posedge clk) begin
    if (noise_on) begin
      ing_valid <= rand32() % 2 == 0;
      ing_last <= rand32() % 2 == 0;
      ing_data <= {16{rand32()}};
      ing_desc <= {rand32(), rand32()};
      eqm_drop <= {rand32(), rand32()};
    end
  end

  always @(negedge hclk) begin
    if (hnoise_on) begin
      hsel = rand32() % 2 == 0;
      htrans = 2'(rand32());
      haddr = rand32();
      hwrite = rand32() % 2 == 0;
      hsize = 3'(rand32());
      hwdata = rand32();
    end
  end

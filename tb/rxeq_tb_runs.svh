  // CASE RUNS
  task automatic report_case_checks();
    note($sformatf("checked: %0d decisions, %0d coefficient reads against trace.hex (longest wait %0d cycles), %0d STATUS reads, %0d AXI writes, %0d AXI reads",
                   decisions_checked, trace_checked, trace_max_wait, status_reads, writes_done, reads_done));
  endtask

  task automatic run_workload();
    real mean_interval;
    watchdog_us = 400.0 + 1.3 * real'(case_frames);
    power_up();
    replay_and_check(-1, 1'b0, 0, 1'b1, 1'b1, 1'b1);
    check_trace_records(case_frames, 110);
    check_event_landing();
    if (spaced_frames > 1) mean_interval = real'(last_frame_edge - first_frame_edge) / real'(spaced_frames - 1);
    else mean_interval = 0.0;
    if (4 * max_pair_spacing > 72) fail($sformatf("engine spends %0d cycles per symbol", 4 * max_pair_spacing));
    note($sformatf("mean symbol interval %0.3f core cycles over %0d frames, shortest frame spacing %0d", mean_interval,
                   spaced_frames, min_frame_spacing));
    report_case_checks();
    $display("FIGURE cycles_per_symbol %0d", 4 * max_pair_spacing);
  endtask

  task automatic run_plain_case();
    watchdog_us = 400.0 + 1.3 * real'(case_frames);
    power_up();
    if (case_first_dd >= 0) begin
      status_focus_lo = case_first_dd - 3;
      status_focus_hi = case_first_dd + 2;
    end
    replay_and_check(-1, 1'b0, 0, 1'b1, 1'b1, 1'b1);
    check_trace_records(case_frames, 110);
    check_event_landing();
    if (case_first_dd >= 0 && case_first_dd < case_frames) begin
      if (!saw_dd_at || (case_first_dd > 0 && !saw_dd_before))
        fail($sformatf("STATUS was not read around the first DD frame %0d", case_first_dd));
      else if (case_first_dd > 0)
        note($sformatf("STATUS.DD seen low with %0d frames started and high with %0d", case_first_dd, case_first_dd + 1));
      else
        note("STATUS.DD seen high from the first frame on");
    end
    report_case_checks();
  endtask

  task automatic run_freeze();
    watchdog_us = 400.0 + 1.3 * real'(case_frames);
    power_up();
    events_aimed = 1'b1;
    replay_and_check(-1, 1'b0, 0, 1'b0, 1'b1, 1'b1);
    check_event_landing();
    begin
      int set_cycles, clear_cycles, last_cycle;
      set_cycles = 0;
      clear_cycles = 0;
      last_cycle = 0;
      for (int c = 0; c < 128; c++) begin
        if (landing_cycles_seen[128 + c] != 0) set_cycles++;
        if (landing_cycles_seen[c] != 0) clear_cycles++;
        if (landing_cycles_seen[c] != 0 || landing_cycles_seen[128 + c] != 0) last_cycle = c;
      end
      note($sformatf("%0d events applied: FREEZE set on %0d and cleared on %0d distinct cycles (0 to %0d) of the frame before its target",
                     events_applied, set_cycles, clear_cycles, last_cycle));
    end
    report_case_checks();
  endtask

  // AXI RUN
  bit aimed_reads_on = 1'b0;
  int aimed_reads = 0;
  int aimed_pairs [0:4] = '{3, 0, 3, 2, 0};
  int aimed_slots [0:4] = '{4, 0, 3, 4, 1};

  // Aims one coefficient read at a time across the end of a frame, each at another offset.
  task automatic aimed_coef_reader();
    int     frame, offset, which;
    longint target;
    frame = 1;
    while (aimed_reads_on) begin
      while (frames_seen < frame + 1 && !replay_finished) @(posedge core_clk);
      if (replay_finished) break;
      frame = frames_seen - 1;
      offset = -14 + (aimed_reads % 29);
      target = frame_edge0[frame] + 4 * block_cycles + offset;
      if (target - 6 <= edge_now()) begin
        frame++;
        continue;
      end
      which = aimed_reads % 5;
      wait_until_edge(target - 6);
      #1;
      record_coef_read(aimed_pairs[which], aimed_slots[which]);
      aimed_reads++;
      frame = frames_seen;
    end
  endtask

  task automatic same_edge_access(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    longint      done_edge, ar_edge, r_edge;
    bit          write_aborted, read_aborted;
    logic [31:0] got;
    fork
      axi_write_full(addr, data, strb, done_edge, write_aborted);
      axi_read_full(addr, got, ar_edge, r_edge, read_aborted);
    join
    if (done_edge != ar_edge)
      fail($sformatf("0x%03h: write completed on edge %0d and read handshake on edge %0d from one start", addr,
                     done_edge, ar_edge));
    if (got !== mirror_read(addr))
      fail($sformatf("0x%03h: read on the edge of a write returned 0x%08h, expected the new value 0x%08h", addr, got,
                     mirror_read(addr)));
  endtask

  task automatic register_tests();
    logic [11:0] unmapped [0:15] = '{12'h024, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h040, 12'h100, 12'h200,
                                     12'h3F8, 12'h3FC, 12'h880, 12'h884, 12'h900, 12'hC00, 12'hF00, 12'hFFC};
    logic [11:0] rw [0:4] = '{ADDR_CTRL, ADDR_MU, ADDR_BLIND_LEN, ADDR_GAMMA, ADDR_LEAK};
    logic [11:0] ro [0:7] = '{ADDR_ID, ADDR_STATUS, ADDR_RESTARTS, ADDR_FRAMES, 12'h400, 12'h460, 12'h5A4, 12'h87C};
    logic [31:0] data, value;

    // unmapped reads
    foreach (unmapped[i]) axi_expect(unmapped[i], 32'd0, "unmapped read");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] addr;
      addr = 12'(($urandom % 2) ? 12'h024 + 4 * ($urandom % 247) : 12'h880 + 4 * ($urandom % 480));
      axi_expect(addr, 32'd0, "unmapped read");
    end

    // RW bits
    foreach (rw[i]) begin
      value = (rw[i] == ADDR_CTRL) ? 32'hFFFF_FEFF : 32'hFFFF_FFFF;
      reg_write(rw[i], value);
      axi_expect(rw[i], mirror_read(rw[i]), "all ones written");
      reg_write(rw[i], 32'd0);
      axi_expect(rw[i], 32'd0, "zero written");
      for (int n = 0; n < 4; n++) begin
        value = $urandom;
        if (rw[i] == ADDR_CTRL) value[8] = 1'b0;
        reg_write(rw[i], value);
        axi_expect(rw[i], mirror_read(rw[i]), "random value written");
      end
    end

    // byte strobes
    foreach (rw[i])
      for (int strb = 0; strb < 16; strb++) begin
        value = $urandom;
        if (rw[i] == ADDR_CTRL) value[8] = 1'b0;
        reg_write(rw[i], value, 4'(strb));
        axi_expect(rw[i], mirror_read(rw[i]), $sformatf("write with WSTRB %b", 4'(strb)));
      end
    check_rw_registers("after strobe tests");

    // read-only and unmapped writes are ignored
    foreach (ro[i]) axi_write(ro[i], $urandom);
    foreach (unmapped[i]) axi_write(unmapped[i], $urandom);
    axi_expect(ADDR_ID, ID_VALUE, "ID after writes");
    axi_read(ADDR_STATUS, data);
    if (data !== 32'd0) fail($sformatf("STATUS 0x%08h after a write to it, expected 0", data));
    axi_expect(ADDR_RESTARTS, 32'd0, "RESTARTS after a write to it");
    axi_expect(ADDR_FRAMES, 32'd0, "FRAMES after a write to it");
    axi_expect(12'h400, 32'd0, "COEF pair 0 tap 0 after a write to it");
    axi_expect(12'h460, COEF_ONE, "COEF pair 0 tap 24 after a write to it");
    axi_expect(12'h5A4, 32'd0, "COEF pair 1 tap 33 after a write to it");
    axi_expect(12'h87C, 32'd0, "COEF pair 3 tap 71 after a write to it");
    foreach (unmapped[i]) axi_expect(unmapped[i], 32'd0, "unmapped read after a write");
    check_rw_registers("after ignored writes");

    // read and write completing on one edge
    foreach (rw[i]) begin
      value = $urandom;
      if (rw[i] == ADDR_CTRL) value[8] = 1'b0;
      same_edge_access(rw[i], value, 4'hF);
      value = $urandom;
      if (rw[i] == ADDR_CTRL) value[8] = 1'b0;
      same_edge_access(rw[i], value, 4'(1 + $urandom % 15));
    end
    same_edge_access(ADDR_ID, 32'h1234_5678, 4'hF);
    same_edge_access(12'h030, 32'h1234_5678, 4'hF);
    check_rw_registers("after same-edge accesses");

    // back-to-back
    for (int i = 0; i < 16; i++) begin
      burst_addr[i] = rw[i % 5];
      burst_data[i] = $urandom & ~32'h100;
      burst_strb[i] = (i < 5) ? 4'hF : 4'($urandom);
    end
    axi_write_burst(16);
    for (int i = 0; i < 12; i++) burst_addr[i] = (i < 9) ? 12'(4 * i) : unmapped[i];
    axi_read_burst(12);
    for (int i = 0; i < 12; i++) begin
      if (burst_addr[i] == ADDR_STATUS || burst_addr[i] == ADDR_RESTARTS || burst_addr[i] == ADDR_FRAMES)
        value = 32'd0;
      else
        value = mirror_read(burst_addr[i]);
      if (burst_data[i] !== value)
        fail($sformatf("back-to-back read of 0x%03h returned 0x%08h, expected 0x%08h", burst_addr[i], burst_data[i],
                       value));
    end
  endtask

  // READY must wait for both write channels and for the previous response.
  task automatic wait_write_accepted(input string what, input int expected_wait);
    int waited;
    waited = 0;
    do begin
      @(posedge axi_clk_out);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < 20);
    if (expected_wait > 0 && waited != expected_wait)
      fail($sformatf("%s: write accepted after %0d axi cycles, expected %0d", what, waited, expected_wait));
    if (expected_wait < 0 && waited > -expected_wait)
      fail($sformatf("%s: write accepted after %0d axi cycles", what, waited));
  endtask

  task automatic handshake_tests();
    logic [31:0] value;

    // AWVALID alone, then WVALID
    wait (!write_busy);
    write_busy = 1'b1;
    @(posedge axi_clk_out);
    #(HOLD);
    value = $urandom & 32'hFFFF;
    s_axi_awaddr = ADDR_GAMMA;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    repeat (5) begin
      @(posedge axi_clk_out);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) fail("write accepted with AWVALID alone");
    end
    #(HOLD);
    s_axi_wvalid = 1'b1;
    wait_write_accepted("WVALID after AWVALID", 2);
    #(HOLD);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    mirror_write(ADDR_GAMMA, value, 4'hF);
    do @(posedge axi_clk_out); while (s_axi_bvalid !== 1'b1);

    // WVALID alone, then AWVALID
    #(HOLD);
    value = $urandom & 32'h10F;
    s_axi_awaddr = ADDR_LEAK;
    s_axi_wdata = value;
    s_axi_wvalid = 1'b1;
    repeat (4) begin
      @(posedge axi_clk_out);
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) fail("write accepted with WVALID alone");
    end
    #(HOLD);
    s_axi_awvalid = 1'b1;
    wait_write_accepted("AWVALID after WVALID", 2);
    #(HOLD);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    mirror_write(ADDR_LEAK, value, 4'hF);
    do @(posedge axi_clk_out); while (s_axi_bvalid !== 1'b1);

    // second write held off while BREADY is low
    #(HOLD);
    s_axi_bready = 1'b0;
    value = $urandom & 32'hFFFF;
    s_axi_awaddr = ADDR_BLIND_LEN;
    s_axi_wdata = value;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    wait_write_accepted("write with BREADY low", 2);
    mirror_write(ADDR_BLIND_LEN, value, 4'hF);
    #(HOLD);
    value = $urandom & 32'hFFFF;
    s_axi_awaddr = ADDR_GAMMA;
    s_axi_wdata = value;
    repeat (6) begin
      @(posedge axi_clk_out);
      if (s_axi_awready !== 1'b0) fail("write accepted while BVALID waits for BREADY");
      if (s_axi_bvalid !== 1'b1) fail("BVALID dropped while BREADY is low");
    end
    #(HOLD);
    s_axi_bready = 1'b1;
    wait_write_accepted("write held by a pending response", -4);
    #(HOLD);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    mirror_write(ADDR_GAMMA, value, 4'hF);
    do @(posedge axi_clk_out); while (!(s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1));
    write_busy = 1'b0;
    writes_done += 4;

    // second read held off while RREADY is low
    wait (!read_busy);
    read_busy = 1'b1;
    @(posedge axi_clk_out);
    #(HOLD);
    s_axi_rready = 1'b0;
    s_axi_araddr = ADDR_GAMMA;
    s_axi_arvalid = 1'b1;
    do @(posedge axi_clk_out); while (s_axi_arready !== 1'b1);
    #(HOLD);
    s_axi_araddr = ADDR_ID;
    repeat (6) begin
      @(posedge axi_clk_out);
      if (s_axi_arready !== 1'b0) fail("read accepted while RVALID waits for RREADY");
    end
    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== mirror_gamma)
      fail($sformatf("held read response %b/0x%08h, expected GAMMA 0x%08h", s_axi_rvalid, s_axi_rdata, mirror_gamma));
    #(HOLD);
    s_axi_rready = 1'b1;
    do @(posedge axi_clk_out); while (s_axi_arready !== 1'b1);
    #(HOLD);
    s_axi_arvalid = 1'b0;
    do @(posedge axi_clk_out); while (s_axi_rvalid !== 1'b1);
    if (s_axi_rdata !== ID_VALUE) fail($sformatf("read after a held read returned 0x%08h", s_axi_rdata));
    read_busy = 1'b0;
    reads_done += 2;

    // stalled responses through the tasks
    for (int i = 0; i < 6; i++) begin
      bready_stall = 1 + $urandom % 4;
      reg_write(ADDR_MU, $urandom);
      rready_stall = 1 + $urandom % 4;
      axi_expect(ADDR_MU, mirror_mu, "read with RREADY stalled");
    end
    check_rw_registers("after handshake tests");
  endtask

  // Coefficient words that the case leaves away from their init value, from trace.hex.
  int dirty_frames = 0;
  int dirty_pair [0:19];
  int dirty_slot [0:19];
  int dirty_count = 0;

  task automatic find_dirty_words();
    dirty_count = 0;
    for (int m = 1; m < case_frames && m <= case_clean_symbols && dirty_count == 0; m++)
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 5; s++)
          if (traced_value(m, p, s) !== init_coefficient(trace_taps[s])) begin
            dirty_frames = m;
            dirty_pair[dirty_count] = p;
            dirty_slot[dirty_count] = s;
            dirty_count++;
          end
    if (dirty_count == 0) fatal("case short never moves a traced coefficient away from its init value");
  endtask

  // Reads right around the end of an init must give init values and nothing older.
  task automatic init_end_reads(input int offset);
    longint done_edge, ar_edge, r_edge, target;
    bit          aborted;
    logic [31:0] data;
    axi_write_full(ADDR_CTRL, 32'h0000_0100, 4'hF, done_edge, aborted);
    axi_read(ADDR_STATUS, data);
    if (!data[0]) fail("STATUS.INIT_BUSY not set after CTRL.INIT");
    axi_expect(ADDR_CTRL, 32'd0, "CTRL.INIT reads zero");
    target = done_edge + INIT_CYCLES + offset;
    if (target - 6 > edge_now()) begin
      wait_until_edge(target - 6);
      #1;
    end
    for (int i = 0; i < 4; i++) begin
      int p, s;
      p = dirty_pair[((offset + i) % dirty_count + dirty_count) % dirty_count];
      s = dirty_slot[((offset + i) % dirty_count + dirty_count) % dirty_count];
      axi_read_full(ADDR_COEF + 12'(4 * (72 * p + trace_taps[s])), data, ar_edge, r_edge, aborted);
      if (data !== init_coefficient(trace_taps[s]))
        fail($sformatf("coefficient pair %0d tap %0d read %0d cycles after CTRL.INIT returned 0x%08h, expected the init value 0x%08h",
                       p, trace_taps[s], ar_edge - done_edge, data, init_coefficient(trace_taps[s])));
      if (r_edge - done_edge < INIT_CYCLES)
        fail($sformatf("coefficient read returned %0d cycles after CTRL.INIT, before init can end", r_edge - done_edge));
    end
  endtask

  // A coefficient read next to a CTRL.INIT write. A read whose AR handshake is not before
  // the write must return the init value.
  task automatic init_beside_read(input int offset);
    longint      start, write_edge, ar_edge, r_edge;
    bit          write_aborted, read_aborted;
    logic [31:0] data;
    int          p, s;
    p = dirty_pair[(offset + 8) % dirty_count];
    s = dirty_slot[(offset + 8) % dirty_count];
    start = edge_now() + 20;
    if (!is_axi_edge(start)) start++;
    fork
      begin
        wait_until_edge(start - 2);
        #1;
        axi_write_full(ADDR_CTRL, 32'h0000_0100, 4'hF, write_edge, write_aborted);
      end
      begin
        wait_until_edge(start + 2 * offset - 2);
        #1;
        axi_read_full(ADDR_COEF + 12'(4 * (72 * p + trace_taps[s])), data, ar_edge, r_edge, read_aborted);
      end
    join
    if (ar_edge >= write_edge) begin
      if (data !== init_coefficient(trace_taps[s]) || r_edge - write_edge < INIT_CYCLES)
        fail($sformatf("coefficient pair %0d tap %0d read %0d cycles after CTRL.INIT returned 0x%08h after %0d cycles, expected the init value after init",
                       p, trace_taps[s], ar_edge - write_edge, data, r_edge - ar_edge));
    end else if (data !== init_coefficient(trace_taps[s]) && data !== traced_value(dirty_frames, p, s)) begin
      fail($sformatf("coefficient pair %0d tap %0d read %0d cycles before CTRL.INIT returned 0x%08h, neither 0x%08h nor the init value",
                     p, trace_taps[s], write_edge - ar_edge, data, traced_value(dirty_frames, p, s)));
    end
    wait_init_done("CTRL.INIT beside a coefficient read", 1'b0, INIT_CYCLES + 200);
  endtask

  // Pair 3 tap 71 is the last word a frame reads, and its write-back lands eight edges
  // later. A read whose AR handshake follows that filter read must return the written-back
  // word, even when the AR handshake comes one or two edges after it.
  int direct_reads = 0;
  int direct_reads_early = 0;

  task automatic read_after_last_frame(input int symbols, input int offset);
    longint last_read, target;
    int     index;
    wait (dec_mode == 1);
    while (frames_seen < symbols && !replay_finished) @(posedge core_clk);
    if (frames_seen < symbols) return;
    last_read = frame_edge0[symbols - 1] + 4 * block_cycles - 1;
    target = last_read + offset;
    if (!is_axi_edge(target)) target++;
    wait_until_edge(target - 5);
    #1;
    index = trace_count;
    record_coef_read(3, 4);
    if (trace_count == index) return;
    direct_reads++;
    if (trace_ar_edge[index] != target)
      fail($sformatf("read aimed %0d edges after the last filter read had its AR handshake %0d edges after it",
                     target - last_read, trace_ar_edge[index] - last_read));
    else if (target - last_read <= 2 && traced_value(symbols, 3, 4) !== traced_value(symbols - 1, 3, 4))
      direct_reads_early++;
  endtask

  task automatic direct_read_sweep();
    int offsets [0:7] = '{1, 1, 1, 1, 0, 3, 6, 10};
    foreach (offsets[i]) begin
      int symbols;
      symbols = 2 + i % 6;
      reg_write(ADDR_CTRL, 32'h0000_0100);
      wait_init_done("CTRL.INIT before a read after the last frame", 1'b1, INIT_CYCLES + 200);
      fork
        read_after_last_frame(symbols, offsets[i]);
      join_none
      replay_and_check(model_lock_phase, 1'b1, symbols, 1'b0, 1'b0, 1'b0);
      check_trace_records(symbols, 110);
    end
    if (direct_reads != 8) fail($sformatf("%0d of 8 reads after the last frame were made", direct_reads));
    if (direct_reads_early < 4)
      fail($sformatf("%0d of 4 reads landed 1 or 2 edges after the last filter read of a changed word", direct_reads_early));
    note($sformatf("%0d coefficient reads after the last frame, %0d of them 1 or 2 edges after its last filter read",
                   direct_reads, direct_reads_early));
  endtask

  // CTRL.INIT in every part of a running frame: no decision after it, and the replay that
  // follows shows that no write-back of the aborted frame landed after init.
  int inits_in_frames = 0;

  task automatic init_in_frame(input int cycle);
    longint      seen, frame_start, target, write_edge;
    bit          aborted;
    start_traffic();
    repeat (3) begin
      seen = last_ignored_frame_edge;
      while (last_ignored_frame_edge == seen) @(posedge core_clk);
    end
    frame_start = last_ignored_frame_edge - longint'(block_cycles + 9);
    target = frame_start + 75 + cycle;
    wait_until_edge(target - 6);
    #1;
    axi_write_full(ADDR_CTRL, 32'h0000_0100, 4'hF, write_edge, aborted);
    stop_stream();
    wait_until_edge(write_edge + 4);
    dec_mode = 0;
    wait_init_done("CTRL.INIT in a running frame", 1'b0, INIT_CYCLES + 200);
    check_after_init("CTRL.INIT in a running frame");
    replay_and_check(model_lock_phase, 1'b1, dirty_frames + 2, 1'b0, 1'b0, 1'b0);
    inits_in_frames++;
  endtask

  task automatic run_axi();
    logic [31:0] data;
    longint      release_edge, ar_edge, r_edge;
    bit          aborted;
    watchdog_us = 2000.0 + 3.0 * real'(case_frames);

    // power-up with accesses from the first axi cycle on
    core_rst_n = 1'b0;
    afe_rst_n = 1'b0;
    #150;
    dec_monitor_on = 1'b1;
    clock_monitor_on = 1'b1;
    @(posedge afe_clk);
    #50;
    afe_rst_n = 1'b1;
    #(600.0 - now_ns());
    step_to_mid_cycle();
    core_rst_n = 1'b1;
    release_edge = edge_now();
    axi_monitor_on = 1'b1;
    mirror_reset();
    axi_strict = 1'b0;
    fork
      axi_expect(ADDR_MU, MU_RESET, "MU read in the first axi cycle after power-up");
      reg_write(ADDR_BLIND_LEN, 32'd77);
    join
    axi_strict = 1'b1;
    axi_read(ADDR_STATUS, data);
    if (data !== 32'h0000_0001) fail($sformatf("STATUS during the first init is 0x%08h", data));
    axi_read_full(ADDR_COEF + 12'(4 * 24), data, ar_edge, r_edge, aborted);
    if (data !== COEF_ONE) fail($sformatf("pair 0 tap 24 read during init returned 0x%08h", data));
    if (r_edge - release_edge < INIT_CYCLES)
      fail($sformatf("coefficient read during init returned %0d cycles after reset release", r_edge - release_edge));
    axi_expect(ADDR_COEF + 12'(4 * 73), 32'd0, "pair 1 tap 1 after the first init");
    axi_expect(ADDR_STATUS, 32'd0, "STATUS after the first init");
    axi_expect(ADDR_ID, ID_VALUE, "ID");
    axi_expect(ADDR_CTRL, 32'd0, "CTRL reset value");
    axi_expect(ADDR_MU, MU_RESET, "MU reset value");
    axi_expect(ADDR_BLIND_LEN, 32'd77, "BLIND_LEN written in the first axi cycle");
    axi_expect(ADDR_GAMMA, GAMMA_RESET, "GAMMA reset value");
    axi_expect(ADDR_LEAK, LEAK_RESET, "LEAK reset value");
    axi_expect(ADDR_RESTARTS, 32'd0, "RESTARTS reset value");
    axi_expect(ADDR_FRAMES, 32'd0, "FRAMES reset value");
    note("reset values, first-cycle access and the wait of a coefficient read during init checked");

    register_tests();
    note("unmapped, RW, RO, strobe, same-edge and back-to-back accesses checked");
    handshake_tests();
    note("READY and VALID ordering and stalled responses checked");

    // core reset with every register away from its reset value
    scramble_registers();
    wait_core_edges(7);
    step_off_core_edges(2.0);
    pulse_core_reset(500.0, 1'b1);
    wait_core_edges(4);
    wait_init_done("core reset", 1'b1, INIT_CYCLES + 200);
    check_rw_registers("reset values after a core reset");
    check_after_init("core reset");

    // coefficient reads aimed across frame ends
    aimed_reads_on = 1'b1;
    fork
      aimed_coef_reader();
    join_none
    replay_and_check(-1, 1'b0, 0, 1'b0, 1'b0, 1'b1);
    aimed_reads_on = 1'b0;
    check_trace_records(case_frames, 110);
    note($sformatf("%0d coefficient reads aimed across frame ends", aimed_reads));

    // coefficient reads across the end of init
    find_dirty_words();
    init_end_reads(-40);
    for (int offset = -12; offset <= 12; offset++) begin
      replay_and_check(model_lock_phase, 1'b1, dirty_frames, 1'b0, 1'b0, 1'b0);
      init_end_reads(offset);
    end
    for (int offset = -4; offset <= 4; offset++) begin
      replay_and_check(model_lock_phase, 1'b1, dirty_frames, 1'b0, 1'b0, 1'b0);
      init_beside_read(offset);
    end
    note($sformatf("coefficient reads across 26 init ends and beside 9 CTRL.INIT writes checked, %0d frames of case short before each",
                   dirty_frames));
    direct_read_sweep();
    for (int cycle = 0; cycle < 75; cycle += 9) init_in_frame(cycle);
    note($sformatf("%0d CTRL.INIT writes inside running frames aborted them cleanly", inits_in_frames));
    report_case_checks();
  endtask

  // RESETS IN MID-TRAFFIC
  bit          pending_done = 1'b1;
  bit          pending_aborted = 1'b0;
  logic [31:0] pending_value = 32'd0;
  longint      pending_ar_edge = -1;
  longint      pending_r_edge = -1;
  int          pending_checked = 0;
  int offsets_away [0:5] = '{1, 2, 3, 5, 6, 7};

  task automatic start_traffic();
    dec_mode = 2;
    play_index = model_locked ? case_lock_line : 0;
    play_blank_before = play_index;
    play_end = case_lock_line + 8 * case_clean_symbols;
    play_align_line = case_lock_line;
    play_phase = model_locked ? model_lock_phase : -1;
    play_request = 1'b1;
  endtask

  task automatic wait_capture_position(input int position);
    forever begin
      @(posedge afe_clk);
      #0.5;
      if (playing && model_locked && mod8(afe_edges - model_lock_phase) == position) break;
    end
  endtask

  task automatic forbid_decisions_after(input int cycles);
    fork
      begin
        wait_core_edges(cycles);
        if (dec_mode == 2) dec_mode = 0;
      end
    join_none
  endtask

  // Replay after a reset. A core reset alone keeps the lock, so the replay lands on the old
  // phase; after an AFE reset the lock line is put on a phase the old lock would reject.
  task automatic replay_after_reset(input bit lock_kept, input bit was_locked, input int old_phase,
                                    input int symbols);
    if (lock_kept && was_locked) begin
      if (!model_locked || model_lock_phase != old_phase) fatal("bench lock model lost its lock");
      replay_and_check(old_phase, 1'b1, symbols, 1'b0, 1'b0, 1'b0);
    end else if (was_locked) begin
      replay_and_check(mod8(old_phase + offsets_away[$urandom % 6]), 1'b0, symbols, 1'b0, 1'b0, 1'b0);
    end else begin
      replay_and_check(-1, 1'b0, symbols, 1'b0, 1'b0, 1'b0);
    end
  endtask

  task automatic core_reset_in_traffic(input int symbols);
    int  old_phase;
    bit  was_locked;
    real length;
    old_phase = model_lock_phase;
    was_locked = model_locked;
    length = 500.0 + real'($urandom % 400);
    dec_mode = 0;
    pulse_core_reset(length, 1'b1);
    stop_stream();
    wait (pending_done);
    axi_strict = 1'b0;
    fork
      axi_expect(ADDR_MU, MU_RESET, "MU read in the first axi cycle after a core reset");
      reg_write(ADDR_GAMMA, 32'h0000_2A55);
    join
    axi_strict = 1'b1;
    wait_init_done("core reset in traffic", 1'b1, INIT_CYCLES + 200);
    check_rw_registers("registers after a core reset");
    check_after_init("core reset in traffic");
    replay_after_reset(1'b1, was_locked, old_phase, symbols);
  endtask

  task automatic afe_reset_in_traffic(input int symbols, input real length);
    int          old_phase;
    bit          was_locked;
    logic [31:0] data;
    longint      reset_edge;
    old_phase = model_lock_phase;
    was_locked = model_locked;
    stop_stream();
    probe_armed = 1'b1;
    forbid_decisions_after(6);
    reset_edge = edge_now();
    fork
      begin
        pulse_afe_reset(length);
        reg_write(ADDR_GAMMA, 32'h0000_1234);
      end
      begin
        wait_core_edges(10);
        if (!read_busy) begin
          axi_read(ADDR_STATUS, data);
          if (!data[0]) fail($sformatf("STATUS 0x%08h 10 cycles into an afe reset, INIT_BUSY expected", data));
        end
        wait (pending_done);
        if (pending_aborted) fail("coefficient read aborted by an afe reset");
        if (pending_r_edge > reset_edge + 12) begin
          if (pending_value !== 32'd0)
            fail($sformatf("coefficient read waiting when an afe reset came returned 0x%08h, %0d cycles later, not the init value",
                           pending_value, pending_r_edge - reset_edge));
          else if (pending_r_edge - reset_edge < INIT_CYCLES)
            fail($sformatf("coefficient read waiting when an afe reset came returned after %0d cycles, during init",
                           pending_r_edge - reset_edge));
          else
            pending_checked++;
        end
        axi_expect(ADDR_MU, mirror_mu, "MU during an afe reset");
        for (int p = 0; p < 4; p++) begin
          axi_expect(ADDR_COEF + 12'(4 * (72 * p + 24)), COEF_ONE, "tap 24 read during the init of an afe reset");
          axi_expect(ADDR_COEF + 12'(4 * (72 * p + 47)), 32'd0, "tap 47 read during the init of an afe reset");
        end
      end
    join
    probe_armed = 1'b0;
    wait_init_done("afe reset in traffic", 1'b0, INIT_CYCLES + 200);
    check_rw_registers("registers kept through an afe reset");
    check_after_init("afe reset in traffic");
    replay_after_reset(1'b0, was_locked, old_phase, symbols);
  endtask

  task automatic run_reset_positions(input bit core_side);
    int symbols;
    watchdog_us = 3000.0;
    power_up();
    replay_and_check(-1, 1'b0, 0, 1'b0, 1'b0, 1'b1);
    symbols = (case_clean_symbols < 12) ? case_clean_symbols : 12;
    for (int position = 0; position < 8; position++) begin
      scramble_registers();
      reg_write(ADDR_BLIND_LEN, $urandom % 3);
      start_traffic();
      repeat (16 + $urandom % 24) @(posedge afe_clk);

      // a coefficient read left waiting when the reset comes
      wait_capture_position(mod8(position - 1));
      pending_done = 1'b0;
      fork
        begin
          axi_read_full(ADDR_COEF + 12'(4 * (72 * 3 + 71)), pending_value, pending_ar_edge, pending_r_edge,
                        pending_aborted);
          pending_done = 1'b1;
        end
      join_none
      wait_capture_position(position);
      #(real'($urandom % 110));
      step_off_core_edges(0.5);
      if (core_side) core_reset_in_traffic(symbols);
      else afe_reset_in_traffic(symbols, (position % 2 == 0) ? 40.0 + real'($urandom % 100)
                                                                       : 300.0 + real'($urandom % 700));
      if (core_side) note($sformatf("core reset at sample position %0d: registers, init, lock and replay checked", position));
      else note($sformatf("afe reset at sample position %0d: registers, init, lock and replay checked", position));
    end
    note($sformatf("%0d core resets, %0d afe resets, %0d replays, %0d decisions checked, %0d axi_clk_out phase checks, %0d coefficient reads held across an afe reset",
                   core_resets, afe_resets, replays_done, decisions_checked, axi_phase_checks, pending_checked));
  endtask

  // MINIMUM-LENGTH RESETS
  localparam int FIFO_STEPS = 36;

  // kind 0 core alone, 1 afe alone, 2 both
  task automatic minimum_reset(input int kind, input real skew, input int symbols);
    int  old_phase;
    bit  was_locked;
    old_phase = model_lock_phase;
    was_locked = model_locked;
    case (kind)
      0: begin
        dec_mode = 0;
        pulse_core_reset(500.0, 1'b0);
        stop_stream();
      end
      1: begin
        stop_stream();
        forbid_decisions_after(6);
        pulse_afe_reset(40.0);
      end
      default: begin
        stop_stream();
        dec_mode = 0;
        fork
          pulse_core_reset(500.0, 1'b0);
          begin
            #(skew);
            pulse_afe_reset(40.0);
          end
        join
      end
    endcase
    wait_core_edges(4);
    wait_init_done("minimum reset", 1'b1, INIT_CYCLES + 200);
    check_rw_registers("registers after a minimum reset");
    check_after_init("minimum reset");
    replay_after_reset(kind == 0, was_locked, old_phase, symbols);
  endtask

  task automatic run_reset_minimum(input bit sweep);
    int symbols;
    watchdog_us = 6000.0;
    power_up();
    replay_and_check(-1, 1'b0, 0, 1'b0, 1'b0, 1'b1);
    symbols = (case_clean_symbols < 4) ? case_clean_symbols : 4;
    for (int trial = 0; trial < (sweep ? 3 * FIFO_STEPS : 18); trial++) begin
      int  kind;
      real delay;
      kind = sweep ? trial / FIFO_STEPS : trial % 3;
      if (sweep) begin
        // from the capture of one sample, through its FIFO write and pointer synchronizer, to its pop
        delay = 0.3 + real'(trial % FIFO_STEPS) * 250.0 / real'(FIFO_STEPS) + real'($urandom % 1000) / 1000.0;
        start_traffic();
        repeat (17 + $urandom % 8) @(posedge afe_clk);
        wait_capture_position((trial % 2 == 0) ? 7 : 3);
        #(delay);
        step_off_core_edges(0.2);
      end else begin
        // random start state; the first runs long enough at full step size to saturate
        scramble_registers();
        if (trial == 0) begin
          reg_write(ADDR_MU, 32'd0);
          reg_write(ADDR_LEAK, 32'd0);
          reg_write(ADDR_CTRL, 32'd0);
          reg_write(ADDR_BLIND_LEN, 32'hFFFF);
          reg_write(ADDR_GAMMA, 32'h7FFF);
        end
        dec_mode = 2;
        idle_mode = (trial == 0) ? 2 : 1;
        repeat ((trial == 0) ? 400 : 8 + $urandom % 40) @(posedge afe_clk);
        if ($urandom % 2) begin
          logic [31:0] data;
          axi_read(ADDR_COEF + 12'(4 * ($urandom % COEF_WORDS)), data);
        end
        #(real'($urandom % 125));
        step_off_core_edges(0.5);
      end
      minimum_reset(kind, sweep ? 0.0 : real'($urandom % 460), symbols);
    end
    if (sweep)
      note($sformatf("%0d core resets and %0d afe resets swept over a sample crossing, %0d replays, %0d decisions checked",
                     core_resets, afe_resets, replays_done, decisions_checked));
    else
      note($sformatf("%0d core resets of 500 ns and %0d afe resets of 40 ns from random traffic, %0d replays, %0d decisions checked",
                     core_resets, afe_resets, replays_done, decisions_checked));
  endtask

  // RESTARTS RUN
  // At most one order break fits in a symbol period, so 65,536 breaks take about 66 ms.
  task automatic check_order_count(input string what);
    logic [31:0] expected;
    int          idle;
    idle = order_idle_periods;
    wait (order_idle_periods >= idle + 2);
    if (order_breaks != order_goal) fatal($sformatf("break patterns gave %0d breaks for a goal of %0d", order_breaks, order_goal));
    expected = (order_breaks > 32'hFFFF) ? 32'hFFFF : 32'(order_breaks);
    axi_expect(ADDR_RESTARTS, expected, $sformatf("RESTARTS %s, %0d order breaks", what, order_breaks));
    axi_expect(ADDR_FRAMES, 32'(order_symbols), $sformatf("FRAMES %s, %0d whole symbols", what, order_symbols));
    note($sformatf("RESTARTS checked %s: %0d order breaks, %0d whole symbols", what, order_breaks, order_symbols));
  endtask

  task automatic run_restarts();
    int goals [0:5] = '{4096, 65534, 65535, 65536, 65537, 65600};
    watchdog_us = 70000.0;
    power_up();
    dec_mode = 2;
    order_model_on = 1'b1;
    order_goal = 0;
    idle_mode = 3;
    foreach (goals[i]) begin
      order_goal = goals[i];
      check_order_count((goals[i] < 65535) ? "below saturation" : "at saturation");
    end
    order_model_on = 1'b0;
    idle_mode = 0;
    wait_core_edges(200);
    reg_write(ADDR_CTRL, 32'h0000_0100);
    wait_init_done("CTRL.INIT after saturation", 1'b1, INIT_CYCLES + 200);
    check_after_init("CTRL.INIT after saturation");
  endtask

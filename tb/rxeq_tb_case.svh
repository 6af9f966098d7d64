  // CASE DATA
  string       case_name = "";
  logic [31:0] afe_mem [0:AFE_LINES_MAX-1];
  logic [15:0] dec_mem [0:DECISIONS_MAX-1];
  logic [32:0] coef_mem [0:COEF_WORDS-1];
  logic [32:0] trace_mem [0:TRACE_LINES_MAX-1];
  logic [32:0] summary_mem [0:7];
  logic [47:0] config_mem [0:CONFIG_MAX-1];
  logic [63:0] event_mem [0:EVENTS_MAX-1];

  int case_afe_lines = 0;
  int case_frames = 0;
  int case_restarts = 0;
  int case_decisions = 0;
  int case_first_dd = -1;
  int case_lanes = 4;
  int case_configs = 0;
  int case_events = 0;
  int case_lock_line = 0;
  int case_clean_symbols = 0;       // whole symbols in order from the lock line on
  int block_cycles = 18;            // B, cycles of one pair block

  int trace_taps [0:4] = '{0, 24, 47, 48, 71};

  function automatic logic [31:0] init_coefficient(input int tap);
    return (tap == 24) ? COEF_ONE : 32'd0;
  endfunction

  task automatic check_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fatal($sformatf("case file %s is missing", path));
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string dir;
    int    lines;
    if (case_name == name) return;
    case_name = name;
    dir = {"tests/cases/", name, "/"};
    foreach (afe_mem[i]) afe_mem[i] = 32'hFFFF_FFFF;
    foreach (dec_mem[i]) dec_mem[i] = 16'hFFFF;
    foreach (coef_mem[i]) coef_mem[i] = 33'h1_0000_0000;
    foreach (trace_mem[i]) trace_mem[i] = 33'h1_0000_0000;
    foreach (summary_mem[i]) summary_mem[i] = 33'h1_0000_0000;
    foreach (config_mem[i]) config_mem[i] = 48'hFFFF_FFFF_FFFF;
    foreach (event_mem[i]) event_mem[i] = 64'hFFFF_FFFF_FFFF_FFFF;
    check_file({dir, "summary.hex"});
    check_file({dir, "afe.hex"});
    check_file({dir, "dec.hex"});
    check_file({dir, "coef.hex"});
    check_file({dir, "trace.hex"});
    check_file({dir, "config.hex"});
    check_file({dir, "events.hex"});
    $readmemh({dir, "summary.hex"}, summary_mem);
    for (int i = 0; i < 6; i++)
      if (summary_mem[i][32]) fatal($sformatf("%ssummary.hex has fewer than 6 words", dir));
    case_afe_lines = int'(summary_mem[0][31:0]);
    case_frames = int'(summary_mem[1][31:0]);
    case_restarts = int'(summary_mem[2][31:0]);
    case_decisions = int'(summary_mem[3][31:0]);
    case_first_dd = (summary_mem[4][31:0] == 32'hFFFF_FFFF) ? -1 : int'(summary_mem[4][31:0]);
    case_lanes = int'(summary_mem[5][31:0]);
    if (case_afe_lines <= 0 || case_afe_lines > AFE_LINES_MAX) fatal($sformatf("%s: %0d afe lines", name, case_afe_lines));
    if (case_frames > FRAMES_MAX || 20 * case_frames > TRACE_LINES_MAX) fatal($sformatf("%s: %0d frames", name, case_frames));
    if (case_decisions != 4 * case_frames) fatal($sformatf("%s: %0d decisions for %0d frames", name, case_decisions, case_frames));
    if (case_lanes != 4 && case_lanes != 5) fatal($sformatf("%s: LANES %0d", name, case_lanes));
    block_cycles = (72 + case_lanes - 1) / case_lanes;

    $readmemh({dir, "afe.hex"}, afe_mem);
    for (int i = 0; i < case_afe_lines; i++) begin
      if (afe_mem[i][31:28] != 4'd0) fatal($sformatf("%safe.hex ends at line %0d of %0d", dir, i, case_afe_lines));
      if (afe_mem[i][27] != (i == case_afe_lines - 1)) fatal($sformatf("%safe.hex: end flag wrong at line %0d", dir, i));
    end
    $readmemh({dir, "dec.hex"}, dec_mem);
    for (int i = 0; i < case_decisions; i++) begin
      if (dec_mem[i][15:12] != 4'd0) fatal($sformatf("%sdec.hex ends at line %0d of %0d", dir, i, case_decisions));
      if (dec_mem[i][11] != (i == case_decisions - 1)) fatal($sformatf("%sdec.hex: end flag wrong at line %0d", dir, i));
      if (dec_mem[i][9:8] != 2'(i % 4)) fatal($sformatf("%sdec.hex: pair out of order at line %0d", dir, i));
    end
    $readmemh({dir, "coef.hex"}, coef_mem);
    foreach (coef_mem[i]) if (coef_mem[i][32]) fatal($sformatf("%scoef.hex has fewer than 288 words", dir));
    $readmemh({dir, "trace.hex"}, trace_mem);
    for (int i = 0; i < 20 * case_frames; i++)
      if (trace_mem[i][32]) fatal($sformatf("%strace.hex ends at line %0d of %0d", dir, i, 20 * case_frames));
    $readmemh({dir, "config.hex"}, config_mem);
    case_configs = -1;
    for (int i = 0; i < CONFIG_MAX; i++) begin
      if (config_mem[i][47:44] != 4'd0) break;
      if (config_mem[i][43:32] == 12'hFFF) begin
        case_configs = i;
        break;
      end
    end
    if (case_configs < 0) fatal($sformatf("%sconfig.hex has no end line", dir));
    $readmemh({dir, "events.hex"}, event_mem);
    case_events = -1;
    for (int i = 0; i < EVENTS_MAX; i++) begin
      if (event_mem[i][63:60] != 4'd0) break;
      if (event_mem[i][59:44] == 16'hFFFF) begin
        case_events = i;
        break;
      end
      if (i > 0 && event_mem[i][59:44] < event_mem[i-1][59:44]) fatal($sformatf("%sevents.hex is not in frame order", dir));
    end
    if (case_events < 0) fatal($sformatf("%sevents.hex has no end line", dir));

    // lock line and whole symbols after it
    case_lock_line = -1;
    for (int i = 1; i < case_afe_lines; i++)
      if (afe_mem[i][26] && afe_mem[i][25:24] == 2'd0 && afe_mem[i-1][26] && afe_mem[i-1][25:24] == 2'd3) begin
        case_lock_line = i;
        break;
      end
    if (case_lock_line < 0) fatal($sformatf("%s: the stream never locks", name));
    case_clean_symbols = 0;
    lines = case_lock_line;
    while (lines + 8 <= case_afe_lines) begin
      bit whole;
      whole = 1'b1;
      for (int j = 0; j < 8; j++)
        if (!afe_mem[lines + j][26] || afe_mem[lines + j][25:24] != 2'(j % 4)) whole = 1'b0;
      if (!whole) break;
      case_clean_symbols++;
      lines += 8;
    end
    build_schedule();
    note($sformatf("case %s: %0d afe lines, %0d frames, %0d restarts, first DD frame %0d, LANES %0d, %0d config writes, %0d events, lock at line %0d, %0d clean symbols",
                   name, case_afe_lines, case_frames, case_restarts, case_first_dd, case_lanes, case_configs,
                   case_events, case_lock_line, case_clean_symbols));
  endtask

  // REGISTER SCHEDULE PER FRAME
  bit sched_dd [0:FRAMES_MAX-1];
  bit sched_frozen [0:FRAMES_MAX-1];

  task automatic build_schedule();
    logic [31:0] ctrl, blind_len;
    bit          sticky;
    int          next_event, first_dd;
    ctrl = 32'd0;
    blind_len = BLIND_LEN_RESET;
    for (int i = 0; i < case_configs; i++) begin
      if (config_mem[i][43:32] == ADDR_CTRL) begin
        if (config_mem[i][8]) fatal("config.hex writes CTRL.INIT");
        ctrl = config_mem[i][31:0];
      end
      if (config_mem[i][43:32] == ADDR_BLIND_LEN) blind_len = config_mem[i][31:0] & 32'hFFFF;
    end
    sticky = 1'b0;
    next_event = 0;
    first_dd = -1;
    for (int m = 0; m < case_frames; m++) begin
      while (next_event < case_events && int'(event_mem[next_event][59:44]) <= m) begin
        if (event_mem[next_event][43:32] == ADDR_CTRL) begin
          if (event_mem[next_event][8]) fatal("events.hex writes CTRL.INIT");
          ctrl = event_mem[next_event][31:0];
        end
        if (event_mem[next_event][43:32] == ADDR_BLIND_LEN) blind_len = event_mem[next_event][31:0] & 32'hFFFF;
        next_event++;
      end
      if (m >= int'(blind_len)) sticky = 1'b1;
      sched_dd[m] = sticky || ctrl[1];
      sched_frozen[m] = ctrl[0];
      if (sched_dd[m] && first_dd < 0) first_dd = m;
    end
    if (first_dd != case_first_dd)
      fail($sformatf("case %s: the register writes give first DD frame %0d, summary.hex says %0d",
                     case_name, first_dd, case_first_dd));
  endtask

  // AFE DRIVER
  int  afe_edges = 0;                // afe_clk edges since afe_rst_n rose
  int  play_index = 0;
  int  play_end = 0;
  int  play_align_line = 0;
  int  play_phase = -1;              // capture count modulo 8 for play_align_line, or any
  int  play_blank_before = 0;        // lines below this index go out as lost samples
  bit  play_request = 1'b0;
  bit  playing = 1'b0;
  int  plays_finished = 0;
  int  idle_mode = 0;                // 0 lost samples, 1 random traffic, 2 whole full-scale symbols, 3 order breaks
  int  random_pair = 0;
  bit  probe_armed = 1'b0;
  bit  driven_valid = 1'b0;
  logic [1:0] driven_pair = 2'd0;
  bit  model_locked = 1'b0;          // lock of the AFE side as the stimulus implies
  int  model_lock_phase = 0;
  bit  prev_taken_pair3 = 1'b0;
  longint samples_driven = 0;

  function automatic int mod8(input int value);
    return ((value % 8) + 8) % 8;
  endfunction

  // ORDER BREAKS
  // Sample acceptance, run on every captured sample while order_model_on is set.
  bit order_model_on = 1'b0;
  bit order_hunting = 1'b1;
  int order_expected = 0;
  int order_breaks = 0;              // not saturated
  int order_symbols = 0;             // whole symbols accepted

  function automatic void order_model(input int position, input int pair);
    bit start;
    start = position == 0 && pair == 0;
    if (order_hunting) begin
      if (!start) return;
      order_hunting = 1'b0;
    end else if (position != order_expected || pair != position % 4) begin
      order_breaks++;
      if (!start) begin
        order_hunting = 1'b1;
        return;
      end
    end
    order_expected = (position + 1) % 8;
    if (position == 7) order_symbols++;
  endfunction

  // Break patterns, one per symbol period:
  //   0  positions 0 and 1 in order, a wrong pair at position 2, random samples after it
  //   1  positions 0 and 1 in order, position 2 lost, position 3, random samples after it
  //   2  positions 0 and 1 in order, the rest lost, so the next position 0 breaks the order
  //   3  a whole symbol
  //   4  pair 2 at position 0, random samples after it
  //   5  nothing
  // The goal caps the count: with one break left, a pattern that adds exactly one is
  // chosen, and with none left the periods are empty.
  int order_goal = 0;
  int order_kind = 2;
  int order_period = 0;
  int order_idle_periods = 0;
  int order_cycle [0:7] = '{0, 1, 2, 2, 2, 1, 2, 0};

  function automatic int order_pattern_kind();
    int remaining;
    remaining = order_goal - order_breaks;
    if (remaining <= 0) return 5;
    if (remaining == 1) begin
      if (order_hunting) return 0;
      return (order_expected == 0) ? 4 : 2;
    end
    if (order_period % 2048 == 1000) return 3;
    if (order_period % 2048 == 1001 && !order_hunting && order_expected == 0) return 4;
    return order_cycle[order_period % 8];
  endfunction

  function automatic logic [27:0] order_pattern_word(input int position);
    logic [27:0] word;
    if (position == 0) begin
      order_kind = order_pattern_kind();
      if (order_kind == 5) order_idle_periods++;
      else order_period++;
    end
    word = {2'b00, 2'(position % 4), 24'($urandom)};
    case (order_kind)
      0: begin
        if (position < 2) word[26] = 1'b1;
        if (position == 2) word[26:24] = 3'b111;
        if (position > 2) word[26:24] = 3'($urandom);
      end
      1: begin
        if (position < 2 || position == 3) word[26] = 1'b1;
        if (position > 3) word[26:24] = 3'($urandom);
      end
      2: if (position < 2) word[26] = 1'b1;
      3: word[26] = 1'b1;
      4: begin
        if (position == 0) word[26:24] = 3'b110;
        else word[26:24] = 3'($urandom);
      end
      default: ;
    endcase
    return word;
  endfunction

  always @(negedge afe_rst_n) begin
    afe_edges = 0;
    model_locked = 1'b0;
    prev_taken_pair3 = 1'b0;
  end

  always @(posedge afe_clk) begin
    logic [27:0] word;
    bit          valid;
    int          capture;

    // the word driven on the previous edge is captured on this one
    if (!afe_rst_n) afe_edges = 0;
    else afe_edges++;
    if (afe_rst_n && afe_edges >= 3) begin
      if (!model_locked && driven_valid && driven_pair == 2'd0 && prev_taken_pair3) begin
        model_locked = 1'b1;
        model_lock_phase = mod8(afe_edges);
      end
      prev_taken_pair3 = driven_valid && driven_pair == 2'd3;
      if (order_model_on && model_locked && driven_valid) order_model(mod8(afe_edges - model_lock_phase), driven_pair);
    end else begin
      prev_taken_pair3 = 1'b0;
    end

    // next word
    capture = afe_edges + 1;
    if (play_request && !playing && afe_rst_n && afe_edges >= 3) begin
      if (play_phase < 0 || mod8(capture + play_align_line - play_index) == play_phase) begin
        playing = 1'b1;
        play_request = 1'b0;
      end
    end
    word = 28'd0;
    if (playing) begin
      word = afe_mem[play_index][27:0];
      if (play_index < play_blank_before) word[26] = 1'b0;
      play_index++;
      if (play_index >= play_end) begin
        playing = 1'b0;
        plays_finished++;
      end
    end else if (probe_armed && (!afe_rst_n || afe_edges == 1)) begin
      word = {2'b01, 2'd3, 24'($urandom)};
    end else if (probe_armed && afe_edges == 2) begin
      word = {2'b01, 2'd0, 24'($urandom)};
      probe_armed = 1'b0;
    end else if (idle_mode == 1 && afe_rst_n && afe_edges >= 4) begin
      valid = ($urandom % 16) != 0;
      if (($urandom % 48) == 0) random_pair = $urandom % 4;
      word = {1'b0, valid, 2'(random_pair), 24'($urandom)};
      random_pair = (random_pair + 1) % 4;
    end else if (idle_mode == 2 && afe_rst_n && afe_edges >= 4) begin
      if (model_locked) random_pair = mod8(capture - model_lock_phase) % 4;
      word = {2'b01, 2'(random_pair), 24'($urandom)};
      random_pair = (random_pair + 1) % 4;
    end else if (idle_mode == 3 && afe_rst_n && afe_edges >= 4) begin
      if (model_locked) begin
        word = order_pattern_word(mod8(capture - model_lock_phase));
      end else begin
        word = {2'b01, 2'(random_pair), 24'($urandom)};
        random_pair = (random_pair + 1) % 4;
      end
    end
    afe_valid <= word[26];
    afe_pair <= word[25:24];
    afe_i <= word[23:12];
    afe_q <= word[11:0];
    driven_valid = word[26];
    driven_pair = word[25:24];
    if (word[26]) samples_driven++;
  end

  task automatic stop_stream();
    play_request = 1'b0;
    playing = 1'b0;
    idle_mode = 0;
  endtask

  // DECISION MONITOR
  longint last_ignored_frame_edge = -1;
  int     dec_mode = 0;              // 0 none allowed, 1 compare, 2 ignore, 3 compare if any
  int     dec_index = 0;
  int     dec_expected = 0;
  int     decisions_checked = 0;
  int     decisions_seen = 0;
  bit     dec_monitor_on = 1'b0;
  logic [1:0] dec_last_pair = 2'd0;
  logic [7:0] dec_last_data = 2'd0;
  longint last_dec_edge = -100;
  longint dec_edge [0:DECISIONS_MAX-1];
  longint frame_edge0 [0:FRAMES_MAX-1];
  int     frames_seen = 0;
  int     max_pair_spacing = 0;
  int     min_frame_spacing = 1 << 30;
  longint first_frame_edge = -1;
  longint last_frame_edge = -1;
  int     spaced_frames = 0;

  always @(posedge core_clk) begin
    longint at_edge;
    at_edge = edge_now();
    if (dec_monitor_on) begin
      if (!core_rst_n) begin
        if (dec_valid !== 1'b0 || dec_pair !== 2'd0 || dec_data !== 8'd0)
          fail($sformatf("decision port %b/%0d/0x%02h in core reset, expected zero", dec_valid, dec_pair, dec_data));
        dec_last_pair = 2'd0;
        dec_last_data = 8'd0;
      end else if (dec_valid === 1'b1) begin
        if (last_dec_edge == at_edge - 1) fail("dec_valid high in two consecutive cycles");
        last_dec_edge = at_edge;
        decisions_seen++;
        take_decision(at_edge, dec_pair, dec_data);
        dec_last_pair = dec_pair;
        dec_last_data = dec_data;
      end else begin
        if (dec_valid !== 1'b0) fail($sformatf("dec_valid is %b", dec_valid));
        if (dec_pair !== dec_last_pair || dec_data !== dec_last_data)
          fail($sformatf("dec_pair/dec_data changed to %0d/0x%02h while dec_valid was low (held %0d/0x%02h)",
                         dec_pair, dec_data, dec_last_pair, dec_last_data));
      end
    end
  end

  function automatic void take_decision(input longint at_edge, input logic [1:0] pair, input logic [7:0] data);
    int frame, spacing;
    if (dec_mode == 0) begin
      fail($sformatf("unexpected decision pair %0d data 0x%02h", pair, data));
      return;
    end
    if (dec_mode == 2) begin
      if (pair == 2'd0) last_ignored_frame_edge = at_edge;
      return;
    end
    if (dec_index >= dec_expected) begin
      fail($sformatf("decision %0d (pair %0d data 0x%02h) beyond the %0d of case %s", dec_index, pair, data,
                     dec_expected, case_name));
      dec_index++;
      return;
    end
    frame = dec_index / 4;
    if (pair !== 2'(dec_index % 4) || data !== dec_mem[dec_index][7:0])
      fail($sformatf("case %s frame %0d: decision pair %0d data 0x%02h, expected pair %0d data 0x%02h",
                     case_name, frame, pair, data, dec_index % 4, dec_mem[dec_index][7:0]));
    decisions_checked++;
    dec_edge[dec_index] = at_edge;
    if (dec_index % 4 == 0) begin
      frame_edge0[frame] = at_edge - longint'(block_cycles + 9);
      if (frame > 0) begin
        spacing = int'(at_edge - dec_edge[dec_index - 4]);
        if (spacing < 4 * block_cycles)
          fail($sformatf("frame %0d starts %0d cycles after frame %0d", frame, spacing, frame - 1));
        if (spacing < min_frame_spacing) min_frame_spacing = spacing;
      end
      if (first_frame_edge < 0) first_frame_edge = at_edge;
      last_frame_edge = at_edge;
      spaced_frames++;
      frames_seen = frame + 1;
    end else begin
      spacing = int'(at_edge - dec_edge[dec_index - 1]);
      if (spacing > max_pair_spacing) max_pair_spacing = spacing;
      if (spacing != block_cycles)
        fail($sformatf("frame %0d: pair %0d decision %0d cycles after pair %0d, expected %0d",
                       frame, dec_index % 4, spacing, dec_index % 4 - 1, block_cycles));
    end
    dec_index++;
  endfunction

  // REGISTER SETUP FOR A CASE
  int first_runtime_event = 0;

  task automatic apply_configuration();
    reg_write(ADDR_CTRL, 32'd0);
    reg_write(ADDR_MU, MU_RESET);
    reg_write(ADDR_BLIND_LEN, BLIND_LEN_RESET);
    reg_write(ADDR_GAMMA, GAMMA_RESET);
    reg_write(ADDR_LEAK, LEAK_RESET);
    for (int i = 0; i < case_configs; i++) reg_write(config_mem[i][43:32], config_mem[i][31:0]);
    first_runtime_event = 0;
    while (first_runtime_event < case_events && event_mem[first_runtime_event][59:44] == 16'd0) begin
      reg_write(event_mem[first_runtime_event][43:32], event_mem[first_runtime_event][31:0]);
      first_runtime_event++;
    end
  endtask

  // EVENTS DURING THE STREAM
  bit     events_aimed = 1'b0;          // land event k in cycle k of the frame before its target
  bit     replay_finished = 1'b0;
  int     events_limit = 0;             // events for frames below this are applied
  int     events_applied = 0;
  longint event_done_edge [0:EVENTS_MAX-1];
  int     event_aim_cycle [0:EVENTS_MAX-1];
  bit     aim_used [0:255];             // cycles taken, per value of bit 0 of the data

  task automatic apply_runtime_events();
    for (int k = first_runtime_event; k < case_events; k++) begin
      int          frame;
      logic [11:0] addr;
      logic [31:0] data;
      longint      done, target, predicted;
      int          period, cycle;
      bit          aborted;
      frame = int'(event_mem[k][59:44]);
      addr = event_mem[k][43:32];
      data = event_mem[k][31:0];
      event_done_edge[k] = -1;
      event_aim_cycle[k] = -1;
      if (frame >= events_limit) break;
      if (events_aimed && frame >= 2) begin
        while (frames_seen < frame - 1 && !replay_finished) @(posedge core_clk);
        if (frames_seen < frame - 1) break;
        period = (frame >= 3) ? int'(frame_edge0[frame - 2] - frame_edge0[frame - 3]) : 4 * block_cycles + 3;
        predicted = frame_edge0[frame - 2] + period;
        cycle = -1;
        for (int c = 0; c < period && c < 128 && cycle < 0; c++)
          if (!aim_used[128 * data[0] + c] && is_axi_edge(predicted + c)) cycle = c;
        if (cycle < 0) cycle = (k - first_runtime_event) % period;
        target = predicted + cycle;
        if (!is_axi_edge(target)) target = (cycle == period - 1) ? target - 1 : target + 1;
        if (target - predicted < 128) aim_used[128 * data[0] + int'(target - predicted)] = 1'b1;
        event_aim_cycle[k] = int'(target - predicted);
        wait_until_edge(target - 6);
        #1;
      end else begin
        while (frames_seen < frame && !replay_finished) @(posedge core_clk);
        if (frames_seen < frame) break;
      end
      axi_write_full(addr, data, 4'hF, done, aborted);
      if (aborted) break;
      event_done_edge[k] = done;
      events_applied++;
    end
  endtask

  int landing_cycles_seen [0:255];       // per value of bit 0 of the data

  task automatic check_event_landing();
    foreach (landing_cycles_seen[i]) landing_cycles_seen[i] = 0;
    for (int k = first_runtime_event; k < case_events; k++) begin
      int frame, cycle;
      longint done;
      frame = int'(event_mem[k][59:44]);
      done = event_done_edge[k];
      if (frame >= events_limit) break;
      if (done < 0) begin
        fail($sformatf("event %0d for frame %0d was not applied", k, frame));
        continue;
      end
      if (frame - 1 >= frames_seen) continue;
      cycle = int'(done - frame_edge0[frame - 1]);
      if (cycle < 0 || (frame < frames_seen && done >= frame_edge0[frame]))
        fail($sformatf("event %0d for frame %0d completed at cycle %0d of frame %0d, outside that frame",
                       k, frame, cycle, frame - 1));
      else if (cycle < 128) landing_cycles_seen[128 * event_mem[k][0] + cycle]++;
      if (events_aimed && event_aim_cycle[k] >= 0 && cycle != event_aim_cycle[k])
        note($sformatf("event %0d aimed at cycle %0d of frame %0d landed at cycle %0d", k, event_aim_cycle[k],
                       frame - 1, cycle));
    end
  endtask

  // STATUS AND COEFFICIENT POLLING
  bit     poll_status = 1'b0;
  bit     poll_coef = 1'b0;
  bit     poll_stop = 1'b0;
  bit     poll_running = 1'b0;
  int     status_focus_lo = -1;
  int     status_focus_hi = -1;
  int     status_reads = 0;
  bit     saw_dd_before = 1'b0;
  bit     saw_dd_at = 1'b0;
  int     trace_count = 0;
  longint trace_ar_edge [0:RECORDS_MAX-1];
  longint trace_r_edge [0:RECORDS_MAX-1];
  int     trace_pair [0:RECORDS_MAX-1];
  int     trace_slot [0:RECORDS_MAX-1];
  logic [31:0] trace_value [0:RECORDS_MAX-1];

  task automatic check_status_word(input logic [31:0] status, input string what);
    int frames16, frame;
    if (status[15:3] != 13'd0) fail($sformatf("%s: STATUS 0x%08h has unlisted bits set", what, status));
    if (status[0]) fail($sformatf("%s: STATUS.INIT_BUSY set while the stream runs", what));
    frames16 = int'(status[31:16]);
    if (frames16 == 0 || frames16 > case_frames) return;
    frame = frames16 - 1;
    if (status[1] != sched_dd[frame])
      fail($sformatf("%s: STATUS.DD %b with %0d frames started, expected %b", what, status[1], frames16, sched_dd[frame]));
    if (status[2] != sched_frozen[frame])
      fail($sformatf("%s: STATUS.FROZEN %b with %0d frames started, expected %b", what, status[2], frames16,
                     sched_frozen[frame]));
    if (case_first_dd > 0 && frame == case_first_dd - 1 && !status[1]) saw_dd_before = 1'b1;
    if (case_first_dd >= 0 && frame == case_first_dd && status[1]) saw_dd_at = 1'b1;
  endtask

  task automatic record_coef_read(input int pair, input int slot);
    logic [31:0] data;
    longint      ar_edge, r_edge;
    bit          aborted;
    axi_read_full(ADDR_COEF + 12'(4 * (72 * pair + trace_taps[slot])), data, ar_edge, r_edge, aborted);
    if (aborted || trace_count >= RECORDS_MAX) return;
    trace_ar_edge[trace_count] = ar_edge;
    trace_r_edge[trace_count] = r_edge;
    trace_pair[trace_count] = pair;
    trace_slot[trace_count] = slot;
    trace_value[trace_count] = data;
    trace_count++;
  endtask

  task automatic poller();
    logic [31:0] data;
    poll_running = 1'b1;
    while (!poll_stop) begin
      if (poll_status) begin
        axi_read(ADDR_STATUS, data);
        if (!poll_stop) begin
          check_status_word(data, "status poll");
          status_reads++;
        end
      end
      if (poll_coef && !poll_stop && !(frames_seen >= status_focus_lo && frames_seen <= status_focus_hi))
        record_coef_read($urandom % 4, $urandom % 5);
      if (!poll_status && !poll_coef) @(posedge axi_clk_out);
    end
    poll_running = 1'b0;
  endtask

  task automatic stop_poller();
    poll_stop = 1'b1;
    wait (!poll_running);
    poll_stop = 1'b0;
  endtask

  // Coefficient value that frame m's filter used; frame case_frames stands for the final state.
  function automatic logic [31:0] traced_value(input int frame, input int pair, input int slot);
    if (frame >= case_frames) return coef_mem[72 * pair + trace_taps[slot]][31:0];
    return trace_mem[20 * frame + 5 * pair + slot][31:0];
  endfunction

  int trace_checked = 0;
  int trace_max_wait = 0;

  // A read returns the word of the first filter read after its request. Filter reads
  // within a few cycles of the AR handshake may fall on either side.
  task automatic check_trace_records(input int frames_done, input int wait_limit);
    for (int r = 0; r < trace_count; r++) begin
      int     pair, slot, row, first, last;
      longint ar_edge;
      bit     ok;
      string  expected;
      pair = trace_pair[r];
      slot = trace_slot[r];
      row = trace_taps[slot] / case_lanes;
      ar_edge = trace_ar_edge[r];
      first = 0;
      while (first < frames_done && frame_edge0[first] + block_cycles * pair + row < ar_edge) first++;
      last = first;
      while (last < frames_done && frame_edge0[last] + block_cycles * pair + row <= ar_edge + 8) last++;
      ok = 1'b0;
      expected = "";
      for (int m = first; m <= last; m++) begin
        if (trace_value[r] === traced_value(m, pair, slot)) ok = 1'b1;
        expected = {expected, $sformatf(" frame %0d 0x%08h", m, traced_value(m, pair, slot))};
      end
      if (!ok)
        fail($sformatf("coefficient read pair %0d tap %0d (AR edge %0d) returned 0x%08h, expected%s",
                       pair, trace_taps[slot], ar_edge, trace_value[r], expected));
      if (int'(trace_r_edge[r] - ar_edge) > trace_max_wait) trace_max_wait = int'(trace_r_edge[r] - ar_edge);
      if (wait_limit > 0 && trace_r_edge[r] - ar_edge > wait_limit)
        fail($sformatf("coefficient read pair %0d tap %0d waited %0d cycles", pair, trace_taps[slot],
                       trace_r_edge[r] - ar_edge));
      trace_checked++;
    end
    trace_count = 0;
  endtask

  // REPLAY
  int  replay_symbols = 0;              // frames the replay gives
  int  replays_done = 0;

  // Plays the case from a fresh init. Lines before the lock go out as lost samples when
  // the AFE side is still locked, and the lock line lands on the given phase.
  task automatic replay_case(input int phase, input bit keep_lock, input int symbols, input bit coef_poll,
                             input bit status_poll);
    int limit_lines;
    if (symbols > 0 && symbols > case_clean_symbols)
      fatal($sformatf("case %s has only %0d clean symbols, %0d asked", case_name, case_clean_symbols, symbols));
    replay_symbols = (symbols > 0) ? symbols : case_frames;
    limit_lines = (symbols > 0) ? case_lock_line + 8 * symbols : case_afe_lines;
    events_limit = replay_symbols;

    apply_configuration();
    dec_index = 0;
    dec_expected = 4 * replay_symbols;
    frames_seen = 0;
    first_frame_edge = -1;
    spaced_frames = 0;
    replay_finished = 1'b0;
    trace_count = 0;
    foreach (aim_used[i]) aim_used[i] = 1'b0;
    foreach (event_done_edge[i]) event_done_edge[i] = -1;
    foreach (event_aim_cycle[i]) event_aim_cycle[i] = -1;
    dec_mode = 1;

    poll_status = status_poll;
    poll_coef = coef_poll;
    fork
      apply_runtime_events();
    join_none
    if (status_poll || coef_poll) begin
      fork
        poller();
      join_none
    end

    play_index = keep_lock ? case_lock_line : 0;
    play_blank_before = keep_lock ? case_lock_line : 0;
    play_end = limit_lines;
    play_align_line = case_lock_line;
    play_phase = phase;
    begin
      int finished;
      finished = plays_finished;
      play_request = 1'b1;
      while (plays_finished == finished) @(posedge core_clk);
    end

    // decisions drain
    begin
      int idle;
      idle = 0;
      while (dec_index < dec_expected && idle < 4000) begin
        int previous;
        previous = dec_index;
        @(posedge core_clk);
        idle = (dec_index == previous) ? idle + 1 : 0;
      end
    end
    replay_finished = 1'b1;
    if (dec_index < dec_expected)
      fail($sformatf("case %s: %0d of %0d decisions arrived", case_name, dec_index, dec_expected));
    if (status_poll || coef_poll) stop_poller();
    wait (!write_busy);
    wait_core_edges(60);
    dec_mode = 0;
    replays_done++;
  endtask

  // One process runs every replay, so that its code is not repeated at every call.
  bit replay_request = 1'b0;
  bit replay_complete = 1'b0;
  int request_phase = -1;
  bit request_keep_lock = 1'b0;
  int request_symbols = 0;
  bit request_coef_poll = 1'b0;
  bit request_status_poll = 1'b0;
  bit request_all_words = 1'b0;

  initial begin : replay_engine
    forever begin
      wait (replay_request);
      replay_request = 1'b0;
      replay_case(request_phase, request_keep_lock, request_symbols, request_coef_poll, request_status_poll);
      check_final_state(request_all_words);
      replay_complete = 1'b1;
    end
  end

  task automatic replay_and_check(input int phase, input bit keep_lock, input int symbols, input bit coef_poll,
                                  input bit status_poll, input bit all_words);
    request_phase = phase;
    request_keep_lock = keep_lock;
    request_symbols = symbols;
    request_coef_poll = coef_poll;
    request_status_poll = status_poll;
    request_all_words = all_words;
    replay_complete = 1'b0;
    replay_request = 1'b1;
    wait (replay_complete);
  endtask

  // FINAL STATE
  task automatic check_final_state(input bit all_words);
    logic [31:0] data;
    int          frames;
    frames = replay_symbols;
    axi_expect(ADDR_FRAMES, 32'(frames), {"FRAMES after case ", case_name});
    axi_expect(ADDR_RESTARTS, (frames == case_frames) ? 32'(case_restarts) : 32'd0, {"RESTARTS after case ", case_name});
    axi_read(ADDR_STATUS, data);
    if (frames == case_frames && !summary_mem[7][32] && data !== summary_mem[7][31:0])
      fail($sformatf("STATUS after case %s is 0x%08h, summary.hex gives 0x%08h", case_name, data, summary_mem[7][31:0]));
    if (data[0] || data[31:16] != 16'(frames) || (frames > 0 && (data[1] != sched_dd[frames - 1] ||
        data[2] != sched_frozen[frames - 1])))
      fail($sformatf("STATUS after case %s is 0x%08h (frames %0d, DD %b, FROZEN %b expected)", case_name, data,
                     frames, sched_dd[frames - 1], sched_frozen[frames - 1]));
    if (all_words && frames == case_frames) begin
      int mismatches = 0;
      for (int w = 0; w < COEF_WORDS; w++) begin
        axi_read(ADDR_COEF + 12'(4 * w), data);
        if (data !== coef_mem[w][31:0]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("case %s final coefficient pair %0d tap %0d: 0x%08h, expected 0x%08h", case_name,
                           w / 72, w % 72, data, coef_mem[w][31:0]));
        end
      end
      if (mismatches > 8) fail($sformatf("case %s: %0d final coefficients differ", case_name, mismatches));
      note($sformatf("case %s: 288 final coefficients compared", case_name));
    end else begin
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 5; s++) begin
          axi_read(ADDR_COEF + 12'(4 * (72 * p + trace_taps[s])), data);
          if (data !== traced_value(frames, p, s))
            fail($sformatf("case %s after %0d frames: pair %0d tap %0d is 0x%08h, expected 0x%08h", case_name,
                           frames, p, trace_taps[s], data, traced_value(frames, p, s)));
        end
    end
  endtask

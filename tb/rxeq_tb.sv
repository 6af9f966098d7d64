`timescale 1ns/1ps

module rxeq_tb;

  // SIZES AND REGISTER MAP
  localparam int AFE_LINES_MAX   = 1 << 18;
  localparam int DECISIONS_MAX   = 1 << 16;
  localparam int TRACE_LINES_MAX = 20 * 16384;
  localparam int FRAMES_MAX      = 16384;
  localparam int CONFIG_MAX      = 256;
  localparam int EVENTS_MAX      = 4096;
  localparam int COEF_WORDS      = 288;
  localparam int RECORDS_MAX     = 1 << 14;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_MU        = 12'h00C;
  localparam logic [11:0] ADDR_BLIND_LEN = 12'h010;
  localparam logic [11:0] ADDR_GAMMA     = 12'h014;
  localparam logic [11:0] ADDR_LEAK      = 12'h018;
  localparam logic [11:0] ADDR_RESTARTS  = 12'h01C;
  localparam logic [11:0] ADDR_FRAMES    = 12'h020;
  localparam logic [11:0] ADDR_COEF      = 12'h400;

  localparam logic [31:0] ID_VALUE        = 32'h5258_4551;
  localparam logic [31:0] MU_RESET        = 32'h0000_0504;
  localparam logic [31:0] BLIND_LEN_RESET = 32'd4096;
  localparam logic [31:0] GAMMA_RESET     = 32'd5440;
  localparam logic [31:0] LEAK_RESET      = 32'h0000_0104;
  localparam logic [31:0] COEF_ONE        = 32'h4000_0000;

  localparam int INIT_CYCLES = 256;

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        afe_clk = 1'b0;
  logic        afe_rst_n = 1'b0;
  logic        afe_valid = 1'b0;
  logic [1:0]  afe_pair = 2'd0;
  logic [11:0] afe_i = 12'd0;
  logic [11:0] afe_q = 12'd0;
  logic        dec_valid;
  logic [1:0]  dec_pair;
  logic [7:0]  dec_data;
  logic        axi_clk_out;
  logic [11:0] s_axi_awaddr = 12'd0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = 12'd0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = 9'd0;
  logic [8:0]  scan_out;

  rxeq dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .afe_clk       (afe_clk),
    .afe_rst_n     (afe_rst_n),
    .afe_valid     (afe_valid),
    .afe_pair      (afe_pair),
    .afe_i         (afe_i),
    .afe_q         (afe_q),
    .dec_valid     (dec_valid),
    .dec_pair      (dec_pair),
    .dec_data      (dec_data),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SELECTION AND ERROR COUNT
  string test_name = "workload";
  int    errors = 0;
  int    errors_shown = 40;
  int    seed = 1;

  // $realtime is copied to a variable first: used directly inside an expression it loses its
  // fraction in this Verilator version.
  function automatic real now_ns();
    real now;
    now = $realtime;
    return now;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= errors_shown) $display("%12.3f ns  ERROR %s", $realtime, message);
    if (errors == errors_shown) $display("%12.3f ns  further errors are counted but not shown", $realtime);
  endfunction

  task automatic fatal(input string message);
    fail(message);
    $display("BENCH FAIL %s (%0d errors)", message, errors);
    $finish;
  endtask

  function automatic void note(input string message);
    $display("%12.3f ns  %s", $realtime, message);
  endfunction

  // CLOCKS
  real    core_period = 13.333;
  longint core_period_ps = 13333;
  longint core_low_ps = 6667;
  longint core_high_ps = 6666;
  real    afe_period = 125.0;
  real    afe_offset = 41.0;
  bit     afe_line_locked = 1'b0;        // afe_clk at exactly 75 / 8 core periods

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period));
    core_period_ps = longint'(core_period * 1000.0);
    core_high_ps = core_period_ps / 2;
    core_low_ps = core_period_ps - core_high_ps;
    forever begin
      #(real'(core_low_ps) / 1000.0) core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  // Edges are placed on an absolute grid so that a period that is not a whole
  // number of picoseconds does not drift.
  initial begin : afe_clock
    longint n;
    real    rise;
    string  name;
    real    period_arg;
    n = 0;
    if ($value$plusargs("test=%s", name) && name == "freeze") afe_line_locked = 1'b1;
    if (afe_line_locked) begin
      period_arg = 13.333;
      void'($value$plusargs("period_ns=%f", period_arg));
      afe_period = period_arg * 75.0 / 8.0;
    end
    forever begin
      rise = afe_offset + real'(n) * afe_period;
      #(rise - now_ns()) afe_clk = 1'b1;
      #(rise + afe_period / 2.0 - now_ns()) afe_clk = 1'b0;
      n++;
    end
  end

  // Index of the last core_clk rising edge at or before now, counted from zero.
  function automatic longint edge_now();
    longint now_ps;
    now_ps = longint'(now_ns() * 1000.0);
    if (now_ps < core_low_ps) return -1;
    return (now_ps - core_low_ps) / core_period_ps;
  endfunction

  task automatic wait_core_edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_edge(input longint at_edge);
    while (edge_now() < at_edge) @(posedge core_clk);
  endtask

  // Delay to a time at least margin ns away from every core_clk edge.
  task automatic step_off_core_edges(input real margin);
    longint now_ps, phase_ps, margin_ps;
    now_ps = longint'(now_ns() * 1000.0);
    margin_ps = longint'(margin * 1000.0);
    phase_ps = (now_ps - core_low_ps) % core_period_ps;
    if (phase_ps < 0) phase_ps += core_period_ps;
    if (phase_ps < margin_ps) #(real'(margin_ps - phase_ps) / 1000.0);
    else if (phase_ps > core_period_ps - margin_ps) #(real'(core_period_ps - phase_ps + margin_ps) / 1000.0);
  endtask

  // Delay to the middle of the current core_clk cycle.
  task automatic step_to_mid_cycle();
    longint now_ps, phase_ps;
    now_ps = longint'(now_ns() * 1000.0);
    phase_ps = (now_ps - core_low_ps) % core_period_ps;
    if (phase_ps < 0) phase_ps += core_period_ps;
    if (phase_ps <= core_period_ps / 2) #(real'(core_period_ps / 2 - phase_ps) / 1000.0);
    else #(real'(core_period_ps + core_period_ps / 2 - phase_ps) / 1000.0);
  endtask

  `include "rxeq_tb_axi.svh"
  `include "rxeq_tb_case.svh"
  `include "rxeq_tb_resets.svh"
  `include "rxeq_tb_runs.svh"

  // WATCHDOG
  real watchdog_us = 20000.0;

  initial begin : watchdog
    forever begin
      #1000;
      if (now_ns() > watchdog_us * 1000.0) begin
        $display("%12.3f ns  ERROR watchdog expired in run %s", $realtime, test_name);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  // MAIN
  // Each run has its own process, which keeps the generated code of every process small.
  int run_started = 0;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors_shown=%d", errors_shown));
    void'($urandom(seed));
    note($sformatf("run %s, core_clk %0.3f ns, afe_clk %0.6f ns", test_name, core_period, afe_period));
    case (test_name)
      "workload", "blind", "fext", "faults", "freeze", "overload": load_case(test_name);
      default: load_case("short");
    endcase
    case (test_name)
      "workload":                            run_started = 1;
      "blind", "fext", "faults", "overload": run_started = 2;
      "freeze":                              run_started = 3;
      "axi":                                 run_started = 4;
      "reset_core":                          run_started = 5;
      "reset_afe":                           run_started = 6;
      "reset_min":                           run_started = 7;
      "reset_fifo":                          run_started = 8;
      "restarts":                            run_started = 9;
      default:                               fatal($sformatf("unknown test %s", test_name));
    endcase
  end

  initial begin : workload_run
    wait (run_started == 1);
    run_workload();
    finish_run();
  end

  initial begin : case_run
    wait (run_started == 2);
    run_plain_case();
    finish_run();
  end

  initial begin : freeze_run
    wait (run_started == 3);
    run_freeze();
    finish_run();
  end

  initial begin : axi_run
    wait (run_started == 4);
    run_axi();
    finish_run();
  end

  initial begin : reset_run
    wait (run_started == 5 || run_started == 6);
    run_reset_positions(run_started == 5);
    finish_run();
  end

  initial begin : minimum_reset_run
    wait (run_started == 7 || run_started == 8);
    run_reset_minimum(run_started == 8);
    finish_run();
  end

  initial begin : restarts_run
    wait (run_started == 9);
    run_restarts();
    finish_run();
  end

  task automatic finish_run();
    wait_core_edges(20);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

endmodule

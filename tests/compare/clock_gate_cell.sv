// Behavioural model of the scan-enabled clock gating cell for Verilator.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule

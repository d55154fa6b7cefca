module btb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  output logic core_rst_n,
  output logic core_reset,
  output logic cfg_reset
);

  logic cfg_rst_n_sync;

  // the banks register core_rst_n at their pins, one cycle behind the top
  btb_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  btb_sync u_cfg_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign core_reset = ~core_rst_n;
  assign cfg_reset = ~cfg_rst_n_sync;

endmodule

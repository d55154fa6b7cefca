module btb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  output logic core_rst_n,
  output logic core_reset,
  output logic core_reset_pending,
  output logic cfg_reset,
  output logic port_reset_core
);

  logic core_rst_n_sync;
  logic core_reset_q;
  logic cfg_rst_n_sync;
  logic cfg_rst_n_core;

  btb_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  // one more stage, so that upd_ready can fall a cycle before the reset acts
  always_ff @(posedge clk) begin
    core_reset_q <= ~core_rst_n_sync;
  end

  btb_sync u_cfg_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  // the register-port reset as the core sees it, from the pin, so that it is known in clk
  // even before cfg_clk has run
  btb_sync u_port_sync (
    .clk (clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_core)
  );

  assign core_reset = core_reset_q;
  assign core_reset_pending = ~core_rst_n_sync;

  // the banks register core_rst_n at their pins, one cycle behind the top
  assign core_rst_n = ~core_reset_q;
  assign cfg_reset = ~cfg_rst_n_sync;
  assign port_reset_core = ~cfg_rst_n_core;

endmodule

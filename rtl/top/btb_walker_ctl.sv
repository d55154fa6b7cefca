module btb_walker_ctl (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic [31:0]      dead_mask,
  input  logic [3:0]       bank_done,
  input  logic             indirect_done,
  output logic             sweep_start,
  output logic             clear_pass,
  output logic             pass_active,
  output logic [31:0]      pass_mask,
  output logic [31:0]      release_mask,
  output logic             pass_end,
  output logic [4:0][31:0] sweep_length
);

  logic        start;
  logic [4:0]  done;
  logic [4:0]  done_seen;
  logic [4:0]  done_now;
  logic [4:0]  first_done;
  logic        cycles_enable;
  logic        cycles_clk;
  logic [31:0] pass_cycles;

  assign done = {indirect_done, bank_done};
  assign done_now = done_seen | done;
  assign first_done = {5{pass_active}} & done & ~done_seen;

  // pass start and end
  assign start = ~pass_active & (|dead_mask);
  assign pass_end = pass_active & (&done_now);
  assign release_mask = {32{pass_end}} & pass_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_start <= 1'b0;
      clear_pass <= 1'b1;
      pass_active <= 1'b0;
      pass_mask <= '0;
      done_seen <= '0;
    end else begin
      sweep_start <= start;
      if (start) begin
        pass_active <= 1'b1;
        pass_mask <= dead_mask;
      end else if (pass_end) begin
        clear_pass <= 1'b0;
        pass_active <= 1'b0;
        pass_mask <= '0;
        done_seen <= '0;
      end else if (pass_active) begin
        done_seen <= done_now;
      end
    end
  end

  // pass length
  assign cycles_enable = start | pass_active | reset;

  btb_clock_gate u_cycles_gate (
    .clk       (clk),
    .enable    (cycles_enable),
    .test_mode (test_mode),
    .gated_clk (cycles_clk)
  );

  always_ff @(posedge cycles_clk) begin
    if (reset) begin
      pass_cycles <= '0;
    end else if (start) begin
      pass_cycles <= 32'd1;
    end else begin
      pass_cycles <= pass_cycles + 32'd1;
    end
  end

  for (genvar unit = 0; unit < 5; unit++) begin : g_length
    logic        length_enable;
    logic        length_clk;
    logic [31:0] length;

    assign length_enable = first_done[unit] | reset;

    btb_clock_gate u_gate (
      .clk       (clk),
      .enable    (length_enable),
      .test_mode (test_mode),
      .gated_clk (length_clk)
    );

    always_ff @(posedge length_clk) begin
      if (reset) begin
        length <= '0;
      end else begin
        length <= pass_cycles;
      end
    end

    assign sweep_length[unit] = length;
  end

endmodule

module btb_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [1:0]  events,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] count
);

  logic count_enable;
  logic count_clk;

  assign count_enable = reset | write | (|events);

  btb_clock_gate u_gate (
    .clk       (clk),
    .enable    (count_enable),
    .test_mode (test_mode),
    .gated_clk (count_clk)
  );

  // a write in the cycle of an event wins and the event is lost
  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else if (write) begin
      count <= write_data;
    end else if (&events) begin
      count <= count + 32'd2;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule

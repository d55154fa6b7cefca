module btb_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        test_mode,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        core_ack,
  input  logic [31:0] core_read_data
);

  logic request_enable;
  logic request_clk;
  logic ack_sync;
  logic ack_stale;
  logic ack_seen;
  logic read_enable;
  logic read_clk;

  // request, with its fields held from the rising edge
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  assign request_enable = (cfg_req & ~request) | cfg_reset;

  btb_clock_gate u_request_gate (
    .clk       (cfg_clk),
    .enable    (request_enable),
    .test_mode (test_mode),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (cfg_reset) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // acknowledge
  btb_sync u_ack_sync (
    .clk (cfg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  // the synchronizer has no reset, so an acknowledge still in it when the
  // reset ends is ignored until it has been seen low
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      ack_stale <= 1'b1;
    end else begin
      ack_stale <= ack_stale & ack_sync;
    end
  end

  assign ack_seen = ack_sync & ~ack_stale;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= ack_seen;
    end
  end

  // read data taken as the acknowledge rises, zero while it is low
  assign read_enable = (ack_seen ^ cfg_ack) | cfg_reset;

  btb_clock_gate u_read_gate (
    .clk       (cfg_clk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (cfg_reset) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= {32{ack_seen}} & core_read_data;
    end
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode runs both clocks at 10 ns, so the register port shares the core clock
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  btb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (clk),
    .cfg_rst_n      (rst_n),
    .lookup_valid_0 (1'b0),
    .lookup_addr_0  ('0),
    .lookup_valid_1 (1'b0),
    .lookup_addr_1  ('0),
    .upd_valid      (1'b0),
    .upd_pc         ('0),
    .upd_target     ('0),
    .upd_type       ('0),
    .ctx_valid      (1'b0),
    .ctx_vmid       ('0),
    .ctx_asid       ('0),
    .cfg_req        (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  btb_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (1'b0),
    .req_set     ('0),
    .req_tag     ('0),
    .req_offset  ('0),
    .req_ctx     ('0),
    .req_dead    (1'b0),
    .upd_valid   (1'b0),
    .upd_set     ('0),
    .upd_tag     ('0),
    .upd_offset  ('0),
    .upd_ctx     ('0),
    .upd_type    ('0),
    .upd_target  ('0),
    .sweep_start (1'b0),
    .sweep_clear (1'b0),
    .sweep_mask  ('0),
    .sweep_dead  ('0)
  );
`endif

  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h04c11db7 : 32'h0);
  endfunction

  int length [CHAINS];
  bit inversion [CHAINS];
  bit traced [CHAINS];
  logic [31:0] source [CHAINS];
  logic [31:0] expected [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    string path;
    int file;
    int port;
    int flops;
    int invert;
    int cycles;
    int failures;

    // chain lengths and inversions from the netlist trace
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(file, "%d %d %d", port, flops, invert) == 3) begin
      if (port < 0 || port >= CHAINS || traced[port]) $fatal(1, "bad chain line for port %0d", port);
      length[port] = flops;
      inversion[port] = invert[0];
      traced[port] = 1'b1;
    end
    $fclose(file);

    // every chain gets its own pattern of its length plus the margin, and the clocks run
    // until the whole pattern has come out
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!traced[c]) $fatal(1, "chain %0d was not traced", c);
      source[c] = 32'h1 + 32'h9e3779b9 * (c + 1);
      expected[c] = source[c];
      first_wrong[c] = -1;
      if (2 * length[c] + MARGIN > cycles) cycles = 2 * length[c] + MARGIN;
    end

    // reset with the clock gates open
    test_mode = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // shift
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && compared[c] < length[c] + MARGIN) begin
          if (scan_out[c] !== (expected[c][31] ^ inversion[c])) begin
            if (wrong[c] == 0) first_wrong[c] = compared[c];
            wrong[c]++;
          end
          compared[c]++;
          expected[c] = step(expected[c]);
        end
        scan_in[c] = source[c][31];
        source[c] = step(source[c]);
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0 && compared[c] == length[c] + MARGIN) begin
        $display("chain %0d length %0d inversion %0d PASS %0d bits", c, length[c], inversion[c], compared[c]);
      end else begin
        $display("chain %0d length %0d inversion %0d FAIL %0d of %0d bits wrong, first at bit %0d",
                 c, length[c], inversion[c], wrong[c], compared[c], first_wrong[c]);
        failures++;
      end
    end
    if (failures) $fatal(1, "SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module btb_xcheck_tb;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        lookup_valid_0 = 1'b0;
  logic [47:0] lookup_addr_0 = '0;
  logic        lookup_valid_1 = 1'b0;
  logic [47:0] lookup_addr_1 = '0;
  logic        upd_valid = 1'b0;
  logic [47:0] upd_pc = '0;
  logic [47:0] upd_target = '0;
  logic [1:0]  upd_type = '0;
  logic        ctx_valid = 1'b0;
  logic [15:0] ctx_vmid = '0;
  logic [15:0] ctx_asid = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;

  wire         pred_valid_0;
  wire         pred_hit_0;
  wire         pred_replay_0;
  wire [1:0]   pred_type_0;
  wire [3:0]   pred_offset_0;
  wire [47:0]  pred_target_0;
  wire         pred_valid_1;
  wire         pred_hit_1;
  wire         pred_replay_1;
  wire [1:0]   pred_type_1;
  wire [3:0]   pred_offset_1;
  wire [47:0]  pred_target_1;
  wire         upd_ready;
  wire         cfg_ack;
  wire [31:0]  cfg_rdata;
  wire [19:0]  scan_out;

  btb_top dut (.*);

  always #0.588 clk = ~clk;
  always #5.0 cfg_clk = ~cfg_clk;

  // control outputs that must be known from the first edge after reset
  wire [7:0] control = {pred_valid_0, pred_hit_0, pred_replay_0,
                        pred_valid_1, pred_hit_1, pred_replay_1,
                        upd_ready, cfg_ack};

  integer cycle;
  integer errors = 0;
  integer checked = 0;
  logic   checking = 1'b0;

  always @(negedge clk)
    if (checking) begin
      checked = checked + 1;
      if ((^control) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK unknown control output at %0t: valid/hit/replay %b%b%b %b%b%b upd_ready %b cfg_ack %b",
                   $time, pred_valid_0, pred_hit_0, pred_replay_0,
                   pred_valid_1, pred_hit_1, pred_replay_1, upd_ready, cfg_ack);
      end
    end

  initial begin
    repeat (3) @(posedge cfg_clk);
    repeat (8) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // internal reset ends two edges after release
    repeat (2) @(posedge clk);
    #0.1;
    checking = 1'b1;

    // lookups over unknown macro contents while the clearing pass runs
    for (cycle = 0; cycle < 1200; cycle = cycle + 1) begin
      lookup_valid_0 = 1'b1;
      lookup_addr_0 = {24'h0, cycle[15:0], 1'b0, cycle[1:0], 5'h00};
      lookup_valid_1 = cycle[0];
      lookup_addr_1 = {24'h1, cycle[15:0], 1'b0, cycle[1:0] + 2'd1, 5'h00};
      ctx_valid = (cycle == 5);
      ctx_vmid = 16'h0001;
      ctx_asid = 16'h0002;
      upd_valid = (cycle > 700) && cycle[2];
      upd_pc = {24'h0, cycle[15:0], 1'b0, cycle[1:0], 5'h06};
      upd_target = {24'h0, cycle[15:0], 8'h80};
      upd_type = cycle[4:3];
      @(posedge clk);
      #0.1;
    end

    lookup_valid_0 = 1'b0;
    lookup_valid_1 = 1'b0;
    upd_valid = 1'b0;
    repeat (20) @(posedge clk);

    if (errors == 0 && checked > 1000)
      $display("XCHECK PASS: %0d cycles with every control output known", checked);
    else
      $display("XCHECK FAIL: %0d unknown cycles out of %0d", errors, checked);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module btb_xcheck_tb;

  // +core_first releases the core reset before cfg_clk first rises, and the port reset later
  logic        core_first = $test$plusargs("core_first");

  logic        clk = 1'b0;
  logic        cfg_clk = core_first;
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

  // cfg_clk high at power-up in the core-first order, first rising at 9.6 ns
  initial begin
    #(core_first ? 4.6 : 5.0);
    forever begin
      cfg_clk = ~cfg_clk;
      #5.0;
    end
  end

  // control outputs that must be known from the first edge after each reset
  wire [6:0] control = {pred_valid_0, pred_hit_0, pred_replay_0,
                        pred_valid_1, pred_hit_1, pred_replay_1,
                        upd_ready};

  integer cycle;
  integer errors = 0;
  integer checked = 0;
  integer failures = 0;
  integer cfg_edges = 0;
  logic   checking = 1'b0;
  logic   port_checking = 1'b0;
  logic   reads_done = 1'b0;

  always @(posedge cfg_clk)
    cfg_edges = cfg_edges + 1;

  always @(negedge clk)
    if (checking) begin
      checked = checked + 1;
      if ((^control) === 1'bx || (port_checking && cfg_ack === 1'bx)) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XCHECK unknown control output at %0t: valid/hit/replay %b%b%b %b%b%b upd_ready %b cfg_ack %b",
                   $time, pred_valid_0, pred_hit_0, pred_replay_0,
                   pred_valid_1, pred_hit_1, pred_replay_1, upd_ready, cfg_ack);
      end
    end

  // one register read through the handshake, which must return the expected value
  task automatic read_register(input logic [7:0] address, input logic [31:0] expected);
    integer waited;
    logic [31:0] value;
    @(posedge cfg_clk);
    #0.1;
    cfg_write = 1'b0;
    cfg_addr = address;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 20) begin
      @(posedge cfg_clk);
      #0.1;
      waited = waited + 1;
    end
    value = cfg_rdata;
    cfg_req = 1'b0;
    if (cfg_ack !== 1'b1 || value !== expected) begin
      failures = failures + 1;
      $display("XCHECK register 0x%h read %h with cfg_ack %b, expected %h", address, value, cfg_ack, expected);
    end
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 20) begin
      @(posedge cfg_clk);
      #0.1;
      waited = waited + 1;
    end
  endtask

  initial begin
    if (core_first) begin
      repeat (4) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      repeat (2) @(posedge clk);
      #0.1;
      checking = 1'b1;

      // first cycle after the internal reset
      @(posedge clk);
      #0.1;
      if (cfg_edges != 0) begin
        failures = failures + 1;
        $display("XCHECK setup: cfg_clk rose before the core reset ended at %0t", $time);
      end
    end else begin
      repeat (3) @(posedge cfg_clk);
      repeat (8) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;

      // internal reset ends two edges after release
      repeat (2) @(posedge clk);
      #0.1;
      checking = 1'b1;
      port_checking = 1'b1;
    end

    fork
      begin
        // the port reset clears cfg_ack at the third cfg_clk edge and is released after the fourth
        if (core_first) begin
          wait (cfg_edges == 3);
          #0.1;
          port_checking = 1'b1;
          wait (cfg_edges == 4);
          #0.1;
          cfg_rst_n = 1'b1;
        end

        // no access from the port's power-up contents. UPDATES and UPD_DROPPED are read
        // because no update arrives before cycle 700, and a four-state CTRL keeps its value.
        repeat (2) @(posedge cfg_clk);
        read_register(8'h00, 32'h1);
        read_register(8'h13, 32'h0);
        read_register(8'h14, 32'h0);
        reads_done = 1'b1;
      end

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
    join

    lookup_valid_0 = 1'b0;
    lookup_valid_1 = 1'b0;
    upd_valid = 1'b0;
    repeat (20) @(posedge clk);

    if (errors == 0 && failures == 0 && reads_done && checked > 1000)
      $display("XCHECK PASS: %0d cycles with every control output known", checked);
    else
      $display("XCHECK FAIL: %0d unknown cycles out of %0d, %0d other failures", errors, checked, failures);
    $finish;
  end

endmodule

module btb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WAYS = 5;
  localparam real DRIVE_DELAY = 0.102;
  localparam real CFG_PERIOD = 10.0;
  localparam real CFG_PHASE = 3.204;
  // first cfg_clk rise of the power-up order, off every clk rising edge as CFG_PHASE is
  localparam real CFG_POWER_UP_RISE = 9.604;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_DEAD = 8'h02;
  localparam logic [7:0] ADDR_PASS_MASK = 8'h03;
  localparam logic [7:0] ADDR_SWEEP_LEN = 8'h04;
  localparam logic [7:0] ADDR_LOOKUPS = 8'h10;
  localparam logic [7:0] ADDR_HITS = 8'h11;
  localparam logic [7:0] ADDR_REPLAYS = 8'h12;
  localparam logic [7:0] ADDR_UPDATES = 8'h13;
  localparam logic [7:0] ADDR_UPD_DROPPED = 8'h14;
  localparam logic [7:0] ADDR_CTX_SWITCHES = 8'h15;
  localparam logic [7:0] ADDR_CTX_MISSES = 8'h16;
  localparam logic [7:0] ADDR_PASSES = 8'h17;

  localparam int EXPECT_NONE = 0;
  localparam int EXPECT_HIT = 1;
  localparam int EXPECT_MISS = 2;
  localparam int EXPECT_REPLAY = 3;
  localparam int EXPECT_NOT_TARGET = 4;
  localparam int EXPECT_NO_HIT = 5;

  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_POOL = 1;
  localparam int TRAFFIC_DISTINCT = 2;
  localparam int TRAFFIC_SATURATE = 3;
  localparam int TRAFFIC_INDIRECT = 4;
  localparam int TRAFFIC_RANDOM = 5;

  typedef struct {
    logic [47:0] pc;
    logic [47:0] target;
    logic [1:0]  branch_type;
    int          pair;
  } branch_t;

  typedef struct {
    int          cycle;
    int          kind;
    logic [47:0] addr;
    logic [1:0]  branch_type;
    logic [3:0]  offset;
    logic [47:0] target;
  } expect_t;

  typedef struct {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    bit          check;
    logic [31:0] expect_value;
    logic [31:0] expect_mask;
  } cfg_op_t;

  // the power-up order is known before time 0, so that cfg_clk can start high without an edge
  bit          power_up_order = $test$plusargs("test=power_up");

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_clk = power_up_order;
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

  wire         model_pred_valid_0;
  wire         model_pred_hit_0;
  wire         model_pred_replay_0;
  wire [1:0]   model_pred_type_0;
  wire [3:0]   model_pred_offset_0;
  wire [47:0]  model_pred_target_0;
  wire         model_pred_valid_1;
  wire         model_pred_hit_1;
  wire         model_pred_replay_1;
  wire [1:0]   model_pred_type_1;
  wire [3:0]   model_pred_offset_1;
  wire [47:0]  model_pred_target_1;
  wire         model_upd_ready;
  wire         model_cfg_ack;
  wire [31:0]  model_cfg_rdata;

  btb_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .lookup_valid_0 (lookup_valid_0),
    .lookup_addr_0  (lookup_addr_0),
    .lookup_valid_1 (lookup_valid_1),
    .lookup_addr_1  (lookup_addr_1),
    .pred_valid_0   (pred_valid_0),
    .pred_hit_0     (pred_hit_0),
    .pred_replay_0  (pred_replay_0),
    .pred_type_0    (pred_type_0),
    .pred_offset_0  (pred_offset_0),
    .pred_target_0  (pred_target_0),
    .pred_valid_1   (pred_valid_1),
    .pred_hit_1     (pred_hit_1),
    .pred_replay_1  (pred_replay_1),
    .pred_type_1    (pred_type_1),
    .pred_offset_1  (pred_offset_1),
    .pred_target_1  (pred_target_1),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_pc         (upd_pc),
    .upd_target     (upd_target),
    .upd_type       (upd_type),
    .ctx_valid      (ctx_valid),
    .ctx_vmid       (ctx_vmid),
    .ctx_asid       (ctx_asid),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  btb_model #(
    .WAYS(WAYS)
  ) model (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .lookup_valid_0 (lookup_valid_0),
    .lookup_addr_0  (lookup_addr_0),
    .lookup_valid_1 (lookup_valid_1),
    .lookup_addr_1  (lookup_addr_1),
    .pred_valid_0   (model_pred_valid_0),
    .pred_hit_0     (model_pred_hit_0),
    .pred_replay_0  (model_pred_replay_0),
    .pred_type_0    (model_pred_type_0),
    .pred_offset_0  (model_pred_offset_0),
    .pred_target_0  (model_pred_target_0),
    .pred_valid_1   (model_pred_valid_1),
    .pred_hit_1     (model_pred_hit_1),
    .pred_replay_1  (model_pred_replay_1),
    .pred_type_1    (model_pred_type_1),
    .pred_offset_1  (model_pred_offset_1),
    .pred_target_1  (model_pred_target_1),
    .upd_valid      (upd_valid),
    .upd_ready      (model_upd_ready),
    .upd_pc         (upd_pc),
    .upd_target     (upd_target),
    .upd_type       (upd_type),
    .ctx_valid      (ctx_valid),
    .ctx_vmid       (ctx_vmid),
    .ctx_asid       (ctx_asid),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (model_cfg_ack),
    .cfg_rdata      (model_cfg_rdata)
  );

  // run state
  string       test_name = "";
  int          cycle = 0;
  int          watchdog_cycles = 20000;
  int          mismatches = 0;
  int          errors = 0;
  int          first_failure_cycle = -1;
  bit          core_checking = 1'b0;
  bit          cfg_checking = 1'b0;
  int          max_latency = 0;
  int          count_from = -1;
  int          count_to = -1;
  int          counted_predictions = 0;
  int          indirect_bank_targets = 0;

  // clocks
  real period_ns = 1.176;
  real clk_high;
  real clk_low;

  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    #(0.6);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(clk_low);
    end
  end

  initial begin
    if (power_up_order) begin
      #(CFG_POWER_UP_RISE - CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end else begin
      #(CFG_PHASE);
    end
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // reset shadows, as the pins are synchronized
  logic core_shadow_meta = 1'b0;
  logic core_shadow_sync = 1'b0;
  logic core_shadow_live = 1'b0;
  logic cfg_shadow_meta = 1'b0;
  logic cfg_shadow_sync = 1'b0;
  int   cfg_edges = 0;

  always @(posedge clk) begin
    core_shadow_meta <= rst_n;
    core_shadow_sync <= core_shadow_meta;
    core_shadow_live <= core_shadow_sync;
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("CHECK cycle %0d watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge cfg_clk) begin
    cfg_shadow_meta <= cfg_rst_n;
    cfg_shadow_sync <= cfg_shadow_meta;
    cfg_edges <= cfg_edges + 1;
  end

  // failures
  task automatic note_failure();
    if (first_failure_cycle < 0)
      first_failure_cycle = cycle;
  endtask

  task automatic fail(string message);
    if (errors < 10)
      $display("CHECK cycle %0d %s", cycle, message);
    errors++;
    note_failure();
  endtask

  task automatic compare(string port, logic [63:0] expected, logic [63:0] actual);
    if (expected !== actual) begin
      if (mismatches < 10)
        $display("MISMATCH cycle %0d port %s expected 0x%0h actual 0x%0h", cycle, port, expected, actual);
      mismatches++;
      note_failure();
    end
  endtask

  // comparison of every output
  always @(negedge clk) begin
    if (core_checking) begin
      compare("pred_valid_0", 64'(model_pred_valid_0), 64'(pred_valid_0));
      compare("pred_hit_0", 64'(model_pred_hit_0), 64'(pred_hit_0));
      compare("pred_replay_0", 64'(model_pred_replay_0), 64'(pred_replay_0));
      compare("pred_type_0", 64'(model_pred_type_0), 64'(pred_type_0));
      compare("pred_offset_0", 64'(model_pred_offset_0), 64'(pred_offset_0));
      compare("pred_target_0", 64'(model_pred_target_0), 64'(pred_target_0));
      compare("pred_valid_1", 64'(model_pred_valid_1), 64'(pred_valid_1));
      compare("pred_hit_1", 64'(model_pred_hit_1), 64'(pred_hit_1));
      compare("pred_replay_1", 64'(model_pred_replay_1), 64'(pred_replay_1));
      compare("pred_type_1", 64'(model_pred_type_1), 64'(pred_type_1));
      compare("pred_offset_1", 64'(model_pred_offset_1), 64'(pred_offset_1));
      compare("pred_target_1", 64'(model_pred_target_1), 64'(pred_target_1));
      compare("upd_ready", 64'(model_upd_ready), 64'(upd_ready));
    end
    if (first_failure_cycle >= 0 && cycle > first_failure_cycle + 12) begin
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      compare("cfg_ack", 64'(model_cfg_ack), 64'(cfg_ack));
      compare("cfg_rdata", 64'(model_cfg_rdata), 64'(cfg_rdata));
    end
  end

  // latency and expectations of each slot
  expect_t pending [2][$];
  expect_t slot_expect [2];

  function automatic expect_t no_expect();
    expect_t record;
    record.cycle = 0;
    record.kind = EXPECT_NONE;
    record.addr = '0;
    record.branch_type = '0;
    record.offset = '0;
    record.target = '0;
    return record;
  endfunction

  task automatic check_prediction(int slot, expect_t record, logic hit, logic replay,
                                  logic [1:0] branch_type, logic [3:0] offset, logic [47:0] target);
    string where;
    where = $sformatf("slot %0d lookup of cycle %0d", slot, record.cycle);
    case (record.kind)
      EXPECT_HIT: begin
        if (!hit || replay || branch_type != record.branch_type || offset != record.offset ||
            target != record.target)
          fail($sformatf("%s expected hit type %0d offset %0d target 0x%0h, got hit %0b replay %0b type %0d offset %0d target 0x%0h",
                         where, record.branch_type, record.offset, record.target, hit, replay,
                         branch_type, offset, target));
      end
      EXPECT_MISS: begin
        if (hit || replay)
          fail($sformatf("%s expected a miss, got hit %0b replay %0b", where, hit, replay));
      end
      EXPECT_REPLAY: begin
        if (!replay || hit)
          fail($sformatf("%s expected a replay, got hit %0b replay %0b", where, hit, replay));
      end
      EXPECT_NO_HIT: begin
        if (hit)
          fail($sformatf("%s expected no hit", where));
      end
      EXPECT_NOT_TARGET: begin
        if (hit && target == record.target)
          fail($sformatf("%s returned the stale target 0x%0h", where, target));
      end
      default: ;
    endcase
  endtask

  always @(negedge clk) begin
    logic       valid [2];
    logic       hit [2];
    logic       replay [2];
    logic [1:0] branch_type [2];
    logic [3:0] offset [2];
    logic [47:0] target [2];
    logic       presented [2];
    valid[0] = pred_valid_0;
    valid[1] = pred_valid_1;
    hit[0] = pred_hit_0;
    hit[1] = pred_hit_1;
    replay[0] = pred_replay_0;
    replay[1] = pred_replay_1;
    branch_type[0] = pred_type_0;
    branch_type[1] = pred_type_1;
    offset[0] = pred_offset_0;
    offset[1] = pred_offset_1;
    target[0] = pred_target_0;
    target[1] = pred_target_1;
    presented[0] = lookup_valid_0;
    presented[1] = lookup_valid_1;
    if (core_checking) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (valid[slot]) begin
          if (pending[slot].size() == 0) begin
            fail($sformatf("slot %0d prediction without a lookup", slot));
          end else begin
            expect_t record;
            int latency;
            record = pending[slot].pop_front();
            latency = cycle - record.cycle;
            if (latency > max_latency)
              max_latency = latency;
            if (latency != 6)
              fail($sformatf("slot %0d prediction of cycle %0d came after %0d cycles", slot,
                             record.cycle, latency));
            check_prediction(slot, record, hit[slot], replay[slot], branch_type[slot],
                             offset[slot], target[slot]);
            if (cycle >= count_from && cycle < count_to && !replay[slot])
              counted_predictions++;
            if (hit[slot] && branch_type[slot] == 2'd3 && target[slot][47:33] == record.addr[47:33])
              indirect_bank_targets++;
          end
        end
        if (pending[slot].size() > 0 && pending[slot][0].cycle <= cycle - 6) begin
          fail($sformatf("slot %0d lookup of cycle %0d got no prediction", slot,
                         pending[slot][0].cycle));
          void'(pending[slot].pop_front());
        end
        if (!core_shadow_live) begin
          pending[slot].delete();
        end else if (presented[slot]) begin
          expect_t record;
          record = slot_expect[slot];
          record.cycle = cycle;
          record.addr = slot == 0 ? lookup_addr_0 : lookup_addr_1;
          pending[slot].push_back(record);
        end
      end
    end
  end

  // addresses
  function automatic logic [47:0] random48();
    return {16'($urandom), $urandom};
  endfunction

  function automatic logic [47:0] make_pc(int bank, int set, int offset);
    logic [47:0] pc;
    pc = random48();
    pc[14:7] = 8'(set);
    pc[6:5] = 2'(bank);
    pc[4:1] = 4'(offset);
    pc[0] = 1'b0;
    return pc;
  endfunction

  function automatic logic [47:0] make_indirect_pc(int bank, int indirect_set, int offset);
    logic [47:0] pc;
    logic [7:0]  wanted;
    logic [7:0]  set;
    wanted = 8'(indirect_set);
    pc = random48();
    set[7:6] = wanted[1:0] ^ 2'(bank);
    set[5:0] = 6'($urandom);
    pc[20:15] = wanted[7:2] ^ set[5:0];
    pc[14:7] = set;
    pc[6:5] = 2'(bank);
    pc[4:1] = 4'(offset);
    pc[0] = 1'b0;
    return pc;
  endfunction

  function automatic logic [47:0] make_target(logic [47:0] pc);
    logic [47:0] target;
    target = random48();
    target[0] = 1'b0;
    if (target[47:33] == pc[47:33])
      target[47] = ~target[47];
    return target;
  endfunction

  function automatic logic [47:0] fetch_addr(logic [47:0] pc, int fetch_offset);
    return {pc[47:5], 4'(fetch_offset), 1'($urandom)};
  endfunction

  function automatic logic [47:0] bank_target(logic [47:0] fetch, logic [47:0] target);
    return {fetch[47:33], target[32:1], 1'b0};
  endfunction

  function automatic logic [15:0] pair_vmid(int pair);
    return 16'(16'h1000 + pair * 16'h0107);
  endfunction

  function automatic logic [15:0] pair_asid(int pair);
    return 16'(16'h0040 + pair * 16'h0301);
  endfunction

  // branches known to the testbench
  branch_t pool [$];
  int      current_pair = 0;
  int      fresh_set = 127;

  function automatic int take_set();
    fresh_set = (fresh_set + 1) % 256;
    return fresh_set;
  endfunction

  function automatic branch_t make_branch(int bank, int set, int offset, int branch_type);
    branch_t branch;
    branch.pc = make_pc(bank, set, offset);
    branch.target = make_target(branch.pc);
    branch.branch_type = 2'(branch_type);
    branch.pair = current_pair;
    return branch;
  endfunction

  function automatic branch_t make_indirect_branch(int bank, int indirect_set, int offset);
    branch_t branch;
    branch.pc = make_indirect_pc(bank, indirect_set, offset);
    branch.target = make_target(branch.pc);
    branch.branch_type = 2'd3;
    branch.pair = current_pair;
    return branch;
  endfunction

  function automatic void remember(branch_t branch);
    foreach (pool[index]) begin
      if (pool[index].pc == branch.pc && pool[index].pair == branch.pair) begin
        pool[index] = branch;
        return;
      end
    end
    pool.push_back(branch);
  endfunction

  function automatic expect_t expect_hit(branch_t branch, logic [47:0] fetch, bit full_target);
    expect_t record;
    record = no_expect();
    record.kind = EXPECT_HIT;
    record.branch_type = branch.branch_type;
    record.offset = branch.pc[4:1];
    record.target = full_target ? branch.target : bank_target(fetch, branch.target);
    return record;
  endfunction

  function automatic expect_t expect_kind(int kind);
    expect_t record;
    record = no_expect();
    record.kind = kind;
    return record;
  endfunction

  // update port
  branch_t update_queue [$];
  bit      update_presenting = 1'b0;
  int      update_gap_percent = 0;
  int      updates_accepted = 0;
  bit      lookups_set = 1'b0;
  int      traffic = TRAFFIC_NONE;
  int      traffic_bank = 0;
  int      traffic_percent = 50;
  int      traffic_rotation = 0;
  int      same_bank_percent = 20;

  event drive_point;
  bit   accepted_pending = 1'b0;

  // order in a cycle: update port, scenario, background lookups
  always @(posedge clk) begin
    #(DRIVE_DELAY);
    if (accepted_pending) begin
      void'(update_queue.pop_front());
      updates_accepted++;
      update_presenting = 1'b0;
    end
    lookup_valid_0 = 1'b0;
    lookup_valid_1 = 1'b0;
    lookup_addr_0 = random48();
    lookup_addr_1 = random48();
    slot_expect[0] = no_expect();
    slot_expect[1] = no_expect();
    lookups_set = 1'b0;
    ctx_valid = 1'b0;
    ctx_vmid = 16'($urandom);
    ctx_asid = 16'($urandom);
    if (!update_presenting && update_queue.size() > 0 &&
        $urandom_range(99) >= update_gap_percent)
      update_presenting = 1'b1;
    upd_valid = update_presenting;
    if (update_presenting) begin
      upd_pc = update_queue[0].pc;
      upd_target = update_queue[0].target;
      upd_type = update_queue[0].branch_type;
    end else begin
      upd_pc = random48();
      upd_target = random48();
      upd_type = 2'($urandom);
    end
    -> drive_point;
    #(0.001);
    if (!lookups_set)
      background_lookups();
    accepted_pending = upd_valid && upd_ready;
  end

  task automatic look(int slot, logic [47:0] addr, expect_t record);
    if (slot == 0) begin
      lookup_valid_0 = 1'b1;
      lookup_addr_0 = addr;
    end else begin
      lookup_valid_1 = 1'b1;
      lookup_addr_1 = addr;
    end
    slot_expect[slot] = record;
    lookups_set = 1'b1;
  endtask

  function automatic int pick_branch(int bank, bit indirect_only);
    int choices [$];
    foreach (pool[index]) begin
      if (pool[index].pair == current_pair && (bank < 0 || int'(pool[index].pc[6:5]) == bank) &&
          (!indirect_only || pool[index].branch_type == 2'd3))
        choices.push_back(index);
    end
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic logic [47:0] pool_address(int bank, bit indirect_only);
    int index;
    logic [47:0] addr;
    index = pick_branch(bank, indirect_only);
    if (index < 0) begin
      addr = random48();
      if (bank >= 0)
        addr[6:5] = 2'(bank);
      return addr;
    end
    return fetch_addr(pool[index].pc, $urandom_range(int'(pool[index].pc[4:1])));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic background_lookups();
    int first;
    int second;
    case (traffic)
      TRAFFIC_POOL: begin
        for (int slot = 0; slot < 2; slot++)
          if (chance(traffic_percent))
            look(slot, pool_address(-1, 1'b0), no_expect());
      end
      TRAFFIC_DISTINCT: begin
        first = $urandom_range(3);
        second = (first + 1 + $urandom_range(2)) % 4;
        look(0, pool_address(first, 1'b0), no_expect());
        look(1, pool_address(second, 1'b0), no_expect());
      end
      TRAFFIC_SATURATE: begin
        look(0, pool_address(traffic_bank, 1'b0), no_expect());
        if (chance(traffic_percent)) begin
          second = (traffic_bank + 1 + $urandom_range(2)) % 4;
          look(1, pool_address(second, 1'b0), no_expect());
        end
      end
      TRAFFIC_INDIRECT: begin
        traffic_rotation = (traffic_rotation + 1) % 4;
        look(0, pool_address(traffic_rotation, 1'b1), no_expect());
        if (chance(traffic_percent))
          look(1, pool_address(-1, 1'b0), no_expect());
      end
      TRAFFIC_RANDOM: begin
        if (chance(traffic_percent)) begin
          if (chance(80))
            look(0, pool_address(-1, 1'b0), no_expect());
          else
            look(0, random48(), no_expect());
        end
        if (chance(traffic_percent)) begin
          if (chance(same_bank_percent))
            look(1, pool_address(int'(lookup_addr_0[6:5]), 1'b0), no_expect());
          else if (chance(80))
            look(1, pool_address(-1, 1'b0), no_expect());
          else
            look(1, random48(), no_expect());
        end
      end
      default: ;
    endcase
  endtask

  task automatic next_cycle();
    @(drive_point);
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      @(drive_point);
  endtask

  task automatic train(branch_t branch);
    branch.pair = current_pair;
    update_queue.push_back(branch);
    remember(branch);
  endtask

  task automatic drain_updates();
    while (update_queue.size() > 0)
      next_cycle();
  endtask

  // presents an update in this cycle, so that its acceptance cycle is known
  task automatic update_now(branch_t branch);
    if (update_queue.size() > 0 || update_presenting)
      fail("setup: update port busy for a timed update");
    branch.pair = current_pair;
    update_queue.push_back(branch);
    remember(branch);
    update_presenting = 1'b1;
    upd_valid = 1'b1;
    upd_pc = branch.pc;
    upd_target = branch.target;
    upd_type = branch.branch_type;
    if (!upd_ready)
      fail("setup: upd_ready low for a timed update");
  endtask

  // presents an update only when it is accepted in this cycle
  task automatic present_update(branch_t branch, output bit presented);
    presented = upd_ready && !update_presenting && update_queue.size() == 0;
    if (presented)
      update_now(branch);
  endtask

  task automatic switch_now(int pair);
    ctx_valid = 1'b1;
    ctx_vmid = pair_vmid(pair);
    ctx_asid = pair_asid(pair);
    current_pair = pair;
  endtask

  task automatic switch_to(int pair);
    drain_updates();
    switch_now(pair);
    next_cycle();
  endtask

  // model state used for pacing only
  function automatic bit bank_quiet(int bank);
    case (bank)
      0: return model.g_bank[0].u_bank.buffer.size() == 0 &&
                model.g_bank[0].u_bank.engine_idle();
      1: return model.g_bank[1].u_bank.buffer.size() == 0 &&
                model.g_bank[1].u_bank.engine_idle();
      2: return model.g_bank[2].u_bank.buffer.size() == 0 &&
                model.g_bank[2].u_bank.engine_idle();
      default: return model.g_bank[3].u_bank.buffer.size() == 0 &&
                      model.g_bank[3].u_bank.engine_idle();
    endcase
  endfunction

  function automatic int bank_buffer_size(int bank);
    case (bank)
      0: return model.g_bank[0].u_bank.buffer.size();
      1: return model.g_bank[1].u_bank.buffer.size();
      2: return model.g_bank[2].u_bank.buffer.size();
      default: return model.g_bank[3].u_bank.buffer.size();
    endcase
  endfunction

  function automatic int walker_set(int bank);
    case (bank)
      0: return int'(model.g_bank[0].u_bank.walker_set);
      1: return int'(model.g_bank[1].u_bank.walker_set);
      2: return int'(model.g_bank[2].u_bank.walker_set);
      default: return int'(model.g_bank[3].u_bank.walker_set);
    endcase
  endfunction

  function automatic bit walker_busy(int bank);
    case (bank)
      0: return model.g_bank[0].u_bank.walker_busy();
      1: return model.g_bank[1].u_bank.walker_busy();
      2: return model.g_bank[2].u_bank.walker_busy();
      default: return model.g_bank[3].u_bank.walker_busy();
    endcase
  endfunction

  function automatic bit model_quiet();
    return bank_quiet(0) && bank_quiet(1) && bank_quiet(2) && bank_quiet(3) &&
           model.u_indirect.buffer.size() == 0 &&
           model.u_indirect.engine_idle() &&
           !model.update_valid_q && !upd_valid;
  endfunction

  task automatic wait_quiet();
    drain_updates();
    repeat (3)
      next_cycle();
    while (!model_quiet())
      next_cycle();
  endtask

  // a switch marks its tag dead two cycles after it is presented
  task automatic wait_passes_done();
    run_cycles(3);
    while (model.pass_active || model.dead_mask != '0)
      next_cycle();
  endtask

  // register port requester
  cfg_op_t     cfg_queue [$];
  int          cfg_phase = 0;
  int          cfg_completed = 0;
  logic [31:0] cfg_result = '0;
  int          cfg_reset_cycles = 0;
  bit          cfg_hold_in_reset = 1'b0;
  bit          cfg_ready = 1'b0;
  real         cfg_raise_time = 0.0;

  initial begin
    repeat (power_up_order ? 4 : 7)
      @(posedge cfg_clk);
    #(DRIVE_DELAY);
    cfg_rst_n = 1'b1;
    cfg_checking = 1'b1;
    forever begin
      @(posedge cfg_clk);
      #(DRIVE_DELAY);
      if (cfg_reset_cycles > 0) begin
        cfg_rst_n = 1'b0;
        cfg_reset_cycles--;
        if (!cfg_hold_in_reset) begin
          if (cfg_phase == 1)
            void'(cfg_queue.pop_front());
          cfg_req = 1'b0;
          cfg_phase = 0;
        end
        continue;
      end
      cfg_rst_n = 1'b1;
      if (!cfg_shadow_sync)
        continue;
      cfg_ready = 1'b1;
      if (cfg_phase == 1 && cfg_ack) begin
        cfg_result = cfg_rdata;
        if (cfg_queue[0].check && ((cfg_result ^ cfg_queue[0].expect_value) & cfg_queue[0].expect_mask) != '0)
          fail($sformatf("register 0x%0h read 0x%0h, expected 0x%0h under mask 0x%0h",
                         cfg_queue[0].addr, cfg_result, cfg_queue[0].expect_value,
                         cfg_queue[0].expect_mask));
        void'(cfg_queue.pop_front());
        cfg_completed++;
        cfg_req = 1'b0;
        cfg_write = 1'($urandom);
        cfg_addr = 8'($urandom);
        cfg_wdata = $urandom;
        cfg_phase = 2;
      end
      if (cfg_phase == 2 && !cfg_ack)
        cfg_phase = 0;
      if (cfg_phase == 0 && cfg_queue.size() > 0) begin
        cfg_req = 1'b1;
        cfg_write = cfg_queue[0].write;
        cfg_addr = cfg_queue[0].addr;
        cfg_wdata = cfg_queue[0].data;
        cfg_phase = 1;
        cfg_raise_time = $realtime;
      end
    end
  end

  // cycles to the synchronized request, -1 near an edge
  function automatic int request_lead();
    real period;
    real sample_time;
    real edge_time;
    int lead;
    period = clk_high + clk_low;
    sample_time = cfg_raise_time - DRIVE_DELAY + CFG_PERIOD;
    edge_time = $realtime - DRIVE_DELAY + period;
    lead = 0;
    while (edge_time < sample_time) begin
      edge_time += period;
      lead++;
    end
    if (edge_time - sample_time < 0.05 || sample_time - (edge_time - period) < 0.05)
      return -1;
    return lead + 2;
  endfunction

  function automatic bit cfg_busy();
    return cfg_queue.size() > 0 || cfg_phase != 0;
  endfunction

  task automatic cfg_write_op(logic [7:0] addr, logic [31:0] data);
    cfg_op_t op;
    op.write = 1'b1;
    op.addr = addr;
    op.data = data;
    op.check = 1'b1;
    op.expect_value = '0;
    op.expect_mask = '1;
    cfg_queue.push_back(op);
  endtask

  task automatic cfg_read_op(logic [7:0] addr, bit check, logic [31:0] value, logic [31:0] mask);
    cfg_op_t op;
    op.write = 1'b0;
    op.addr = addr;
    op.data = $urandom;
    op.check = check;
    op.expect_value = value;
    op.expect_mask = mask;
    cfg_queue.push_back(op);
  endtask

  task automatic cfg_wait();
    while (cfg_busy() || !cfg_ready)
      next_cycle();
  endtask

  task automatic cfg_write_now(logic [7:0] addr, logic [31:0] data);
    cfg_write_op(addr, data);
    cfg_wait();
  endtask

  task automatic cfg_read_now(logic [7:0] addr, output logic [31:0] data);
    cfg_read_op(addr, 1'b0, '0, '0);
    cfg_wait();
    data = cfg_result;
  endtask

  task automatic cfg_expect(logic [7:0] addr, logic [31:0] value, logic [31:0] mask = '1);
    cfg_read_op(addr, 1'b1, value, mask);
    cfg_wait();
  endtask

  // resets
  function automatic bit predictions_zero();
    return {pred_valid_0, pred_hit_0, pred_replay_0, pred_type_0, pred_offset_0, pred_target_0,
            pred_valid_1, pred_hit_1, pred_replay_1, pred_type_1, pred_offset_1,
            pred_target_1} == '0;
  endfunction

  task automatic core_reset_assert();
    rst_n = 1'b0;
  endtask

  // releases the core reset and steps to the first cycle after it
  task automatic core_reset_release();
    rst_n = 1'b1;
    for (int index = 0; index < 3; index++) begin
      next_cycle();
      if (index < 2 && (upd_ready || !predictions_zero()))
        fail($sformatf("outputs not cleared in cycle %0d of the release", index + 1));
    end
    pool.delete();
    current_pair = -1;
  endtask

  // the first cycle of the reset still shows the last predictions, the second clears them
  task automatic core_reset(int cycles);
    core_reset_assert();
    for (int index = 1; index <= cycles; index++) begin
      next_cycle();
      if (index >= 3 && upd_ready)
        fail($sformatf("upd_ready high in cycle %0d after the reset was presented", index));
      if (index >= 4 && !predictions_zero())
        fail($sformatf("predictions not zero in cycle %0d after the reset was presented", index));
    end
    core_reset_release();
  endtask

  task automatic cfg_reset(int cycles, bit hold);
    cfg_hold_in_reset = hold;
    cfg_reset_cycles = cycles;
    while (cfg_reset_cycles > 0 || cfg_rst_n == 1'b0)
      next_cycle();
  endtask

  // first steps of every run; tags allocated during the clearing pass need no pass of their own
  task automatic start_run(bit fill_table = 1'b0);
    repeat (60)
      next_cycle();
    core_checking = 1'b1;
    core_reset_release();
    switch_now(0);
    next_cycle();
    if (fill_table) begin
      for (int pair = 1; pair < 32; pair++) begin
        switch_now(pair);
        next_cycle();
      end
      switch_now(0);
      next_cycle();
    end
    cfg_wait();
    wait_passes_done();
  endtask

  task automatic read_all_registers();
    for (int addr = 0; addr <= 8; addr++)
      cfg_read_op(8'(addr), 1'b0, '0, '0);
    for (int addr = 16; addr <= 23; addr++)
      cfg_read_op(8'(addr), 1'b0, '0, '0);
    cfg_read_op(8'h09, 1'b1, '0, '1);
    cfg_read_op(8'h3c, 1'b1, '0, '1);
    cfg_read_op(8'hff, 1'b1, '0, '1);
    cfg_wait();
  endtask

  // pseudo-lru of one set
  branch_t    lru_branches [$];
  int         lru_owner [8];
  logic [6:0] lru_bits = '0;

  function automatic int lru_victim(logic [6:0] bits);
    int half;
    int pair;
    int way;
    half = int'(bits[0]);
    pair = int'(half == 1 ? bits[2] : bits[1]);
    way = 4 * half + 2 * pair + int'(bits[3 + 2 * half + pair]);
    if (way >= WAYS)
      way -= 4;
    return way;
  endfunction

  // with four ways bit 0 stays 0
  function automatic logic [6:0] lru_touch(logic [6:0] bits, int way);
    logic [2:0] number;
    number = 3'(way);
    bits[0] = WAYS == 4 ? 1'b0 : ~number[2];
    bits[1 + int'(number[2])] = ~number[1];
    bits[3 + int'(number[2:1])] = ~number[0];
    return bits;
  endfunction

  function automatic int allocation_way();
    for (int way = 0; way < WAYS; way++)
      if (lru_owner[way] < 0)
        return way;
    return lru_victim(lru_bits);
  endfunction

  function automatic void expect_allocation(int index);
    int way;
    way = allocation_way();
    lru_owner[way] = index;
    lru_bits = lru_touch(lru_bits, way);
  endfunction

  // one lookup of every branch given to the set, hits touch in order
  task automatic check_lru_set();
    logic [47:0] addr;
    foreach (lru_branches[index]) begin
      int way;
      way = -1;
      for (int candidate = 0; candidate < WAYS; candidate++)
        if (lru_owner[candidate] == index)
          way = candidate;
      addr = fetch_addr(lru_branches[index].pc, 0);
      if (way >= 0) begin
        look(0, addr, expect_hit(lru_branches[index], addr, 0));
        lru_bits = lru_touch(lru_bits, way);
      end else begin
        look(0, addr, expect_kind(EXPECT_MISS));
      end
      next_cycle();
    end
  endtask

  // pseudo-lru and ways of every set, for the replacement sweep
  logic [6:0] sweep_bits [4][256];
  int         sweep_owner [4][256][8];
  int         sweep_evicted [4][256];
  branch_t    sweep_branch [4][256][WAYS + 5];

  function automatic void sweep_allocate(int bank, int set, int index);
    int way;
    way = -1;
    for (int candidate = WAYS - 1; candidate >= 0; candidate--)
      if (sweep_owner[bank][set][candidate] < 0)
        way = candidate;
    if (way < 0)
      way = lru_victim(sweep_bits[bank][set]);
    sweep_evicted[bank][set] = sweep_owner[bank][set][way];
    sweep_owner[bank][set][way] = index;
    sweep_bits[bank][set] = lru_touch(sweep_bits[bank][set], way);
  endfunction

  function automatic int sweep_way(int bank, int set, int index);
    for (int way = 0; way < WAYS; way++)
      if (sweep_owner[bank][set][way] == index)
        return way;
    return -1;
  endfunction

  // a hit way whose touch moves the victim, else any
  function automatic int moving_way(logic [6:0] bits);
    int start;
    start = $urandom_range(WAYS - 1);
    for (int step = 0; step < WAYS; step++)
      if (lru_victim(lru_touch(bits, (start + step) % WAYS)) != lru_victim(bits))
        return (start + step) % WAYS;
    return start;
  endfunction

  // hits in every set of the group, or only in the sets of one bit parity, so that a touch that
  // reaches a set one address bit away changes a victim; one set in sixteen is skipped at random,
  // so that the number of touches in a row of sixteen sets is not always even
  task automatic sweep_hits(int first, int count, int parity);
    int way;
    int bank;
    int skipped [2];
    logic [47:0] addr;
    skipped[0] = $urandom_range(15);
    skipped[1] = $urandom_range(15);
    for (int set = first; set < first + count; set++) begin
      if (parity >= 0 && int'($countones(set) % 2) != parity)
        continue;
      if (set % 16 == skipped[(set / 16) % 2])
        continue;
      for (int half = 0; half < 2; half++) begin
        for (int slot = 0; slot < 2; slot++) begin
          bank = 2 * half + slot;
          if (parity >= 0) begin
            way = moving_way(sweep_bits[bank][set]);
          end else begin
            way = $urandom_range(WAYS - 1);
            while (sweep_owner[bank][set][way] < 0)
              way = $urandom_range(WAYS - 1);
          end
          addr = sweep_branch[bank][set][sweep_owner[bank][set][way]].pc;
          addr = fetch_addr(addr, $urandom_range(int'(addr[4:1])));
          look(slot, addr, expect_hit(sweep_branch[bank][set][sweep_owner[bank][set][way]], addr, 0));
          sweep_bits[bank][set] = lru_touch(sweep_bits[bank][set], way);
        end
        next_cycle();
      end
    end
    run_cycles(8);
  endtask

  // a lower way and then the upper one in every set, so that the victim follows the pair bit
  // that the lower touch left, across the touches of the other sets of its group
  task automatic path_hits(int first, int count);
    int way;
    int bank;
    branch_t branch;
    logic [47:0] addr;
    for (int set = first; set < first + count; set++) begin
      for (int touch = 0; touch < 2; touch++) begin
        for (int half = 0; half < 2; half++) begin
          for (int slot = 0; slot < 2; slot++) begin
            bank = 2 * half + slot;
            way = touch == 0 ? $urandom_range(3) : WAYS - 1;
            branch = sweep_branch[bank][set][sweep_owner[bank][set][way]];
            addr = fetch_addr(branch.pc, $urandom_range(int'(branch.pc[4:1])));
            look(slot, addr, expect_hit(branch, addr, 0));
            sweep_bits[bank][set] = lru_touch(sweep_bits[bank][set], way);
          end
          next_cycle();
        end
      end
    end
    run_cycles(8);
  endtask

  // last victims miss
  task automatic sweep_victims(int first, int count);
    branch_t branch;
    for (int set = first; set < first + count; set++) begin
      for (int half = 0; half < 2; half++) begin
        for (int slot = 0; slot < 2; slot++) begin
          branch = sweep_branch[2 * half + slot][set][sweep_evicted[2 * half + slot][set]];
          look(slot, fetch_addr(branch.pc, 0), expect_kind(EXPECT_MISS));
        end
        next_cycle();
      end
    end
  endtask

  // replacement in every set of every bank
  task automatic replacement_sweep();
    int group;
    branch_t branch;
    logic [47:0] addr;
    group = 32;
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 256; set++) begin
        sweep_bits[bank][set] = '0;
        for (int way = 0; way < 8; way++)
          sweep_owner[bank][set][way] = -1;
      end
    end
    for (int first = 0; first < 256; first += group) begin
      for (int step = 0; step < WAYS + 5; step++) begin
        if (step == WAYS + 4)
          path_hits(first, group);
        else if (step >= WAYS)
          sweep_hits(first, group, (step - WAYS) % 2);
        for (int set = first; set < first + group; set++) begin
          for (int bank = 0; bank < 4; bank++) begin
            branch = make_branch(bank, set, $urandom_range(15), $urandom_range(2));
            sweep_branch[bank][set][step] = branch;
            update_queue.push_back(branch);
            sweep_allocate(bank, set, step);
          end
        end
        wait_quiet();
        if (step < WAYS)
          sweep_hits(first, group, -1);
        else
          sweep_victims(first, group);
      end

      // kept and evicted branches
      for (int set = first; set < first + group; set++) begin
        for (int index = 0; index < WAYS + 5; index++) begin
          for (int half = 0; half < 2; half++) begin
            for (int slot = 0; slot < 2; slot++) begin
              branch = sweep_branch[2 * half + slot][set][index];
              addr = fetch_addr(branch.pc, $urandom_range(int'(branch.pc[4:1])));
              if (sweep_way(2 * half + slot, set, index) >= 0)
                look(slot, addr, expect_hit(branch, addr, 0));
              else
                look(slot, addr, expect_kind(EXPECT_MISS));
            end
            next_cycle();
          end
        end
      end
    end
    run_cycles(8);
  endtask

  // runs
  task automatic run_workload();
    int window;
    real figure;
    start_run();
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 24; index++)
        train(make_branch(bank, $urandom_range(255), $urandom_range(15), $urandom_range(3)));
    wait_quiet();

    window = 2000;
    traffic = TRAFFIC_DISTINCT;
    update_gap_percent = 0;
    run_cycles(20);
    count_from = cycle + 6;
    count_to = count_from + window;
    for (int index = 0; index < window; index++) begin
      if (update_queue.size() < 3 && chance(30)) begin
        int chosen;
        chosen = $urandom_range(pool.size() - 1);
        if (chance(50)) begin
          branch_t branch;
          branch = pool[chosen];
          branch.target = make_target(branch.pc);
          train(branch);
        end else begin
          train(make_branch($urandom_range(3), $urandom_range(255), $urandom_range(15),
                            $urandom_range(3)));
        end
      end
      next_cycle();
    end
    traffic = TRAFFIC_NONE;
    run_cycles(10);
    figure = real'(counted_predictions) / real'(window);
    $display("FIGURE lookups_per_cycle %0.3f", figure);
    if (counted_predictions != 2 * window)
      fail($sformatf("%0d predictions without replay in %0d cycles of distinct-bank pairs",
                     counted_predictions, window));
  endtask

  // several branches of one block in one set, with way w at offset (base + w * stride) mod 17, so
  // that over all 272 trials each pair of ways meets each pair of distinct offsets once; offset 16
  // gives that way a branch of another block
  task automatic block_trials();
    branch_t placed [4][$];
    int offset;
    int set;
    int first;
    int bank;
    int trial;
    branch_t branch;
    branch_t base;
    logic [47:0] addr;
    expect_t record;
    for (int round = 0; round < 68; round++) begin
      set = take_set();
      for (bank = 0; bank < 4; bank++) begin
        trial = 4 * round + bank;
        placed[bank].delete();
        base = make_branch(bank, set, 0, 0);
        for (int way = 0; way < WAYS; way++) begin
          offset = (trial % 17 + way * (1 + trial / 17)) % 17;
          if (offset < 16) begin
            branch = base;
            branch.pc[4:1] = 4'(offset);
            branch.target = make_target(branch.pc);
            branch.branch_type = 2'($urandom_range(3));
            placed[bank].push_back(branch);
          end else begin
            branch = make_branch(bank, set, $urandom_range(15), $urandom_range(2));
          end
          train(branch);
        end
      end
      wait_quiet();

      // every fetch offset returns the first branch at or after it
      for (int fetch_offset = 0; fetch_offset < 16; fetch_offset++) begin
        for (int half = 0; half < 2; half++) begin
          for (int slot = 0; slot < 2; slot++) begin
            bank = 2 * half + slot;
            first = -1;
            foreach (placed[bank][index])
              if (int'(placed[bank][index].pc[4:1]) >= fetch_offset &&
                  (first < 0 || placed[bank][index].pc[4:1] < placed[bank][first].pc[4:1]))
                first = index;
            addr = fetch_addr(placed[bank][0].pc, fetch_offset);
            if (first < 0)
              record = expect_kind(EXPECT_MISS);
            else if (placed[bank][first].branch_type == 2'd3)
              record = no_expect();
            else
              record = expect_hit(placed[bank][first], addr, 0);
            look(slot, addr, record);
          end
          next_cycle();
        end
      end
    end
    run_cycles(8);
  endtask

  task automatic run_same_bank();
    branch_t first;
    branch_t second;
    branch_t same_set;
    branch_t same_block;
    branch_t other_bank;
    logic [47:0] addr;
    start_run();
    first = make_branch(1, 10, 6, 1);
    second = make_branch(1, 11, 3, 0);
    same_set = make_branch(1, 10, 9, 2);
    same_block = first;
    same_block.pc[4:1] = 4'd12;
    same_block.target = make_target(first.pc);
    same_block.branch_type = 2'd0;
    other_bank = make_branch(2, 10, 2, 1);
    train(first);
    train(second);
    train(same_set);
    train(same_block);
    train(other_bank);
    wait_quiet();

    // distinct banks
    addr = fetch_addr(first.pc, 0);
    look(0, addr, expect_hit(first, addr, 0));
    addr = fetch_addr(other_bank.pc, 1);
    look(1, addr, expect_hit(other_bank, addr, 0));
    next_cycle();

    // one bank, two sets
    addr = fetch_addr(first.pc, 3);
    look(0, addr, expect_hit(first, addr, 0));
    look(1, fetch_addr(second.pc, 0), expect_kind(EXPECT_REPLAY));
    next_cycle();

    // both blocks in one set
    addr = fetch_addr(same_set.pc, 9);
    look(0, addr, expect_hit(same_set, addr, 0));
    look(1, fetch_addr(first.pc, 0), expect_kind(EXPECT_REPLAY));
    next_cycle();

    // the same block twice
    addr = fetch_addr(first.pc, 0);
    look(0, addr, expect_hit(first, addr, 0));
    look(1, addr, expect_kind(EXPECT_REPLAY));
    next_cycle();

    // same block, later offset
    addr = fetch_addr(first.pc, 7);
    look(0, addr, expect_hit(same_block, addr, 0));
    look(1, fetch_addr(first.pc, 2), expect_kind(EXPECT_REPLAY));
    next_cycle();

    // single valid block
    addr = fetch_addr(second.pc, 1);
    look(0, addr, expect_hit(second, addr, 0));
    lookup_addr_1 = fetch_addr(second.pc, 0);
    next_cycle();
    addr = fetch_addr(second.pc, 2);
    look(1, addr, expect_hit(second, addr, 0));
    lookup_addr_0 = fetch_addr(first.pc, 0);
    next_cycle();
    addr = fetch_addr(first.pc, 13);
    look(1, addr, expect_kind(EXPECT_MISS));
    next_cycle();

    // same-bank pairs back to back
    for (int index = 0; index < 24; index++) begin
      addr = fetch_addr(first.pc, index % 7);
      look(0, addr, expect_hit(first, addr, 0));
      case (index % 3)
        0: look(1, fetch_addr(second.pc, 0), expect_kind(EXPECT_REPLAY));
        1: look(1, fetch_addr(same_set.pc, 0), expect_kind(EXPECT_REPLAY));
        default: look(1, addr, expect_kind(EXPECT_REPLAY));
      endcase
      next_cycle();
    end
    for (int index = 0; index < 12; index++) begin
      addr = fetch_addr(second.pc, 0);
      look(1, addr, expect_hit(second, addr, 0));
      if (index % 2 == 0)
        lookup_addr_0 = fetch_addr(first.pc, 0);
      next_cycle();
    end

    // random pairs
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < 6; index++)
        train(make_branch(bank, $urandom_range(3) + 10, $urandom_range(15), $urandom_range(2)));
    wait_quiet();
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 85;
    same_bank_percent = 60;
    run_cycles(600);
    traffic = TRAFFIC_NONE;

    block_trials();
  endtask

  function automatic logic [19:0] partial_tag(logic [47:0] addr);
    return addr[34:15] ^ {7'b0, addr[47:35]};
  endfunction

  // partial tag aliases in the buffer
  task automatic partial_tag_trials();
    branch_t first;
    branch_t second;
    logic [47:0] addr;
    int shift;
    for (int bank = 0; bank < 4; bank++) begin
      for (int trial = 0; trial < 5; trial++) begin
        first = make_branch(bank, take_set(), $urandom_range(15), $urandom_range(2));
        second = first;
        shift = trial == 0 ? $urandom_range(19) : $urandom_range(12);
        case (trial)
          0: second.pc[15 + shift] = ~first.pc[15 + shift];
          1: second.pc[35 + shift] = ~first.pc[35 + shift];
          2: begin
            second.pc[35 + shift] = ~first.pc[35 + shift];
            second.pc[15 + shift] = ~first.pc[15 + shift];
          end
          default: second.pc[47:15] = 33'({$urandom, 1'($urandom)});
        endcase
        second.target = make_target(second.pc);
        second.branch_type = 2'($urandom_range(2));
        wait_quiet();
        if (trial == 4) begin
          traffic = TRAFFIC_SATURATE;
          traffic_bank = bank;
          traffic_percent = 0;
          run_cycles(4);
        end
        update_now(first);
        next_cycle();
        update_now(second);
        next_cycle();
        if (trial == 4) begin
          run_cycles(20);
          traffic = TRAFFIC_NONE;
        end
        wait_quiet();

        // equal partial tags are one branch, so the second update merges
        addr = fetch_addr(first.pc, $urandom_range(int'(first.pc[4:1])));
        if (partial_tag(first.pc) == partial_tag(second.pc))
          look(0, addr, expect_hit(second, addr, 0));
        else
          look(0, addr, expect_hit(first, addr, 0));
        next_cycle();
        addr = fetch_addr(second.pc, $urandom_range(int'(second.pc[4:1])));
        look(0, addr, expect_hit(second, addr, 0));
        next_cycle();
      end
    end
  endtask

  // merge compare at every buffer position, against an update that differs in one field
  task automatic buffer_position_trials();
    branch_t held;
    branch_t other;
    logic [47:0] addr;
    int bit_number;
    int home_pair;
    int other_pair;
    home_pair = current_pair;
    other_pair = home_pair + 1;

    // a second live context, so that the switches below hit in the context table
    switch_to(other_pair);
    switch_to(home_pair);
    wait_passes_done();
    for (int bank = 0; bank < 4; bank++) begin
      for (int position = 1; position < 8; position++) begin
        for (int field = 0; field < 4; field++) begin
          wait_quiet();
          traffic = TRAFFIC_SATURATE;
          traffic_bank = bank;
          traffic_percent = 0;
          run_cycles(4);

          // the engine takes the first and the lookups hold it off; the fillers share one set, so
          // the compared branches always find vacant ways
          for (int index = 0; index < position; index++)
            train(make_branch(bank, 127, $urandom_range(15), $urandom_range(2)));
          held = make_branch(bank, take_set(), $urandom_range(14), $urandom_range(2));
          other = held;
          case (field)
            0: begin
              bit_number = 15 + $urandom_range(19);
              other.pc[bit_number] = ~held.pc[bit_number];
            end
            1: other.pc[4:1] = held.pc[4:1] + 4'd1;
            2: begin
              bit_number = 7 + (7 * bank + position) % 8;
              held.pc[bit_number] = 1'((7 * bank + position) / 8);
              other.pc[bit_number] = ~held.pc[bit_number];
            end
            default: ;
          endcase
          train(held);
          other.target = make_target(other.pc);
          other.branch_type = 2'($urandom_range(2));

          // the same branch in another context, after the last update of the old one
          if (field == 3)
            switch_to(other_pair);
          train(other);

          // with eight updates held, the last one waits for the first write
          run_cycles(12);
          traffic = TRAFFIC_NONE;
          wait_quiet();
          addr = fetch_addr(other.pc, int'(other.pc[4:1]));
          look(0, addr, expect_hit(other, addr, 0));
          next_cycle();
          if (field == 3) begin
            switch_to(home_pair);
            next_cycle();
          end
          addr = fetch_addr(held.pc, 0);
          look(0, addr, expect_hit(held, addr, 0));
          next_cycle();
        end
      end
    end

    // the second context leaves no entries behind
    for (int tag = 0; tag < 32; tag++)
      if (tag_pair(tag) == other_pair)
        kill_tag(tag);
    wait_passes_done();
  endtask

  // victims chosen in full sets while a lookup touch of the same set or another is in flight
  task automatic victim_touch_trials();
    branch_t known [$];
    branch_t branch;
    int sets [4];
    int phase;
    int pick;
    for (int bank = 0; bank < 4; bank++) begin
      known.delete();
      for (int index = 0; index < 4; index++) begin
        sets[index] = take_set();
        for (int way = 0; way < WAYS; way++) begin
          known.push_back(make_branch(bank, sets[index], $urandom_range(15), $urandom_range(2)));
          train(known[known.size() - 1]);
        end
      end
      wait_quiet();

      // lookups in every other cycle, so that the engine reads right after one of them
      for (int trial = 0; trial < 24; trial++) begin
        branch = make_branch(bank, sets[$urandom_range(3)], $urandom_range(15), $urandom_range(2));
        phase = $urandom_range(1);
        update_now(branch);
        for (int relative = 0; relative < 14; relative++) begin
          if (relative % 2 == phase) begin
            pick = $urandom_range(known.size() - 1);
            while (chance(50) && known[pick].pc[14:7] != branch.pc[14:7])
              pick = $urandom_range(known.size() - 1);
            look(0, fetch_addr(known[pick].pc, 0), no_expect());
          end
          next_cycle();
        end
        known.push_back(branch);
        wait_quiet();
      end

      // kept and evicted branches
      foreach (known[index]) begin
        look(0, fetch_addr(known[index].pc, 0), no_expect());
        next_cycle();
      end
    end
  endtask

  // eight updates of one full set held in the buffer, so that their order decides the victims
  task automatic buffered_order_trials();
    branch_t resident [$];
    branch_t arrivals [$];
    branch_t branch;
    int set;
    int chosen;
    for (int bank = 0; bank < 4; bank++) begin
      for (int trial = 0; trial < 2; trial++) begin
        set = take_set();
        resident.delete();
        arrivals.delete();
        for (int way = 0; way < WAYS; way++) begin
          resident.push_back(make_branch(bank, set, $urandom_range(15), $urandom_range(2)));
          train(resident[way]);
        end
        wait_quiet();
        for (int index = 0; index < 3; index++) begin
          chosen = $urandom_range(WAYS - 1);
          look(0, fetch_addr(resident[chosen].pc, 0), no_expect());
          next_cycle();
        end

        // six new branches and two residents with new targets, in random order
        for (int index = 0; index < 6; index++)
          arrivals.push_back(make_branch(bank, set, $urandom_range(15), $urandom_range(2)));
        for (int index = 0; index < 2; index++) begin
          branch = resident[$urandom_range(WAYS - 1)];
          branch.target = make_target(branch.pc);
          arrivals.insert($urandom_range(arrivals.size()), branch);
        end
        traffic = TRAFFIC_SATURATE;
        traffic_bank = bank;
        traffic_percent = 30;
        run_cycles(4);
        foreach (arrivals[index]) begin
          update_now(arrivals[index]);
          next_cycle();
        end
        run_cycles(12);
        traffic = TRAFFIC_NONE;
        wait_quiet();

        foreach (resident[index]) begin
          look(0, fetch_addr(resident[index].pc, 0), no_expect());
          next_cycle();
        end
        foreach (arrivals[index]) begin
          look(0, fetch_addr(arrivals[index].pc, 0), no_expect());
          next_cycle();
        end
      end
    end
  endtask

  task automatic run_update_hazards();
    branch_t branch;
    branch_t second;
    branch_t others [$];
    logic [47:0] addr;
    int write_slot;
    start_run();

    // lookup against update, one set
    for (int distance = -2; distance <= 10; distance++) begin
      branch = make_branch(0, 40 + distance + 2, 5, 1);
      wait_quiet();
      for (int relative = -2; relative <= 12; relative++) begin
        if (relative == 0)
          update_now(branch);
        if (relative == distance) begin
          write_slot = 6;
          if (distance + 2 == 4 || distance + 2 == 6)
            write_slot = 7;
          addr = fetch_addr(branch.pc, 2);
          if (distance + 2 > write_slot)
            look(0, addr, expect_hit(branch, addr, 0));
          else
            look(0, addr, expect_kind(EXPECT_MISS));
        end
        next_cycle();
      end
    end

    // same set, lookups in most cycles
    for (int trial = 0; trial < 6; trial++) begin
      branch = make_branch(0, 60 + trial, 4, 2);
      wait_quiet();
      for (int relative = -3; relative <= 30; relative++) begin
        if (relative == 0)
          update_now(branch);
        if ((relative + trial) % 3 != 0 || relative < 6)
          look(0, fetch_addr(branch.pc, $urandom_range(4)), no_expect());
        if (chance(50))
          look(1, pool_address(1 + $urandom_range(2), 1'b0), no_expect());
        next_cycle();
      end
    end

    // one branch updated twice
    for (int gap = 1; gap <= 7; gap++) begin
      branch = make_branch(1, 70 + gap, 3, 0);
      second = branch;
      second.target = make_target(branch.pc);
      second.branch_type = 2'd1;
      wait_quiet();
      update_now(branch);
      next_cycle();
      for (int index = 1; index < gap; index++) begin
        if (gap == 6)
          look(0, fetch_addr(branch.pc, 0), no_expect());
        next_cycle();
      end
      update_now(second);
      next_cycle();
      wait_quiet();
      addr = fetch_addr(branch.pc, 1);
      look(0, addr, expect_hit(second, addr, 0));
      next_cycle();
    end

    // one set updated twice
    for (int trial = 0; trial < 3; trial++) begin
      branch = make_branch(2, 90 + trial, 7, 1);
      second = make_branch(2, 90 + trial, 7, 2);
      wait_quiet();
      update_now(branch);
      next_cycle();
      update_now(second);
      next_cycle();
      wait_quiet();
      addr = fetch_addr(branch.pc, 0);
      look(0, addr, expect_hit(branch, addr, 0));
      addr = fetch_addr(second.pc, 0);
      look(1, addr, expect_kind(EXPECT_REPLAY));
      next_cycle();
      look(1, addr, expect_hit(second, addr, 0));
      next_cycle();
    end

    // merge into a buffered update
    wait_quiet();
    others.delete();
    for (int index = 0; index < 3; index++)
      others.push_back(make_branch(2, 100 + index, 2 + index, index));
    traffic = TRAFFIC_SATURATE;
    traffic_bank = 2;
    traffic_percent = 0;
    run_cycles(4);
    foreach (others[index])
      train(others[index]);
    for (int round = 0; round < 3; round++) begin
      for (int index = 1; index < 3; index++) begin
        branch = others[index];
        branch.target = make_target(branch.pc);
        branch.branch_type = 2'(round);
        others[index] = branch;
        train(branch);
      end
    end
    drain_updates();
    run_cycles(20);
    traffic = TRAFFIC_NONE;
    wait_quiet();
    foreach (others[index]) begin
      addr = fetch_addr(others[index].pc, 0);
      look(0, addr, expect_hit(others[index], addr, 0));
      next_cycle();
    end

    // replacement, then two lru touches at one edge
    for (int trial = 0; trial < 4; trial++) begin
      int blocking;
      int chosen;
      int last_way;
      int victim;
      blocking = 2 + trial;
      lru_branches.delete();
      lru_bits = '0;
      for (int way = 0; way < 8; way++)
        lru_owner[way] = -1;

      // the set is full after WAYS allocations, and three more take victims
      for (int index = 0; index < WAYS + 3; index++) begin
        lru_branches.push_back(make_branch(3, 120 + trial, $urandom_range(15), index % 3));
        train(lru_branches[index]);
        expect_allocation(index);
      end
      wait_quiet();
      check_lru_set();

      // lookups hold off the read, and the last one touches at the edge of the write
      branch = make_branch(3, 120 + trial, 15, 0);
      last_way = 0;
      for (int relative = 0; relative <= 4 + blocking + 2; relative++) begin
        if (relative == 0)
          update_now(branch);
        if ((relative >= 2 && relative <= 1 + blocking) || relative == 3 + blocking) begin
          chosen = $urandom_range(WAYS - 1);
          addr = fetch_addr(lru_branches[lru_owner[chosen]].pc, 0);
          look(0, addr, expect_hit(lru_branches[lru_owner[chosen]], addr, 0));
          if (relative == 3 + blocking)
            last_way = chosen;
          else
            lru_bits = lru_touch(lru_bits, chosen);
        end
        next_cycle();
      end
      victim = allocation_way();
      lru_bits = lru_touch(lru_bits, last_way);
      lru_branches.push_back(branch);
      lru_owner[victim] = lru_branches.size() - 1;
      lru_bits = lru_touch(lru_bits, victim);
      wait_quiet();

      second = make_branch(3, 120 + trial, 14, 1);
      lru_branches.push_back(second);
      train(second);
      expect_allocation(lru_branches.size() - 1);
      wait_quiet();
      check_lru_set();
    end

    partial_tag_trials();
    buffer_position_trials();
    buffered_order_trials();
    victim_touch_trials();

    // random updates against lookups
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 60;
    same_bank_percent = 20;
    for (int index = 0; index < 600; index++) begin
      if (update_queue.size() < 3 && chance(40)) begin
        if (chance(50) && pool.size() > 0) begin
          branch = pool[$urandom_range(pool.size() - 1)];
          branch.target = make_target(branch.pc);
          branch.branch_type = 2'($urandom);
          train(branch);
        end else begin
          train(make_branch($urandom_range(3), 40 + $urandom_range(7), $urandom_range(15),
                            $urandom_range(3)));
        end
      end
      next_cycle();
    end
    traffic = TRAFFIC_NONE;

    // vacant ways for the sweep
    wait_quiet();
    cfg_write_now(ADDR_DEAD, 32'(1) << int'(model.current_tag));
    wait_passes_done();
    replacement_sweep();
  endtask

  task automatic kill_tag(int tag);
    cfg_write_now(ADDR_DEAD, 32'(1) << tag);
  endtask

  // a pass over ways that hold dying and living tags one context bit apart, each tag in every way
  task automatic mixed_tag_pass();
    int tags [12] = '{10, 11, 8, 14, 2, 26, 21, 20, 23, 17, 29, 5};
    logic [31:0] dying;
    int sets [12];
    branch_t placed [4][12][WAYS];
    logic [47:0] addr;
    dying = (32'(1) << 10) | (32'(1) << 21);
    for (int index = 0; index < 12; index++)
      sets[index] = take_set();

    // way by way, so that each set fills its ways in order
    for (int way = 0; way < WAYS; way++) begin
      for (int choice = 0; choice < 12; choice++) begin
        switch_to(tag_pair(tags[choice]));
        for (int index = 0; index < 12; index++) begin
          if (6 * (index / 6) + (index % 6 + way) % 6 != choice)
            continue;
          for (int bank = 0; bank < 4; bank++) begin
            placed[bank][index][way] = make_branch(bank, sets[index], $urandom_range(15),
                                                   $urandom_range(2));
            train(placed[bank][index][way]);
          end
        end
      end
    end
    wait_quiet();
    cfg_write_now(ADDR_DEAD, dying);
    wait_passes_done();

    // each tag sees its own entries
    for (int choice = 0; choice < 12; choice++) begin
      switch_to(tag_pair(tags[choice]));
      next_cycle();
      for (int index = 0; index < 12; index++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (6 * (index / 6) + (index % 6 + way) % 6 != choice)
            continue;
          for (int bank = 0; bank < 4; bank++) begin
            addr = fetch_addr(placed[bank][index][way].pc, 0);
            if (dying[tags[choice]])
              look(bank % 2, addr, expect_kind(EXPECT_MISS));
            else
              look(bank % 2, addr, expect_hit(placed[bank][index][way], addr, 0));
            if (bank % 2 == 1)
              next_cycle();
          end
        end
      end
    end
  endtask

  task automatic run_sweep();
    branch_t branch;
    branch_t old_branches [$];
    branch_t fresh [$];
    logic [47:0] addr;
    logic [31:0] value;
    int target_set;
    int bank;
    int tag;
    start_run(1'b1);

    // recycled tags never hit, in any way of any bank or the indirect table
    for (int round = 0; round < 3; round++) begin
      switch_to(round);
      old_branches.delete();
      fresh.delete();
      for (bank = 0; bank < 4; bank++) begin
        for (int group = 0; group < 2; group++) begin
          target_set = take_set();
          for (int way = 0; way < WAYS; way++)
            old_branches.push_back(make_branch(bank, target_set, $urandom_range(15),
                                               $urandom_range(2)));
          fresh.push_back(make_branch(bank, target_set, $urandom_range(15), $urandom_range(2)));
        end
        old_branches.push_back(make_branch(bank, $urandom_range(255), $urandom_range(15),
                                           $urandom_range(2)));
      end
      target_set = $urandom_range(255);
      for (int way = 0; way < 4; way++) begin
        old_branches.push_back(make_indirect_branch(way, target_set, $urandom_range(15)));
        fresh.push_back(make_indirect_branch(way, target_set, $urandom_range(15)));
      end
      foreach (old_branches[index])
        train(old_branches[index]);
      wait_quiet();
      foreach (old_branches[index]) begin
        look(0, fetch_addr(old_branches[index].pc, 0), no_expect());
        next_cycle();
      end

      // a new pair takes the tag of this one
      tag = int'(model.current_tag);
      switch_to(40 + round);
      next_cycle();
      if (int'(model.current_tag) != tag)
        fail($sformatf("setup: pair %0d took tag %0d, not %0d", 40 + round, model.current_tag, tag));
      for (int index = 0; index < 4 || model.pass_active || model.dead_mask != '0; index++) begin
        branch = old_branches[$urandom_range(old_branches.size() - 1)];
        look(0, fetch_addr(branch.pc, 0), expect_kind(EXPECT_MISS));
        next_cycle();
      end
      foreach (old_branches[index]) begin
        look(0, fetch_addr(old_branches[index].pc, 0), expect_kind(EXPECT_MISS));
        next_cycle();
      end

      // the reused tag fills the swept sets again
      foreach (fresh[index])
        train(fresh[index]);
      wait_quiet();
      foreach (fresh[index]) begin
        look(0, fetch_addr(fresh[index].pc, 0), no_expect());
        next_cycle();
      end
      foreach (old_branches[index]) begin
        look(0, fetch_addr(old_branches[index].pc, 0), expect_kind(EXPECT_MISS));
        next_cycle();
      end
    end
    switch_to(0);
    wait_passes_done();
    foreach (old_branches[index]) begin
      look(index % 2, fetch_addr(old_branches[index].pc, 0), expect_kind(EXPECT_MISS));
      next_cycle();
    end

    mixed_tag_pass();

    // update read before a pass
    for (int index = 0; index < 8; index++)
      train(make_branch(3, 200 + index, $urandom_range(15), 1));
    wait_quiet();
    branch = make_branch(3, 200, 9, 2);
    update_now(branch);
    next_cycle();
    next_cycle();
    switch_now(33);
    next_cycle();
    next_cycle();
    for (int index = 0; index < 3; index++) begin
      look(0, fetch_addr(branch.pc, 0), no_expect());
      next_cycle();
    end
    wait_passes_done();

    // update and walker orders
    for (int index = 0; index < 32; index++)
      train(make_branch(index % 2, $urandom_range(255), $urandom_range(15), $urandom_range(2)));
    wait_quiet();
    switch_to(34);
    wait_passes_done();
    for (int index = 0; index < 16; index++)
      train(make_branch(index % 2, $urandom_range(255), $urandom_range(15), $urandom_range(2)));
    wait_quiet();
    kill_tag(int'(model.current_tag) ^ 1);
    while (!walker_busy(0))
      next_cycle();
    for (int trial = 0; trial < 90 && (walker_busy(0) || walker_busy(1)); trial++) begin
      bank = trial % 2;
      if (!walker_busy(bank))
        bank = 1 - bank;
      target_set = (walker_set(bank) + 1 + $urandom_range(2)) % 256;
      train(make_branch(bank, target_set, $urandom_range(15), $urandom_range(2)));
      run_cycles($urandom_range(6));
      if (chance(30))
        look(0, pool_address(bank, 1'b0), no_expect());
      next_cycle();
    end
    wait_passes_done();

    // updates to the swept set
    kill_tag(int'(model.current_tag) ^ 2);
    while (!walker_busy(2))
      next_cycle();
    for (int index = 0; index < 300 && walker_busy(2); index++) begin
      if (update_queue.size() < 2)
        train(make_branch(2, walker_set(2), $urandom_range(15), $urandom_range(2)));
      next_cycle();
    end
    wait_passes_done();
    cfg_read_now(ADDR_SWEEP_LEN + 8'd2, value);
    if (value > 32'd2000)
      fail($sformatf("bank 2 pass under repeated updates took %0d cycles", value));

    // a live tag killed through DEAD
    old_branches.delete();
    for (int index = 0; index < 12; index++) begin
      branch = make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(2));
      old_branches.push_back(branch);
      train(branch);
    end
    wait_quiet();
    addr = fetch_addr(old_branches[0].pc, 0);
    look(0, addr, expect_hit(old_branches[0], addr, 0));
    next_cycle();
    kill_tag(int'(model.current_tag));
    for (int index = 0; index < 4; index++)
      train(make_branch(index, $urandom_range(255), 3, 0));
    while (model.pass_active || model.dead_mask != '0) begin
      branch = old_branches[$urandom_range(old_branches.size() - 1)];
      look(0, fetch_addr(branch.pc, 0), expect_kind(EXPECT_MISS));
      next_cycle();
    end
    foreach (old_branches[index]) begin
      look(0, fetch_addr(old_branches[index].pc, 0), expect_kind(EXPECT_MISS));
      next_cycle();
    end
    traffic = TRAFFIC_POOL;
    traffic_percent = 50;
    run_cycles(100);
    traffic = TRAFFIC_NONE;
  endtask

  // the pair that the context table holds at a tag
  function automatic int tag_pair(int tag);
    for (int pair = 0; pair < 256; pair++)
      if (model.context_valid[tag] && model.context_vmid[tag] == pair_vmid(pair) &&
          model.context_asid[tag] == pair_asid(pair))
        return pair;
    return -1;
  endfunction

  // a saturated bank buffers updates of twelve tags, and half of the tags die while they wait
  task automatic buffer_deaths(int bank, int round);
    int even [$];
    int odd [$];
    int order [$];
    int couple;
    int live;
    logic [31:0] killed;
    branch_t held [$];
    int held_tag [$];
    branch_t later [$];
    branch_t branch;
    bit presented;
    logic [47:0] addr;

    // six couples of adjacent tags, bit 1 alternating along the order
    for (int value = 0; value < 16; value += 2) begin
      even.push_back(value);
      odd.push_back(value + 1);
    end
    even.shuffle();
    odd.shuffle();
    killed = '0;
    for (int index = 0; index < 6; index++) begin
      couple = (index + round) % 2 == 0 ? even.pop_front() : odd.pop_front();
      if (round == 1 || (round == 2 && chance(50))) begin
        order.push_back(2 * couple);
        order.push_back(2 * couple + 1);
      end else begin
        order.push_back(2 * couple + 1);
        order.push_back(2 * couple);
      end
      if (round < 2 || chance(70)) begin
        killed[2 * couple + int'(chance(50))] = 1'b1;
      end else if (chance(50)) begin
        killed[2 * couple] = 1'b1;
        killed[2 * couple + 1] = 1'b1;
      end
    end
    live = 2 * even.pop_front() + int'(chance(50));

    // eight back to back, a pause in which the engine writes a few, then more into the freed entries
    wait_quiet();
    traffic = TRAFFIC_SATURATE;
    traffic_bank = bank;
    traffic_percent = 30;
    run_cycles(4);
    for (int step = 0; step <= order.size(); step++) begin
      if (step == 9) begin
        traffic = TRAFFIC_NONE;
        run_cycles(12 + $urandom_range(10));
        traffic = TRAFFIC_SATURATE;
      end
      if (step > 0) begin
        branch = make_branch(bank, take_set(), $urandom_range(15), $urandom_range(2));
        present_update(branch, presented);
        if (presented) begin
          held.push_back(branch);
          held_tag.push_back(order[step - 1]);
        end
      end
      switch_now(tag_pair(step < order.size() ? order[step] : live));
      next_cycle();
    end
    run_cycles(4);
    cfg_write_now(ADDR_DEAD, killed);

    // updates of a live tag take the entries that were freed
    for (int index = 0; index < 8; index++) begin
      later.push_back(make_branch(bank, take_set(), $urandom_range(15), $urandom_range(2)));
      train(later[index]);
    end
    run_cycles(40);
    traffic = TRAFFIC_NONE;
    wait_quiet();
    wait_passes_done();

    // dropped or swept updates miss, the others hit
    foreach (held[index]) begin
      if (int'(model.current_tag) != held_tag[index]) begin
        switch_to(tag_pair(held_tag[index]));
        next_cycle();
      end
      addr = fetch_addr(held[index].pc, $urandom_range(int'(held[index].pc[4:1])));
      if (killed[held_tag[index]])
        look(0, addr, expect_kind(EXPECT_MISS));
      else
        look(0, addr, expect_hit(held[index], addr, 0));
      next_cycle();
    end
    switch_to(tag_pair(live));
    next_cycle();
    foreach (later[index]) begin
      addr = fetch_addr(later[index].pc, 0);
      look(0, addr, expect_hit(later[index], addr, 0));
      next_cycle();
    end
  endtask

  // eight buffered updates of a held-off bank, three in a row of a tag that dies; their credits
  // let one more update in, and it is younger than every other and is written last
  task automatic buffer_age_trials();
    int home_tag;
    int dying_tag;
    int bank;
    branch_t held [$];
    branch_t refill;
    branch_t branch;
    bit presented;
    bit dying;
    logic [47:0] addr;
    for (int first = 1; first < 6; first++) begin
      wait_passes_done();
      wait_quiet();
      bank = first % 4;
      home_tag = int'(model.current_tag);
      dying_tag = (home_tag + first) % 32;
      if (tag_pair(dying_tag) < 0 || tag_pair(home_tag) < 0) begin
        fail($sformatf("setup: tags %0d and %0d are not both in the context table", home_tag, dying_tag));
        break;
      end
      traffic = TRAFFIC_SATURATE;
      traffic_bank = bank;
      traffic_percent = 0;
      run_cycles(4);
      held.delete();
      for (int step = 0; step <= 8; step++) begin
        if (step > 0) begin
          branch = make_branch(bank, take_set(), $urandom_range(15), $urandom_range(2));
          present_update(branch, presented);
          if (!presented)
            fail("setup: a buffered update was not accepted at once");
          held.push_back(branch);
        end
        dying = step >= first && step < first + 3;
        switch_now(tag_pair(dying ? dying_tag : home_tag));
        next_cycle();
      end
      run_cycles(4);
      cfg_write_now(ADDR_DEAD, 32'(1) << dying_tag);
      refill = make_branch(bank, take_set(), $urandom_range(15), $urandom_range(2));
      train(refill);
      drain_updates();
      run_cycles(4);
      traffic = TRAFFIC_NONE;
      wait_quiet();

      // the others hit
      foreach (held[index]) begin
        if (index >= first && index < first + 3)
          continue;
        addr = fetch_addr(held[index].pc, $urandom_range(int'(held[index].pc[4:1])));
        look(0, addr, expect_hit(held[index], addr, 0));
        next_cycle();
      end
      addr = fetch_addr(refill.pc, 0);
      look(0, addr, expect_hit(refill, addr, 0));
      next_cycle();

      // the dropped ones miss in their own context once it lives again
      wait_passes_done();
      switch_to(tag_pair(dying_tag));
      next_cycle();
      for (int index = first; index < first + 3; index++) begin
        look(0, fetch_addr(held[index].pc, 0), expect_kind(EXPECT_MISS));
        next_cycle();
      end
      switch_to(tag_pair(home_tag));
      next_cycle();
    end
  endtask

  task automatic run_saturate();
    logic [31:0] lengths_before [5];
    logic [31:0] value;
    int held_cycles;
    int accepted_before;
    int ready_wait;
    start_run(1'b1);
    for (int index = 0; index < 16; index++)
      train(make_branch(2, index, $urandom_range(15), $urandom_range(3)));
    for (int index = 0; index < 12; index++)
      train(make_branch(index % 3 == 0 ? 0 : (index % 3 == 1 ? 1 : 3), $urandom_range(255),
                        $urandom_range(15), $urandom_range(2)));
    wait_quiet();

    // a pass under lookups, so that its lengths differ from an idle pass
    traffic = TRAFFIC_POOL;
    traffic_percent = 80;
    kill_tag(20);
    wait_passes_done();
    traffic = TRAFFIC_NONE;
    for (int unit = 0; unit < 5; unit++)
      cfg_read_now(ADDR_SWEEP_LEN + 8'(unit), lengths_before[unit]);

    // update held without upd_ready
    traffic = TRAFFIC_SATURATE;
    traffic_bank = 2;
    traffic_percent = 30;
    run_cycles(10);
    for (int index = 0; index < 10; index++)
      train(make_branch(2, 16 + index, $urandom_range(15), 0));
    train(make_branch(1, 5, 5, 0));
    while (upd_ready)
      next_cycle();
    accepted_before = updates_accepted;
    held_cycles = 0;
    for (int index = 0; index < 120; index++) begin
      if (upd_ready)
        fail("upd_ready rose while bank 2 is full");
      if (upd_valid)
        held_cycles++;
      next_cycle();
    end
    if (held_cycles < 100 || updates_accepted != accepted_before)
      fail("the held update was not held");
    if (bank_buffer_size(2) != 8)
      fail($sformatf("bank 2 buffer holds %0d entries", bank_buffer_size(2)));

    // buffered updates of a dead tag
    cfg_write_op(ADDR_DEAD, 32'h1);
    ready_wait = 0;
    while (!upd_ready) begin
      next_cycle();
      ready_wait++;
      if (ready_wait > 400) begin
        fail("upd_ready did not come back after the tag died");
        break;
      end
    end
    cfg_wait();
    if (model.g_bank[2].u_bank.event_max_credit < 7)
      fail("the buffered updates of the dead tag did not leave in one cycle");

    // pass under saturation
    run_cycles(2400);
    cfg_expect(ADDR_STATUS, 32'h1, 32'h3);
    cfg_expect(ADDR_PASS_MASK, 32'h1);
    for (int unit = 0; unit < 5; unit++) begin
      cfg_read_now(ADDR_SWEEP_LEN + 8'(unit), value);
      if (unit == 2 && value != lengths_before[unit])
        fail("bank 2 finished its pass while saturated");
      if (unit != 2 && value == lengths_before[unit])
        fail($sformatf("unit %0d did not finish its pass, length %0d", unit, value));
    end
    traffic = TRAFFIC_NONE;
    wait_passes_done();
    cfg_read_now(ADDR_SWEEP_LEN + 8'd2, value);
    if (value < 32'd2400)
      fail($sformatf("bank 2 pass length %0d", value));

    // recycle under saturation
    for (int index = 0; index < 4; index++)
      train(make_branch(2, $urandom_range(255), $urandom_range(15), 1));
    wait_quiet();
    traffic = TRAFFIC_SATURATE;
    traffic_percent = 20;
    run_cycles(10);
    for (int index = 0; index < 8; index++)
      train(make_branch(2, 40 + index, $urandom_range(15), 0));
    drain_updates();
    run_cycles(6);

    // the engine writes in the cycle its bank sees the tag die, so eight updates leave together
    lookups_set = 1'b1;
    run_cycles(5);
    switch_now(32);
    next_cycle();
    lookups_set = 1'b1;
    run_cycles(4);
    if (model.g_bank[2].u_bank.event_max_credit < 8)
      fail("setup: eight credits were not returned in one cycle");
    run_cycles(1200);
    cfg_expect(ADDR_STATUS, 32'h1, 32'h3);
    traffic = TRAFFIC_NONE;
    wait_passes_done();
    wait_quiet();

    // all eight credits back
    traffic = TRAFFIC_SATURATE;
    run_cycles(10);
    accepted_before = updates_accepted;
    for (int index = 0; index < 10; index++)
      train(make_branch(2, 60 + index, $urandom_range(15), 0));
    run_cycles(2);
    while (upd_ready)
      next_cycle();
    run_cycles(40);
    if (updates_accepted - accepted_before != 8)
      fail($sformatf("%0d updates accepted by a saturated bank", updates_accepted - accepted_before));
    traffic = TRAFFIC_NONE;
    wait_passes_done();
    wait_quiet();
    cfg_expect(ADDR_UPDATES, 32'(updates_accepted));

    for (int round = 0; round < 3; round++)
      for (int bank = 0; bank < 4; bank++)
        buffer_deaths(bank, round);

    buffer_age_trials();
  endtask

  task automatic run_context();
    branch_t mine [$];
    branch_t theirs [$];
    branch_t shared [$];
    branch_t extra [$];
    branch_t branch;
    logic [47:0] addr;
    logic [31:0] switches;
    logic [31:0] misses;
    int next_pair;
    start_run();

    // two contexts with the same addresses
    for (int index = 0; index < 8; index++) begin
      branch = make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(2));
      mine.push_back(branch);
      train(branch);
    end
    wait_quiet();
    switch_to(1);
    wait_passes_done();
    foreach (mine[index]) begin
      branch = mine[index];
      branch.target = make_target(branch.pc);
      theirs.push_back(branch);
      train(branch);
    end
    wait_quiet();

    // a switch with lookups in flight
    for (int relative = -6; relative <= 8; relative++) begin
      addr = fetch_addr(mine[0].pc, 0);
      if (relative <= 1)
        look(0, addr, expect_hit(theirs[0], addr, 0));
      else
        look(0, addr, expect_hit(mine[0], addr, 0));
      addr = fetch_addr(mine[1].pc, 0);
      if (relative <= 1)
        look(1, addr, expect_hit(theirs[1], addr, 0));
      else
        look(1, addr, expect_hit(mine[1], addr, 0));
      if (relative == 0)
        switch_now(0);
      next_cycle();
    end

    // a switch in every cycle
    traffic = TRAFFIC_POOL;
    traffic_percent = 90;
    next_pair = 2;
    for (int index = 0; index < 40; index++) begin
      if (index % 5 == 4) begin
        switch_now(next_pair);
        next_pair++;
      end else begin
        switch_now(index % 2);
      end
      next_cycle();
    end
    switch_now(0);
    next_cycle();
    wait_passes_done();

    // one new pair, two switches
    cfg_read_now(ADDR_CTX_SWITCHES, switches);
    cfg_read_now(ADDR_CTX_MISSES, misses);
    switch_now(next_pair);
    next_cycle();
    switch_now(next_pair);
    next_cycle();
    next_pair++;
    run_cycles(4);
    cfg_expect(ADDR_CTX_SWITCHES, switches + 32'd2);
    cfg_expect(ADDR_CTX_MISSES, misses + 32'd1);
    wait_passes_done();

    // a switch while every tag is dead
    switch_to(0);
    traffic = TRAFFIC_NONE;
    cfg_write_now(ADDR_DEAD, 32'hffff_ffff);
    cfg_expect(ADDR_STATUS, 32'h0001_0000, 32'h0001_0000);
    switch_now(1);
    next_cycle();
    switch_now(next_pair);
    next_cycle();
    next_pair++;
    switch_now(0);
    next_cycle();
    while (model.pass_active || model.dead_mask != '0) begin
      branch = mine[$urandom_range(mine.size() - 1)];
      look(0, fetch_addr(branch.pc, 0), expect_kind(EXPECT_MISS));
      next_cycle();
    end
    foreach (mine[index]) begin
      look(0, fetch_addr(mine[index].pc, 0), expect_kind(EXPECT_MISS));
      next_cycle();
    end

    // replacement in a full table
    while (next_pair < 32) begin
      switch_now(next_pair);
      next_pair++;
      next_cycle();
    end
    switch_now(0);
    run_cycles(3);

    // the last update accepted in the cycle of a switch that recycles its tag
    update_now(make_indirect_branch(1, 77, 3));
    switch_now(next_pair);
    next_pair++;
    run_cycles(3);
    cfg_expect(ADDR_STATUS, 32'h0001_0000, 32'h0001_1f00);
    for (int round = 0; round < 3; round++) begin
      switch_now(next_pair);
      next_pair++;
      run_cycles(3);
      cfg_expect(ADDR_STATUS, 32'(1 + round) << 8, 32'h0000_1f00);
    end
    switch_now(0);
    next_cycle();
    wait_passes_done();
    traffic = TRAFFIC_POOL;
    for (int index = 0; index < 6; index++)
      train(make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(2)));
    run_cycles(200);
    traffic = TRAFFIC_NONE;

    // a table of new pairs that share sets, four tags to a set in every bank
    wait_quiet();
    for (int index = 0; index < 32; index++) begin
      switch_now(200 + index);
      next_cycle();
    end
    wait_passes_done();
    cfg_read_now(ADDR_CTX_MISSES, misses);
    for (int pair = 0; pair < 32; pair++) begin
      switch_to(200 + pair);
      for (int bank = 0; bank < 4; bank++) begin
        branch = make_branch(bank, 160 + pair / 4, $urandom_range(15), $urandom_range(2));
        shared.push_back(branch);
        train(branch);
      end
    end
    wait_quiet();

    // every pair rewrites its sets, and one pair of each set adds a fifth way
    for (int pair = 0; pair < 32; pair++) begin
      switch_to(200 + pair);
      for (int bank = 0; bank < 4; bank++) begin
        shared[4 * pair + bank].target = make_target(shared[4 * pair + bank].pc);
        shared[4 * pair + bank].branch_type = 2'($urandom_range(2));
        train(shared[4 * pair + bank]);
        if (pair % 4 == bank) begin
          branch = make_branch(bank, 160 + pair / 4, $urandom_range(15), $urandom_range(2));
          extra.push_back(branch);
          train(branch);
        end
      end
    end
    wait_quiet();

    // every pair again, without a recycled tag
    for (int pair = 0; pair < 32; pair++) begin
      switch_to(200 + pair);
      next_cycle();
      for (int bank = 0; bank < 4; bank++) begin
        branch = shared[4 * pair + bank];
        addr = fetch_addr(branch.pc, $urandom_range(int'(branch.pc[4:1])));
        look(0, addr, expect_hit(branch, addr, 0));
        next_cycle();
      end
    end
    foreach (extra[index]) begin
      switch_to(extra[index].pair);
      next_cycle();
      addr = fetch_addr(extra[index].pc, 0);
      look(0, addr, expect_hit(extra[index], addr, 0));
      next_cycle();
    end
    cfg_expect(ADDR_CTX_MISSES, misses);
    cfg_expect(ADDR_DEAD, 32'h0);
  endtask

  task automatic run_core_reset();
    branch_t branch;
    start_run();
    for (int index = 0; index < 16; index++)
      train(make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(3)));
    wait_quiet();
    traffic = TRAFFIC_POOL;
    traffic_percent = 70;

    // reset during a read
    for (int index = 0; index < 6; index++)
      train(make_branch(index % 4, $urandom_range(255), $urandom_range(15), 0));
    cfg_read_op(ADDR_LOOKUPS, 1'b0, '0, '0);
    while (!model.core_ack)
      next_cycle();
    core_reset(6);
    if (upd_ready)
      fail("upd_ready high in the first cycle after reset");
    look(0, random48(), expect_kind(EXPECT_MISS));
    look(1, random48(), expect_kind(EXPECT_NO_HIT));
    switch_now(0);
    next_cycle();
    if (!upd_ready)
      fail("upd_ready low in the second cycle after reset");
    cfg_wait();

    // lookups during the clearing pass
    for (int index = 0; index < 250; index++) begin
      look(0, random48(), expect_kind(EXPECT_MISS));
      if (chance(50))
        look(1, random48(), expect_kind(EXPECT_NO_HIT));
      next_cycle();
    end
    wait_passes_done();

    // write arriving during reset
    for (int index = 0; index < 12; index++)
      train(make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(3)));
    wait_quiet();
    traffic = TRAFFIC_POOL;
    core_reset_assert();
    run_cycles(2);
    cfg_write_op(ADDR_CTRL, 32'h0);
    run_cycles(22);
    core_reset_release();
    branch.pc = make_pc(1, 3, 3);
    branch.target = make_target(branch.pc);
    branch.branch_type = 2'd1;
    branch.pair = 0;
    look(0, random48(), expect_kind(EXPECT_MISS));
    look(1, random48(), expect_kind(EXPECT_NO_HIT));
    switch_now(0);
    update_queue.push_back(branch);
    update_presenting = 1'b1;
    upd_valid = 1'b1;
    upd_pc = branch.pc;
    upd_target = branch.target;
    upd_type = branch.branch_type;
    next_cycle();
    cfg_wait();
    cfg_expect(ADDR_CTRL, 32'h0);
    cfg_write_now(ADDR_CTRL, 32'h1);
    wait_passes_done();

    // reset during a write
    for (int index = 0; index < 12; index++)
      train(make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(3)));
    wait_quiet();
    cfg_write_op(ADDR_HITS, 32'h1234_5678);
    while (!model.core_ack)
      next_cycle();
    run_cycles(1);
    core_reset(5);
    switch_now(0);
    next_cycle();
    cfg_wait();
    cfg_expect(ADDR_CTRL, 32'h1);
    wait_passes_done();

    // register access at the edge of the reset
    for (int offset = 1; offset <= 3; offset++) begin
      int lead;
      int tries;
      logic [31:0] expected;
      lead = -1;
      tries = 0;
      while (lead < offset && tries < 20) begin
        cfg_write_now(ADDR_CTRL, 32'h0);
        cfg_read_op(ADDR_CTRL, 1'b0, '0, '0);
        while (cfg_phase != 1)
          next_cycle();
        lead = request_lead();
        if (lead < offset)
          cfg_wait();
        tries++;
      end
      if (lead < offset) begin
        fail("setup: no request could be timed against the reset");
        break;
      end
      run_cycles(lead - offset);
      core_reset(4);
      switch_now(0);
      next_cycle();
      cfg_wait();
      expected = offset <= 2 ? 32'h0 : 32'h1;
      if (cfg_result != expected)
        fail($sformatf("read of CTRL performed %0d cycles after the reset was presented returned 0x%0h",
                       offset, cfg_result));
      wait_passes_done();
    end

    // reset in mid-pass
    for (int index = 0; index < 12; index++)
      train(make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(3)));
    wait_quiet();
    kill_tag(7);
    run_cycles(300);
    for (int index = 0; index < 6; index++)
      train(make_branch(0, index, $urandom_range(15), 0));
    traffic = TRAFFIC_SATURATE;
    traffic_bank = 0;
    run_cycles(20);
    core_reset(8);
    traffic = TRAFFIC_POOL;
    switch_now(5);
    next_cycle();
    wait_passes_done();
    for (int index = 0; index < 12; index++)
      train(make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(3)));
    run_cycles(300);
    traffic = TRAFFIC_NONE;
  endtask

  task automatic run_cfg_reset();
    start_run();
    for (int index = 0; index < 12; index++)
      train(make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(3)));
    wait_quiet();
    traffic = TRAFFIC_POOL;
    traffic_percent = 70;

    // reset with no access open
    cfg_reset(3, 1'b0);
    cfg_read_op(ADDR_LOOKUPS, 1'b0, '0, '0);
    cfg_wait();

    // reset during a read
    cfg_read_op(ADDR_STATUS, 1'b0, '0, '0);
    while (!model.core_ack)
      next_cycle();
    cfg_reset(2, 1'b0);
    cfg_read_op(ADDR_HITS, 1'b0, '0, '0);
    cfg_wait();

    // performed write survives reset
    cfg_write_op(ADDR_CTRL, 32'h0);
    while (!model.core_ack)
      next_cycle();
    cfg_reset(3, 1'b0);
    cfg_expect(ADDR_CTRL, 32'h0);
    cfg_write_now(ADDR_CTRL, 32'h1);

    // reset just after a request
    cfg_write_op(ADDR_REPLAYS, 32'h55);
    while (!cfg_req)
      next_cycle();
    cfg_reset(2, 1'b0);
    cfg_wait();

    // reset with cfg_ack high
    cfg_read_op(ADDR_UPDATES, 1'b0, '0, '0);
    while (!cfg_ack)
      next_cycle();
    cfg_reset(2, 1'b0);
    cfg_wait();

    // request held through the reset
    cfg_read_op(ADDR_CTRL, 1'b1, 32'h1, '1);
    while (!model.core_ack)
      next_cycle();
    cfg_reset(3, 1'b1);
    cfg_wait();
    cfg_hold_in_reset = 1'b0;

    // reset ahead of the request at the core
    port_reset_before_request();

    // random resets
    for (int trial = 0; trial < 6; trial++) begin
      for (int index = 0; index < 3; index++)
        cfg_read_op(8'($urandom_range(8)), 1'b0, '0, '0);
      run_cycles($urandom_range(60));
      cfg_reset(2 + $urandom_range(2), 1'($urandom));
      cfg_wait();
      cfg_hold_in_reset = 1'b0;
    end
    cfg_read_op(ADDR_LOOKUPS, 1'b0, '0, '0);
    cfg_wait();
    traffic = TRAFFIC_NONE;
  endtask

  // cfg_rst_n falls at the core drive point 3.6 ns to one clk period more before the cfg_clk edge
  // that registers a write, and the write is dropped in the reset. The request register still takes the write,
  // but the core sees the port reset two clk edges after the pin, a cycle before the request can
  // pass its synchronizer, so the write must not be performed.
  task automatic port_reset_before_request();
    logic [31:0] switches;
    real         request_edge;
    bit          reached = 1'b0;

    // write raised
    cfg_read_now(ADDR_CTX_SWITCHES, switches);
    cfg_write_op(ADDR_CTX_SWITCHES, ~switches);
    while (cfg_phase != 1)
      next_cycle();

    // port reset ahead of the edge
    request_edge = cfg_raise_time - DRIVE_DELAY + CFG_PERIOD;
    while (request_edge - $realtime >= 3.6 + clk_high + clk_low)
      next_cycle();
    cfg_rst_n = 1'b0;
    cfg_hold_in_reset = 1'b0;
    cfg_reset_cycles = 2;
    while (cfg_reset_cycles > 0 || cfg_rst_n == 1'b0) begin
      next_cycle();
      reached |= model.request_sync;
    end
    if (!reached)
      fail("setup: the write never reached the core's request synchronizer");

    // write not performed
    cfg_expect(ADDR_CTX_SWITCHES, switches);
  endtask

  task automatic run_registers();
    repeat (60)
      next_cycle();
    core_checking = 1'b1;
    core_reset_release();
    switch_now(0);
    next_cycle();
    register_checks();
  endtask

  // power-up order: the core reset ends at about 8 ns, before cfg_clk first rises
  task automatic run_power_up();
`ifdef POWER_UP_REQUEST
    // a request in the port's request register at power-up. The deposit reaches inside the
    // design, so it is built only with +define+POWER_UP_REQUEST and never in sign-off.
    logic [7:0]  address;
    logic [31:0] data;
    address = ADDR_CTRL;
    data = '0;
    void'($value$plusargs("power_up_address=%h", address));
    void'($value$plusargs("power_up_data=%h", data));
    dut.u_cfg_port.request = 1'b1;
    dut.u_cfg_port.request_write = 1'b1;
    dut.u_cfg_port.request_address = address;
    dut.u_cfg_port.request_data = data;
`endif

    run_cycles(4);
    core_checking = 1'b1;
    core_reset_release();
    if (cfg_edges != 0)
      fail($sformatf("setup: cfg_clk rose %0d times before the core reset ended", cfg_edges));
    switch_now(0);
    next_cycle();
    register_checks();
  endtask

  task automatic register_checks();
    branch_t branch;
    branch_t near;
    logic [47:0] addr;

    // reset values
    cfg_expect(ADDR_STATUS, 32'h0001_0003);
    wait_passes_done();
    cfg_expect(ADDR_CTRL, 32'h1);
    cfg_expect(ADDR_STATUS, 32'h0);
    cfg_expect(ADDR_DEAD, 32'h0);
    cfg_expect(ADDR_PASS_MASK, 32'h0);
    for (int unit = 0; unit < 5; unit++)
      cfg_expect(ADDR_SWEEP_LEN + 8'(unit), 32'd259);
    cfg_expect(ADDR_LOOKUPS, 32'h0);
    cfg_expect(ADDR_HITS, 32'h0);
    cfg_expect(ADDR_REPLAYS, 32'h0);
    cfg_expect(ADDR_UPDATES, 32'h0);
    cfg_expect(ADDR_UPD_DROPPED, 32'h0);
    cfg_expect(ADDR_CTX_SWITCHES, 32'h1);
    cfg_expect(ADDR_CTX_MISSES, 32'h1);
    cfg_expect(ADDR_PASSES, 32'h1);

    // writes and read-back
    cfg_write_now(ADDR_CTRL, 32'hffff_fffe);
    cfg_expect(ADDR_CTRL, 32'h0);
    cfg_write_now(ADDR_CTRL, 32'h1);
    cfg_expect(ADDR_CTRL, 32'h1);
    cfg_write_now(ADDR_STATUS, 32'hffff_ffff);
    cfg_write_now(ADDR_PASS_MASK, 32'hffff_ffff);
    for (int unit = 0; unit < 5; unit++)
      cfg_write_now(ADDR_SWEEP_LEN + 8'(unit), 32'h5a5a_5a5a);
    cfg_expect(ADDR_STATUS, 32'h0);
    cfg_expect(ADDR_PASS_MASK, 32'h0);
    for (int unit = 0; unit < 5; unit++)
      cfg_expect(ADDR_SWEEP_LEN + 8'(unit), 32'd259);
    cfg_write_now(ADDR_DEAD, 32'h0);
    cfg_expect(ADDR_DEAD, 32'h0);
    for (int index = 0; index < 8; index++)
      cfg_write_now(ADDR_LOOKUPS + 8'(index), 32'ha5a5_0000 + 32'(index * 16'h1111));
    for (int index = 0; index < 8; index++)
      cfg_expect(ADDR_LOOKUPS + 8'(index), 32'ha5a5_0000 + 32'(index * 16'h1111));

    // unmapped addresses
    cfg_write_now(8'h09, 32'hffff_ffff);
    cfg_write_now(8'h18, 32'hffff_ffff);
    cfg_write_now(8'hff, 32'hffff_ffff);
    cfg_expect(8'h09, 32'h0);
    cfg_expect(8'h0f, 32'h0);
    cfg_expect(8'h18, 32'h0);
    cfg_expect(8'h40, 32'h0);
    cfg_expect(8'h80, 32'h0);
    cfg_expect(8'hff, 32'h0);
    cfg_expect(ADDR_CTRL, 32'h1);
    cfg_expect(ADDR_DEAD, 32'h0);

    // DEAD and a pass
    cfg_write_now(ADDR_DEAD, 32'h0000_0020);
    cfg_expect(ADDR_PASS_MASK, 32'h0000_0020);
    wait_passes_done();
    cfg_expect(ADDR_DEAD, 32'h0);
    cfg_expect(ADDR_PASS_MASK, 32'h0);

    // counted events
    branch = make_branch(0, 33, 8, 1);
    near = make_branch(1, 33, 2, 0);
    train(branch);
    train(near);
    wait_quiet();
    for (int index = 0; index < 8; index++)
      cfg_write_now(ADDR_LOOKUPS + 8'(index), 32'h0);
    for (int index = 0; index < 6; index++) begin
      addr = fetch_addr(branch.pc, index);
      look(0, addr, expect_hit(branch, addr, 0));
      addr = fetch_addr(near.pc, 0);
      look(1, addr, expect_hit(near, addr, 0));
      next_cycle();
    end
    for (int index = 0; index < 3; index++) begin
      addr = fetch_addr(branch.pc, 9);
      look(0, addr, expect_kind(EXPECT_MISS));
      look(1, fetch_addr(branch.pc, 0), expect_kind(EXPECT_REPLAY));
      next_cycle();
    end
    for (int index = 0; index < 4; index++)
      train(make_branch(index, 50, 1, 0));
    wait_quiet();
    cfg_write_now(ADDR_CTRL, 32'h0);
    addr = fetch_addr(branch.pc, 0);
    look(0, addr, expect_kind(EXPECT_MISS));
    next_cycle();
    for (int index = 0; index < 2; index++)
      train(make_branch(index, 51, 1, 0));
    wait_quiet();
    cfg_write_now(ADDR_CTRL, 32'h1);
    addr = fetch_addr(branch.pc, 0);
    look(0, addr, expect_hit(branch, addr, 0));
    next_cycle();
    switch_to(1);
    switch_to(0);
    run_cycles(8);
    wait_passes_done();
    cfg_expect(ADDR_LOOKUPS, 32'd20);
    cfg_expect(ADDR_HITS, 32'd13);
    cfg_expect(ADDR_REPLAYS, 32'd3);
    cfg_expect(ADDR_UPDATES, 32'd6);
    cfg_expect(ADDR_UPD_DROPPED, 32'd2);
    cfg_expect(ADDR_CTX_SWITCHES, 32'd2);
    cfg_expect(ADDR_CTX_MISSES, 32'd1);
    cfg_expect(ADDR_PASSES, 32'd1);

    // counters wrap
    cfg_write_now(ADDR_LOOKUPS, 32'hffff_ffff);
    look(0, random48(), no_expect());
    next_cycle();
    run_cycles(4);
    cfg_expect(ADDR_LOOKUPS, 32'h0);

    // write against events
    traffic = TRAFFIC_POOL;
    traffic_percent = 100;
    for (int index = 0; index < 8; index++)
      cfg_write_now(ADDR_LOOKUPS + 8'(index), 32'(index));
    cfg_read_op(ADDR_LOOKUPS, 1'b0, '0, '0);
    cfg_wait();
    traffic = TRAFFIC_NONE;
    run_cycles(8);

    // enable off and on
    traffic = TRAFFIC_POOL;
    traffic_percent = 80;
    for (int index = 0; index < 6; index++)
      train(make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(3)));
    cfg_write_now(ADDR_CTRL, 32'h0);
    run_cycles(60);
    cfg_write_now(ADDR_CTRL, 32'h1);
    run_cycles(60);
    traffic = TRAFFIC_NONE;
  endtask

  task automatic run_indirect();
    branch_t indirect [$];
    branch_t plain;
    branch_t crowd [$];
    branch_t blockers [$];
    branch_t stale;
    branch_t fresh;
    branch_t branch;
    branch_t later [$];
    logic [47:0] addr;
    logic [47:0] second_addr;
    int stale_set;
    int lost_before;
    int unsigned forced_before;
    start_run();

    // indirect branches
    for (int index = 0; index < 8; index++) begin
      branch = make_indirect_branch(index % 4, 16 * index + 3, $urandom_range(15));
      indirect.push_back(branch);
      train(branch);
    end
    plain = make_branch(0, 77, 4, 1);
    train(plain);
    wait_quiet();

    // table hits, in either slot
    foreach (indirect[index]) begin
      addr = fetch_addr(indirect[index].pc, 0);
      look(index % 2, addr, expect_hit(indirect[index], addr, 1));
      next_cycle();
    end

    // both slots indirect
    for (int index = 0; index < 4; index++) begin
      addr = fetch_addr(indirect[index].pc, 0);
      second_addr = fetch_addr(indirect[index + 1].pc, 0);
      look(0, addr, expect_hit(indirect[index], addr, 1));
      look(1, second_addr, expect_hit(indirect[index + 1], second_addr, 0));
      next_cycle();
    end

    // slot 1 reads the table
    addr = fetch_addr(plain.pc, 0);
    second_addr = fetch_addr(indirect[1].pc, 0);
    look(0, addr, expect_hit(plain, addr, 0));
    look(1, second_addr, expect_hit(indirect[1], second_addr, 1));
    next_cycle();
    addr = fetch_addr(make_pc(0, 9, 0), 0);
    second_addr = fetch_addr(indirect[5].pc, 0);
    look(0, addr, expect_kind(EXPECT_MISS));
    look(1, second_addr, expect_hit(indirect[5], second_addr, 1));
    next_cycle();

    // five keys on one set
    crowd.delete();
    for (int index = 0; index < 5; index++) begin
      branch = make_indirect_branch(index % 4, 200, index);
      crowd.push_back(branch);
      train(branch);
      wait_quiet();
    end
    foreach (crowd[index]) begin
      addr = fetch_addr(crowd[index].pc, 0);
      look(0, addr, expect_hit(crowd[index], addr, index != 0));
      next_cycle();
    end

    // indirect merge
    branch = make_indirect_branch(2, 150, 6);
    wait_quiet();
    update_now(branch);
    next_cycle();
    branch.target = make_target(branch.pc);
    update_now(branch);
    next_cycle();
    wait_quiet();
    addr = fetch_addr(branch.pc, 2);
    look(0, addr, expect_hit(branch, addr, 1));
    next_cycle();
    if (model.u_indirect.event_merges == 0)
      fail("no indirect merge seen");

    // entries of tag 0 to sweep
    stale_set = 90;
    stale = make_indirect_branch(0, stale_set, 5);
    train(stale);
    train(make_indirect_branch(1, stale_set, 2));
    wait_quiet();

    // second context keeps the table busy
    switch_to(1);
    wait_passes_done();
    for (int index = 0; index < 8; index++) begin
      branch = make_indirect_branch(index % 4, 8 * index + 1, $urandom_range(15));
      blockers.push_back(branch);
      train(branch);
    end
    wait_quiet();
    traffic = TRAFFIC_INDIRECT;
    traffic_percent = 0;
    run_cycles(20);

    // update reads the set, then waits
    branch = make_indirect_branch(3, stale_set, 9);
    update_now(branch);
    void'(pool.pop_back());
    lookups_set = 1'b1;
    next_cycle();
    run_cycles(10);
    if (!model.u_indirect.engine_writing())
      fail("setup: indirect update not waiting for its write");

    // pass with forced walker slots
    lost_before = indirect_bank_targets;
    forced_before = model.u_indirect.event_forced_over_lookup;
    cfg_write_now(ADDR_DEAD, 32'h1);
    while (model.pass_active || model.dead_mask != '0)
      next_cycle();
    run_cycles(8);
    if (!model.u_indirect.engine_writing())
      fail("setup: indirect update written before the pass ended");
    if (model.u_indirect.event_forced_over_lookup == forced_before)
      fail("no lookup lost the indirect slot to the walker");
    if (indirect_bank_targets - lost_before != int'(model.u_indirect.event_forced_over_lookup - forced_before))
      fail($sformatf("%0d indirect lookups kept the bank target, %0d lost the slot",
                     indirect_bank_targets - lost_before,
                     model.u_indirect.event_forced_over_lookup - forced_before));

    // the waiting write must not restore swept entries
    switch_now(0);
    next_cycle();
    traffic = TRAFFIC_NONE;
    run_cycles(2);
    later.delete();
    for (int index = 0; index < 5; index++) begin
      branch = make_indirect_branch(1 + index % 3, 30 + index, $urandom_range(15));
      later.push_back(branch);
      train(branch);
    end
    fresh = stale;
    fresh.target = make_target(stale.pc);
    train(fresh);
    drain_updates();
    run_cycles(3);
    while (!bank_quiet(0))
      next_cycle();
    lost_before = indirect_bank_targets;
    for (int index = 0; index < 40; index++) begin
      expect_t record;
      record = expect_kind(EXPECT_NOT_TARGET);
      record.target = stale.target;
      look(0, fetch_addr(stale.pc, 0), record);
      next_cycle();
    end
    run_cycles(8);
    if (model.u_indirect.event_write_after_pass == 0)
      fail("setup: no indirect write after the pass");
    if (indirect_bank_targets == lost_before)
      fail("setup: no lookup read the swept indirect set before its new entry was written");
    wait_quiet();
    addr = fetch_addr(stale.pc, 1);
    look(0, addr, expect_hit(fresh, addr, 1));
    next_cycle();

    // random indirect traffic
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 70;
    for (int index = 0; index < 400; index++) begin
      if (update_queue.size() < 2 && chance(30))
        train(make_indirect_branch($urandom_range(3), $urandom_range(7), $urandom_range(15)));
      next_cycle();
    end
    traffic = TRAFFIC_NONE;
  endtask

  task automatic run_random();
    int reset_at;
    int cfg_reset_at;
    int saturate_until;
    branch_t branch;
    start_run(1'b1);
    reset_at = 1500 + $urandom_range(2500);
    cfg_reset_at = 500 + $urandom_range(4000);
    saturate_until = 0;
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 70;
    same_bank_percent = 20;
    update_gap_percent = 30;
    for (int index = 0; index < 5000; index++) begin
      // updates
      if (update_queue.size() < 3 && chance(30)) begin
        if (chance(40) && pick_branch(-1, 1'b0) >= 0) begin
          branch = pool[pick_branch(-1, 1'b0)];
          branch.target = make_target(branch.pc);
          if (chance(30))
            branch.branch_type = 2'($urandom);
          train(branch);
        end else if (chance(25)) begin
          train(make_indirect_branch($urandom_range(3), $urandom_range(31), $urandom_range(15)));
        end else begin
          train(make_branch($urandom_range(3), $urandom_range(15), $urandom_range(15),
                            $urandom_range(3)));
        end
      end

      // context switches
      if (chance(1) && chance(50)) begin
        int pair;
        if (saturate_until != 0) begin
          traffic = TRAFFIC_RANDOM;
          traffic_percent = 70;
          saturate_until = 0;
        end
        drain_updates();
        pair = chance(50) ? $urandom_range(3) : $urandom_range(47);
        switch_now(pair);
        if (chance(15)) begin
          next_cycle();
          switch_now(pair);
        end else if (chance(15)) begin
          for (int burst = 0; burst < 3; burst++) begin
            next_cycle();
            switch_now($urandom_range(47));
          end
        end
      end

      // register traffic
      if (!cfg_busy() && chance(2)) begin
        case ($urandom_range(11))
          0: cfg_write_op(ADDR_DEAD, 32'(1) << $urandom_range(31));
          1: cfg_write_op(ADDR_CTRL, 32'(chance(70)));
          2: cfg_write_op(ADDR_LOOKUPS + 8'($urandom_range(7)), $urandom);
          3: cfg_write_op(8'($urandom_range(255, 24)), $urandom);
          4: cfg_write_op(8'($urandom_range(8, 3)), $urandom);
          default: cfg_read_op(8'($urandom_range(23)), 1'b0, '0, '0);
        endcase
      end
      if (!cfg_busy() && chance(1))
        cfg_write_op(ADDR_CTRL, 32'h1);

      // saturation bursts
      if (saturate_until == 0 && chance(1) && chance(20)) begin
        traffic = TRAFFIC_SATURATE;
        traffic_bank = $urandom_range(3);
        traffic_percent = 40;
        saturate_until = index + 50 + $urandom_range(250);
      end
      if (saturate_until != 0 && index >= saturate_until) begin
        traffic = TRAFFIC_RANDOM;
        traffic_percent = 70;
        saturate_until = 0;
      end

      // resets of either domain
      if (index == reset_at) begin
        core_reset(4 + $urandom_range(6));
        switch_now($urandom_range(3));
      end
      if (index == cfg_reset_at)
        cfg_reset(2 + $urandom_range(2), 1'($urandom));
      next_cycle();
    end
    cfg_write_op(ADDR_CTRL, 32'h1);
    traffic = TRAFFIC_NONE;
    update_gap_percent = 0;
  endtask

  task automatic finish_run();
    int unsigned step_completed;
    int unsigned engine_first;
    int unsigned walker_first;
    int unsigned collected;
    int unsigned before_pass;
    int unsigned same_edge;
    int unsigned merges;
    int unsigned buffer_drops;
    traffic = TRAFFIC_NONE;
    cfg_hold_in_reset = 1'b0;
    drain_updates();
    run_cycles(12);
    read_all_registers();
    run_cycles(12);

    step_completed = model.g_bank[0].u_bank.event_step_completed + model.g_bank[1].u_bank.event_step_completed +
                     model.g_bank[2].u_bank.event_step_completed + model.g_bank[3].u_bank.event_step_completed;
    engine_first = model.g_bank[0].u_bank.event_engine_read_first + model.g_bank[1].u_bank.event_engine_read_first +
                   model.g_bank[2].u_bank.event_engine_read_first + model.g_bank[3].u_bank.event_engine_read_first;
    walker_first = model.g_bank[0].u_bank.event_walker_read_first + model.g_bank[1].u_bank.event_walker_read_first +
                   model.g_bank[2].u_bank.event_walker_read_first + model.g_bank[3].u_bank.event_walker_read_first;
    collected = model.g_bank[0].u_bank.event_collected_clear + model.g_bank[1].u_bank.event_collected_clear +
                model.g_bank[2].u_bank.event_collected_clear + model.g_bank[3].u_bank.event_collected_clear;
    before_pass = model.g_bank[0].u_bank.event_read_before_pass + model.g_bank[1].u_bank.event_read_before_pass +
                  model.g_bank[2].u_bank.event_read_before_pass + model.g_bank[3].u_bank.event_read_before_pass;
    same_edge = model.g_bank[0].u_bank.event_lru_same_edge + model.g_bank[1].u_bank.event_lru_same_edge +
                model.g_bank[2].u_bank.event_lru_same_edge + model.g_bank[3].u_bank.event_lru_same_edge;
    merges = model.g_bank[0].u_bank.event_merges + model.g_bank[1].u_bank.event_merges +
             model.g_bank[2].u_bank.event_merges + model.g_bank[3].u_bank.event_merges;
    buffer_drops = model.g_bank[0].u_bank.event_buffer_drops + model.g_bank[1].u_bank.event_buffer_drops +
                   model.g_bank[2].u_bank.event_buffer_drops + model.g_bank[3].u_bank.event_buffer_drops;
    $display("events: merges %0d buffer drops %0d step completed %0d engine read first %0d walker read first %0d collected %0d read before pass %0d lru same edge %0d",
             merges, buffer_drops, step_completed, engine_first, walker_first, collected, before_pass, same_edge);
    $display("events: indirect merges %0d buffer drops %0d arrival drops %0d step completed %0d forced %0d forced over lookup %0d collected %0d write after pass %0d",
             model.u_indirect.event_merges, model.u_indirect.event_buffer_drops,
             model.u_indirect.event_arrival_drops, model.u_indirect.event_step_completed,
             model.u_indirect.event_forced, model.u_indirect.event_forced_over_lookup,
             model.u_indirect.event_collected_clear, model.u_indirect.event_write_after_pass);

    if (test_name == "update_hazards") begin
      if (merges == 0)
        fail("no merge into a buffered update");
      if (same_edge == 0)
        fail("no lookup touch and allocation touch at one edge");
    end
    if (test_name == "context" && model.u_indirect.event_arrival_drops == 0)
      fail("no indirect update dropped on arrival");
    if (test_name == "sweep") begin
      if (step_completed == 0)
        fail("no walker step completed by an update write");
      if (engine_first == 0 || walker_first == 0)
        fail("update and walker reads of one set not seen in both orders");
      if (collected == 0)
        fail("no update write cleared a collected pass mask");
      if (before_pass == 0)
        fail("no update read before a pass and written during it");
    end

    $display("activity: cycles %0d lookups %0d hits %0d replays %0d updates %0d dropped %0d switches %0d misses %0d passes %0d",
             cycle, model.counter[0], model.counter[1], model.counter[2], model.counter[3],
             model.counter[4], model.counter[5], model.counter[6], model.counter[7]);
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
    if (max_latency != 6)
      fail($sformatf("largest lookup latency %0d", max_latency));
    if (errors > 0 || mismatches > 0) begin
      $display("%0d mismatches, %0d failed checks", mismatches, errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  int selected = 0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int index = 0; index < test_name.len(); index++)
      seed = seed * 31 + int'(test_name[index]);
    void'($urandom(seed));
    slot_expect[0] = no_expect();
    slot_expect[1] = no_expect();

    selected = 0;
    if (test_name == "workload") begin
      selected = 1;
      watchdog_cycles = 6000;
    end
    if (test_name == "same_bank") begin
      selected = 2;
      watchdog_cycles = 12000;
    end
    if (test_name == "update_hazards") begin
      selected = 3;
      watchdog_cycles = 50000;
    end
    if (test_name == "sweep") begin
      selected = 4;
      watchdog_cycles = 20000;
    end
    if (test_name == "saturate") begin
      selected = 5;
      watchdog_cycles = 40000;
    end
    if (test_name == "context") begin
      selected = 6;
      watchdog_cycles = 16000;
    end
    if (test_name == "core_reset") begin
      selected = 7;
      watchdog_cycles = 12000;
    end
    if (test_name == "cfg_reset") begin
      selected = 8;
      watchdog_cycles = 12000;
    end
    if (test_name == "registers") begin
      selected = 9;
      watchdog_cycles = 16000;
    end
    if (test_name == "indirect") begin
      selected = 10;
      watchdog_cycles = 16000;
    end
    if (test_name == "random") begin
      selected = 11;
      watchdog_cycles = 16000;
    end
    if (test_name == "power_up") begin
      selected = 12;
      watchdog_cycles = 16000;
    end
    if (selected == 0) begin
      $display("unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    wait (selected == 1);
    run_workload();
    finish_run();
  end

  initial begin
    wait (selected == 2);
    run_same_bank();
    finish_run();
  end

  initial begin
    wait (selected == 3);
    run_update_hazards();
    finish_run();
  end

  initial begin
    wait (selected == 4);
    run_sweep();
    finish_run();
  end

  initial begin
    wait (selected == 5);
    run_saturate();
    finish_run();
  end

  initial begin
    wait (selected == 6);
    run_context();
    finish_run();
  end

  initial begin
    wait (selected == 7);
    run_core_reset();
    finish_run();
  end

  initial begin
    wait (selected == 8);
    run_cfg_reset();
    finish_run();
  end

  initial begin
    wait (selected == 9);
    run_registers();
    finish_run();
  end

  initial begin
    wait (selected == 10);
    run_indirect();
    finish_run();
  end

  initial begin
    wait (selected == 11);
    run_random();
    finish_run();
  end

  initial begin
    wait (selected == 12);
    run_power_up();
    finish_run();
  end

endmodule

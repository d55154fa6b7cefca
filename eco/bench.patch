diff --git a/model/btb_model_bank.sv b/model/btb_model_bank.sv
index 54e8824..b442d72 100644
--- a/model/btb_model_bank.sv
+++ b/model/btb_model_bank.sv
@@ -121,6 +121,7 @@ module btb_model_bank #(
   logic [7:0]    walker_set;
   logic [31:0]   walker_mask;
   logic [31:0]   walker_tags [8];
+  int            denied;
 
   // events seen, for the testbench
   int unsigned event_merges;
@@ -132,6 +133,9 @@ module btb_model_bank #(
   int unsigned event_read_before_pass;
   int unsigned event_lru_same_edge;
   int unsigned event_max_credit;
+  int unsigned event_forced;
+  int unsigned event_forced_over_lookup;
+  int unsigned event_forced_over_engine;
 
   initial begin
     for (int set = 0; set < 256; set++) begin
@@ -149,6 +153,9 @@ module btb_model_bank #(
     event_read_before_pass = 0;
     event_lru_same_edge = 0;
     event_max_credit = 0;
+    event_forced = 0;
+    event_forced_over_lookup = 0;
+    event_forced_over_engine = 0;
   end
 
   function automatic bit walker_busy();
@@ -159,6 +166,14 @@ module btb_model_bank #(
     return engine_state == ENGINE_IDLE;
   endfunction
 
+  function automatic bit engine_reading();
+    return engine_state == ENGINE_READ;
+  endfunction
+
+  function automatic bit engine_writing();
+    return engine_state == ENGINE_WRITE;
+  endfunction
+
   task automatic clear_state();
     for (int set = 0; set < 256; set++)
       lru[set] = '0;
@@ -187,6 +202,7 @@ module btb_model_bank #(
     walker_state = WALKER_IDLE;
     walker_set = '0;
     walker_mask = '0;
+    denied = 0;
   endtask
 
   always @(posedge clk) begin
@@ -203,6 +219,9 @@ module btb_model_bank #(
     bit          grant_lookup;
     bit          grant_engine;
     bit          grant_walker;
+    bit          walker_request;
+    bit          engine_request;
+    bit          forced;
     bit          engine_write_now;
     logic [7:0]  engine_write_set;
     bit          walker_advance;
@@ -286,12 +305,21 @@ module btb_model_bank #(
         end
       end
 
-      // slot grant
-      grant_lookup = req_valid_q;
-      grant_engine = !grant_lookup && (engine_state == ENGINE_READ || engine_state == ENGINE_WRITE);
-      grant_walker = !grant_lookup && !grant_engine &&
-                     (walker_state == WALKER_READ || walker_state == WALKER_WRITE ||
-                      walker_state == WALKER_CLEAR);
+      // slot grant, with the walker forced after 16 denied cycles
+      walker_request = walker_state == WALKER_READ || walker_state == WALKER_WRITE ||
+                       walker_state == WALKER_CLEAR;
+      engine_request = engine_state == ENGINE_READ || engine_state == ENGINE_WRITE;
+      forced = walker_request && denied == 16;
+      grant_lookup = !forced && req_valid_q;
+      grant_engine = !forced && !grant_lookup && engine_request;
+      grant_walker = forced || (!grant_lookup && !grant_engine && walker_request);
+      if (forced) begin
+        event_forced++;
+        if (req_valid_q)
+          event_forced_over_lookup++;
+        if (engine_request)
+          event_forced_over_engine++;
+      end
 
       // macro access
       read_valid = 1'b0;
@@ -358,6 +386,10 @@ module btb_model_bank #(
         lru[engine_write_set] = lru_touch(lru[engine_write_set], engine_way);
       end
 
+      // denied count
+      if (busy_now)
+        denied = grant_walker ? 0 : denied + 1;
+
       // walker steps
       walker_advance = 1'b0;
       case (walker_state)
@@ -366,6 +398,7 @@ module btb_model_bank #(
             walker_mask = sweep_mask_q;
             walker_set = '0;
             walker_state = sweep_clear_q ? WALKER_CLEAR : WALKER_READ;
+            denied = 0;
           end
         end
         WALKER_READ: begin
diff --git a/tb/btb_tb.sv b/tb/btb_tb.sv
index 04b9542..3c295a0 100644
--- a/tb/btb_tb.sv
+++ b/tb/btb_tb.sv
@@ -34,6 +34,14 @@ module btb_tb;
   localparam int TRAFFIC_SATURATE = 3;
   localparam int TRAFFIC_INDIRECT = 4;
   localparam int TRAFFIC_RANDOM = 5;
+  localparam int TRAFFIC_SET = 6;
+
+  localparam int SWEEP_REQUIRED = 9000;
+
+  // pass lengths with every walker slot forced, 17 cycles a slot, plus the 3 cycles from the start
+  // edge to the first busy cycle
+  localparam int SWEEP_BOUND = 256 * 2 * 17 + 3;
+  localparam int CLEARING_BOUND = 256 * 17 + 3;
 
   typedef struct {
     logic [47:0] pc;
@@ -204,6 +212,7 @@ module btb_tb;
   int          mismatches = 0;
   int          errors = 0;
   int          first_failure_cycle = -1;
+  bit          keep_going = 1'b0;
   bit          core_checking = 1'b0;
   bit          cfg_checking = 1'b0;
   int          max_latency = 0;
@@ -211,6 +220,7 @@ module btb_tb;
   int          count_to = -1;
   int          counted_predictions = 0;
   int          indirect_bank_targets = 0;
+  int          replays_seen [2] = '{0, 0};
 
   // clocks
   real period_ns = 1.176;
@@ -305,7 +315,8 @@ module btb_tb;
       compare("pred_target_1", 64'(model_pred_target_1), 64'(pred_target_1));
       compare("upd_ready", 64'(model_upd_ready), 64'(upd_ready));
     end
-    if (first_failure_cycle >= 0 && cycle > first_failure_cycle + 12) begin
+    // +keep_going runs on past a failure, so that later checks still report
+    if (!keep_going && first_failure_cycle >= 0 && cycle > first_failure_cycle + 12) begin
       $display("BENCH FAIL");
       $finish;
     end
@@ -408,6 +419,8 @@ module btb_tb;
               counted_predictions++;
             if (hit[slot] && branch_type[slot] == 2'd3 && target[slot][47:33] == record.addr[47:33])
               indirect_bank_targets++;
+            if (replay[slot])
+              replays_seen[slot]++;
           end
         end
         if (pending[slot].size() > 0 && pending[slot][0].cycle <= cycle - 6) begin
@@ -550,6 +563,8 @@ module btb_tb;
   int      traffic_percent = 50;
   int      traffic_rotation = 0;
   int      same_bank_percent = 20;
+  int      flood_bank = -1;
+  branch_t set_branches [$];
 
   event drive_point;
   bit   accepted_pending = 1'b0;
@@ -572,6 +587,8 @@ module btb_tb;
     ctx_valid = 1'b0;
     ctx_vmid = 16'($urandom);
     ctx_asid = 16'($urandom);
+    if (flood_bank >= 0 && update_queue.size() == 0)
+      update_queue.push_back(make_branch(flood_bank, $urandom_range(255), $urandom_range(15), 0));
     if (!update_presenting && update_queue.size() > 0 &&
         $urandom_range(99) >= update_gap_percent)
       update_presenting = 1'b1;
@@ -661,6 +678,11 @@ module btb_tb;
         if (chance(traffic_percent))
           look(1, pool_address(-1, 1'b0), no_expect());
       end
+      TRAFFIC_SET: begin
+        first = $urandom_range(set_branches.size() - 1);
+        look(0, fetch_addr(set_branches[first].pc, $urandom_range(int'(set_branches[first].pc[4:1]))),
+             no_expect());
+      end
       TRAFFIC_RANDOM: begin
         if (chance(traffic_percent)) begin
           if (chance(80))
@@ -778,6 +800,49 @@ module btb_tb;
     endcase
   endfunction
 
+  function automatic bit bank_engine_reading(int bank);
+    case (bank)
+      0: return model.g_bank[0].u_bank.engine_reading();
+      1: return model.g_bank[1].u_bank.engine_reading();
+      2: return model.g_bank[2].u_bank.engine_reading();
+      default: return model.g_bank[3].u_bank.engine_reading();
+    endcase
+  endfunction
+
+  function automatic bit bank_engine_writing(int bank);
+    case (bank)
+      0: return model.g_bank[0].u_bank.engine_writing();
+      1: return model.g_bank[1].u_bank.engine_writing();
+      2: return model.g_bank[2].u_bank.engine_writing();
+      default: return model.g_bank[3].u_bank.engine_writing();
+    endcase
+  endfunction
+
+  function automatic bit bank_lookup_waiting(int bank);
+    case (bank)
+      0: return model.g_bank[0].u_bank.req_valid_q;
+      1: return model.g_bank[1].u_bank.req_valid_q;
+      2: return model.g_bank[2].u_bank.req_valid_q;
+      default: return model.g_bank[3].u_bank.req_valid_q;
+    endcase
+  endfunction
+
+  // a lookup and a waiting update of the loaded bank in every cycle of its pass
+  int load_bank = -1;
+  bit load_with_update = 1'b0;
+  int load_cycles = 0;
+  int load_gaps = 0;
+  int load_replays = 0;
+
+  always @(negedge clk) begin
+    if (load_bank >= 0 && walker_busy(load_bank)) begin
+      load_cycles++;
+      if (!bank_lookup_waiting(load_bank) ||
+          (load_with_update && !bank_engine_reading(load_bank) && !bank_engine_writing(load_bank)))
+        load_gaps++;
+    end
+  end
+
   function automatic bit model_quiet();
     return bank_quiet(0) && bank_quiet(1) && bank_quiet(2) && bank_quiet(3) &&
            model.u_indirect.buffer.size() == 0 &&
@@ -800,6 +865,27 @@ module btb_tb;
       next_cycle();
   endtask
 
+  task automatic load_begin(int bank, bit with_update);
+    load_bank = bank;
+    load_with_update = with_update;
+    load_cycles = 0;
+    load_gaps = 0;
+    load_replays = replays_seen[0];
+  endtask
+
+  // each forced walker slot refuses a slot 0 lookup, which returns as a replay
+  task automatic load_end(int forced_slots);
+    int replays;
+    replays = replays_seen[0] - load_replays;
+    if (load_cycles == 0 || load_gaps != 0)
+      fail($sformatf("setup: %0d of the %0d busy cycles of bank %0d lacked its load", load_gaps,
+                     load_cycles, load_bank));
+    if (replays != forced_slots)
+      fail($sformatf("%0d lookups of bank %0d replayed during its pass, expected %0d", replays,
+                     load_bank, forced_slots));
+    load_bank = -1;
+  endtask
+
   // register port requester
   cfg_op_t     cfg_queue [$];
   int          cfg_phase = 0;
@@ -990,6 +1076,18 @@ module btb_tb;
     wait_passes_done();
   endtask
 
+  // polls STATUS until no pass is active, for at most the given number of cycles
+  task automatic wait_pass_end(int limit, output bit ended);
+    logic [31:0] value;
+    int start;
+    start = cycle;
+    ended = 1'b0;
+    while (!ended && cycle - start < limit) begin
+      cfg_read_now(ADDR_STATUS, value);
+      ended = !value[0];
+    end
+  endtask
+
   task automatic read_all_registers();
     for (int addr = 0; addr <= 8; addr++)
       cfg_read_op(8'(addr), 1'b0, '0, '0);
@@ -1663,6 +1761,119 @@ module btb_tb;
     end
   endtask
 
+  // an update read before a pass whose write is held back by lookups until the pass has ended,
+  // while forced walker slots sweep its set and the live entries of a second context
+  task automatic held_write_pass(int bank);
+    branch_t live [$];
+    branch_t resident [$];
+    branch_t held;
+    logic [31:0] length;
+    logic [47:0] addr;
+    int home_pair;
+    int home_tag;
+    int live_pair;
+    int set;
+    int tries;
+    int pick;
+    bit ended;
+    home_pair = current_pair;
+    home_tag = int'(model.current_tag);
+    live_pair = home_pair + 7;
+
+    // vacant ways for the residents
+    wait_quiet();
+    kill_tag(home_tag);
+    wait_passes_done();
+
+    // live entries in many sets, one of them in the set of the held update
+    set = take_set();
+    switch_to(live_pair);
+    wait_passes_done();
+    for (int index = 0; index < 48; index++) begin
+      live.push_back(make_branch(bank, index == 0 ? set : take_set(), $urandom_range(15),
+                                 $urandom_range(2)));
+      train(live[index]);
+    end
+    wait_quiet();
+    switch_to(home_pair);
+    for (int way = 0; way < WAYS - 2; way++) begin
+      resident.push_back(make_branch(bank, set, $urandom_range(15), $urandom_range(2)));
+      train(resident[way]);
+    end
+    wait_quiet();
+    foreach (resident[index]) begin
+      addr = fetch_addr(resident[index].pc, 0);
+      look(0, addr, expect_hit(resident[index], addr, 0));
+      next_cycle();
+    end
+    run_cycles(4);
+
+    // lookups of the bank from the cycle of the read on, so that the write never gets a slot
+    held = make_branch(bank, set, $urandom_range(15), $urandom_range(2));
+    set_branches = live;
+    foreach (resident[index])
+      set_branches.push_back(resident[index]);
+    set_branches.push_back(held);
+    update_now(held);
+    next_cycle();
+    switch_now(live_pair);
+    next_cycle();
+    for (tries = 0; tries < 12 && !bank_engine_reading(bank); tries++)
+      next_cycle();
+    traffic = TRAFFIC_SET;
+    run_cycles(6);
+    if (!bank_engine_writing(bank))
+      fail($sformatf("setup: the update write of bank %0d is not held", bank));
+
+    // pass over the tag of the held update, with lookups of the live context
+    load_begin(bank, 1'b1);
+    kill_tag(home_tag);
+    wait_pass_end(SWEEP_REQUIRED + 200, ended);
+    if (!ended)
+      fail($sformatf("the pass of bank %0d did not end under load", bank));
+
+    // the tag lives again while the write is still held
+    switch_now(home_pair);
+    next_cycle();
+    for (int index = 0; index < 40; index++) begin
+      pick = $urandom_range(WAYS - 2);
+      if (pick == WAYS - 2)
+        look(0, fetch_addr(held.pc, 0), expect_kind(EXPECT_MISS));
+      else
+        look(0, fetch_addr(resident[pick].pc, 0), expect_kind(EXPECT_MISS));
+      next_cycle();
+    end
+    if (!bank_engine_writing(bank))
+      fail($sformatf("setup: the update write of bank %0d was not held across the pass", bank));
+    traffic = TRAFFIC_NONE;
+    run_cycles(8);
+    load_end(512);
+    cfg_read_now(ADDR_SWEEP_LEN + 8'(bank), length);
+    if (length > SWEEP_BOUND)
+      fail($sformatf("bank %0d pass under load took %0d cycles", bank, length));
+
+    // the late write clears every way of the tag, its own too, and keeps the live way
+    wait_quiet();
+    resident.push_back(held);
+    foreach (resident[index]) begin
+      look(0, fetch_addr(resident[index].pc, 0), expect_kind(EXPECT_MISS));
+      next_cycle();
+    end
+    switch_to(live_pair);
+    next_cycle();
+    foreach (live[index]) begin
+      addr = fetch_addr(live[index].pc, $urandom_range(int'(live[index].pc[4:1])));
+      look(0, addr, expect_hit(live[index], addr, 0));
+      next_cycle();
+    end
+    switch_to(home_pair);
+    train(held);
+    wait_quiet();
+    addr = fetch_addr(held.pc, 0);
+    look(0, addr, expect_hit(held, addr, 0));
+    next_cycle();
+  endtask
+
   task automatic run_update_hazards();
     branch_t branch;
     branch_t second;
@@ -1861,6 +2072,8 @@ module btb_tb;
     cfg_write_now(ADDR_DEAD, 32'(1) << int'(model.current_tag));
     wait_passes_done();
     replacement_sweep();
+
+    held_write_pass(0);
   endtask
 
   task automatic kill_tag(int tag);
@@ -1919,6 +2132,87 @@ module btb_tb;
     end
   endtask
 
+  // a pass of one bank with a lookup and a waiting update in every cycle, so that every walker
+  // slot is forced
+  task automatic loaded_sweep(int bank);
+    branch_t stale [$];
+    branch_t held;
+    logic [31:0] length;
+    logic [47:0] addr;
+    int home_pair;
+    int dying_tag;
+    int dying_pair;
+    int set;
+    bit ended;
+    wait_passes_done();
+    wait_quiet();
+    home_pair = current_pair;
+    dying_tag = (int'(model.current_tag) + 3) % 32;
+    dying_pair = tag_pair(dying_tag);
+    if (dying_pair < 0) begin
+      fail($sformatf("setup: tag %0d is not in the context table", dying_tag));
+      return;
+    end
+
+    // entries of the tag that dies, WAYS - 1 of them in one set
+    switch_to(dying_pair);
+    set = take_set();
+    for (int index = 0; index < WAYS + 7; index++) begin
+      stale.push_back(make_branch(bank, index < WAYS - 1 ? set : take_set(), $urandom_range(15),
+                                  $urandom_range(2)));
+      train(stale[index]);
+    end
+    wait_quiet();
+    foreach (stale[index]) begin
+      addr = fetch_addr(stale[index].pc, 0);
+      look(0, addr, expect_hit(stale[index], addr, 0));
+      next_cycle();
+    end
+
+    // one more update of that tag, held at its read by the lookups
+    traffic = TRAFFIC_SATURATE;
+    traffic_bank = bank;
+    traffic_percent = 0;
+    run_cycles(4);
+    held = make_branch(bank, set, $urandom_range(15), $urandom_range(2));
+    update_now(held);
+    next_cycle();
+    switch_now(home_pair);
+    next_cycle();
+    run_cycles(6);
+    if (!bank_engine_reading(bank))
+      fail($sformatf("setup: the update engine of bank %0d is not waiting for its read", bank));
+
+    // load on until STATUS shows the end of the pass
+    load_begin(bank, 1'b1);
+    kill_tag(dying_tag);
+    wait_pass_end(SWEEP_REQUIRED + 200, ended);
+    traffic = TRAFFIC_NONE;
+    run_cycles(8);
+    if (!ended)
+      wait_pass_end(watchdog_cycles, ended);
+    cfg_read_now(ADDR_SWEEP_LEN + 8'(bank), length);
+    $display("FIGURE sweep_cycles %0d", length);
+    if (length > SWEEP_REQUIRED)
+      fail($sformatf("bank %0d swept its sets in %0d cycles under load, over the required %0d", bank,
+                     length, SWEEP_REQUIRED));
+    else if (length != SWEEP_BOUND)
+      fail($sformatf("bank %0d pass under load took %0d cycles, not %0d with every walker slot forced",
+                     bank, length, SWEEP_BOUND));
+    load_end(512);
+
+    // the held update is written with the swept tag cleared, in its own way too
+    wait_quiet();
+    switch_to(dying_pair);
+    next_cycle();
+    stale.push_back(held);
+    foreach (stale[index]) begin
+      look(0, fetch_addr(stale[index].pc, 0), expect_kind(EXPECT_MISS));
+      next_cycle();
+    end
+    switch_to(home_pair);
+  endtask
+
   task automatic run_sweep();
     branch_t branch;
     branch_t old_branches [$];
@@ -2080,6 +2374,8 @@ module btb_tb;
     traffic_percent = 50;
     run_cycles(100);
     traffic = TRAFFIC_NONE;
+
+    loaded_sweep(1);
   endtask
 
   // the pair that the context table holds at a tag
@@ -2269,6 +2565,7 @@ module btb_tb;
     int held_cycles;
     int accepted_before;
     int ready_wait;
+    bit ended;
     start_run(1'b1);
     for (int index = 0; index < 16; index++)
       train(make_branch(2, index, $urandom_range(15), $urandom_range(3)));
@@ -2325,22 +2622,24 @@ module btb_tb;
     if (model.g_bank[2].u_bank.event_max_credit < 7)
       fail("the buffered updates of the dead tag did not leave in one cycle");
 
-    // pass under saturation
+    // pass under saturation, which bank 2 ends with forced walker slots
     run_cycles(2400);
     cfg_expect(ADDR_STATUS, 32'h1, 32'h3);
     cfg_expect(ADDR_PASS_MASK, 32'h1);
     for (int unit = 0; unit < 5; unit++) begin
       cfg_read_now(ADDR_SWEEP_LEN + 8'(unit), value);
       if (unit == 2 && value != lengths_before[unit])
-        fail("bank 2 finished its pass while saturated");
+        fail("bank 2 finished its pass early while saturated");
       if (unit != 2 && value == lengths_before[unit])
         fail($sformatf("unit %0d did not finish its pass, length %0d", unit, value));
     end
+    wait_pass_end(SWEEP_REQUIRED, ended);
     traffic = TRAFFIC_NONE;
-    wait_passes_done();
+    if (!ended)
+      fail("bank 2 did not finish its pass while saturated");
     cfg_read_now(ADDR_SWEEP_LEN + 8'd2, value);
-    if (value < 32'd2400)
-      fail($sformatf("bank 2 pass length %0d", value));
+    if (value == lengths_before[2] || value > SWEEP_BOUND)
+      fail($sformatf("bank 2 pass length %0d under saturation", value));
 
     // recycle under saturation
     for (int index = 0; index < 4; index++)
@@ -2577,6 +2876,37 @@ module btb_tb;
     cfg_expect(ADDR_DEAD, 32'h0);
   endtask
 
+  // the clearing pass after a reset, with a lookup to one bank and an update at the port in every
+  // cycle. The updates are dropped while every tag is dead, so only the lookups hold the walker off.
+  task automatic loaded_clearing_pass(int bank);
+    logic [31:0] length;
+    bit ended;
+    wait_passes_done();
+    wait_quiet();
+    traffic = TRAFFIC_SATURATE;
+    traffic_bank = bank;
+    traffic_percent = 0;
+    flood_bank = bank;
+    run_cycles(10);
+    load_begin(bank, 1'b0);
+    core_reset(5);
+    switch_now(0);
+    next_cycle();
+    wait_pass_end(SWEEP_REQUIRED, ended);
+    flood_bank = -1;
+    traffic = TRAFFIC_NONE;
+    run_cycles(8);
+    if (!ended)
+      fail($sformatf("the clearing pass of bank %0d did not end under load", bank));
+    load_end(256);
+    cfg_read_now(ADDR_SWEEP_LEN + 8'(bank), length);
+    $display("FIGURE clear_sweep_cycles %0d", length);
+    if (length != CLEARING_BOUND)
+      fail($sformatf("clearing pass of bank %0d took %0d cycles under load, not %0d with every write forced",
+                     bank, length, CLEARING_BOUND));
+    wait_quiet();
+  endtask
+
   task automatic run_core_reset();
     branch_t branch;
     start_run();
@@ -2709,6 +3039,8 @@ module btb_tb;
       train(make_branch(index % 4, $urandom_range(255), $urandom_range(15), $urandom_range(3)));
     run_cycles(300);
     traffic = TRAFFIC_NONE;
+
+    loaded_clearing_pass(0);
   endtask
 
   task automatic run_cfg_reset();
@@ -3200,6 +3532,9 @@ module btb_tb;
     int unsigned same_edge;
     int unsigned merges;
     int unsigned buffer_drops;
+    int unsigned forced;
+    int unsigned forced_over_lookup;
+    int unsigned forced_over_engine;
     traffic = TRAFFIC_NONE;
     cfg_hold_in_reset = 1'b0;
     drain_updates();
@@ -3223,6 +3558,18 @@ module btb_tb;
              model.g_bank[2].u_bank.event_merges + model.g_bank[3].u_bank.event_merges;
     buffer_drops = model.g_bank[0].u_bank.event_buffer_drops + model.g_bank[1].u_bank.event_buffer_drops +
                    model.g_bank[2].u_bank.event_buffer_drops + model.g_bank[3].u_bank.event_buffer_drops;
+    forced = model.g_bank[0].u_bank.event_forced + model.g_bank[1].u_bank.event_forced +
+             model.g_bank[2].u_bank.event_forced + model.g_bank[3].u_bank.event_forced;
+    forced_over_lookup = model.g_bank[0].u_bank.event_forced_over_lookup +
+                         model.g_bank[1].u_bank.event_forced_over_lookup +
+                         model.g_bank[2].u_bank.event_forced_over_lookup +
+                         model.g_bank[3].u_bank.event_forced_over_lookup;
+    forced_over_engine = model.g_bank[0].u_bank.event_forced_over_engine +
+                         model.g_bank[1].u_bank.event_forced_over_engine +
+                         model.g_bank[2].u_bank.event_forced_over_engine +
+                         model.g_bank[3].u_bank.event_forced_over_engine;
+    $display("events: bank walker forced %0d over lookup %0d over update %0d", forced, forced_over_lookup,
+             forced_over_engine);
     $display("events: merges %0d buffer drops %0d step completed %0d engine read first %0d walker read first %0d collected %0d read before pass %0d lru same edge %0d",
              merges, buffer_drops, step_completed, engine_first, walker_first, collected, before_pass, same_edge);
     $display("events: indirect merges %0d buffer drops %0d arrival drops %0d step completed %0d forced %0d forced over lookup %0d collected %0d write after pass %0d",
@@ -3237,6 +3584,12 @@ module btb_tb;
       if (same_edge == 0)
         fail("no lookup touch and allocation touch at one edge");
     end
+    if ((test_name == "sweep" || test_name == "update_hazards" || test_name == "saturate") &&
+        forced_over_engine == 0)
+      fail("no update held back by a forced walker slot");
+    if ((test_name == "sweep" || test_name == "update_hazards" || test_name == "saturate" ||
+         test_name == "core_reset") && forced_over_lookup == 0)
+      fail("no lookup refused for a forced walker slot");
     if (test_name == "context" && model.u_indirect.event_arrival_drops == 0)
       fail("no indirect update dropped on arrival");
     if (test_name == "sweep") begin
@@ -3273,6 +3626,7 @@ module btb_tb;
       test_name = "workload";
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    keep_going = $test$plusargs("keep_going");
     for (int index = 0; index < test_name.len(); index++)
       seed = seed * 31 + int'(test_name[index]);
     void'($urandom(seed));
@@ -3290,11 +3644,11 @@ module btb_tb;
     end
     if (test_name == "update_hazards") begin
       selected = 3;
-      watchdog_cycles = 50000;
+      watchdog_cycles = 60000;
     end
     if (test_name == "sweep") begin
       selected = 4;
-      watchdog_cycles = 20000;
+      watchdog_cycles = 32000;
     end
     if (test_name == "saturate") begin
       selected = 5;
@@ -3306,7 +3660,7 @@ module btb_tb;
     end
     if (test_name == "core_reset") begin
       selected = 7;
-      watchdog_cycles = 12000;
+      watchdog_cycles = 18000;
     end
     if (test_name == "cfg_reset") begin
       selected = 8;

module btb_model #(
  parameter int WAYS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        lookup_valid_0,
  input  logic [47:0] lookup_addr_0,
  input  logic        lookup_valid_1,
  input  logic [47:0] lookup_addr_1,
  output logic        pred_valid_0,
  output logic        pred_hit_0,
  output logic        pred_replay_0,
  output logic [1:0]  pred_type_0,
  output logic [3:0]  pred_offset_0,
  output logic [47:0] pred_target_0,
  output logic        pred_valid_1,
  output logic        pred_hit_1,
  output logic        pred_replay_1,
  output logic [1:0]  pred_type_1,
  output logic [3:0]  pred_offset_1,
  output logic [47:0] pred_target_1,
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [47:0] upd_pc,
  input  logic [47:0] upd_target,
  input  logic [1:0]  upd_type,
  input  logic        ctx_valid,
  input  logic [15:0] ctx_vmid,
  input  logic [15:0] ctx_asid,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_DEAD = 8'h02;
  localparam logic [7:0] ADDR_PASS_MASK = 8'h03;
  localparam logic [7:0] ADDR_SWEEP_LEN = 8'h04;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;

  localparam int LOOKUPS = 0;
  localparam int HITS = 1;
  localparam int REPLAYS = 2;
  localparam int UPDATES = 3;
  localparam int UPD_DROPPED = 4;
  localparam int CTX_SWITCHES = 5;
  localparam int CTX_MISSES = 6;
  localparam int PASSES = 7;

  function automatic logic [19:0] partial_tag(logic [47:0] addr);
    return addr[34:15] ^ {7'b0, addr[47:35]};
  endfunction

  function automatic logic [7:0] indirect_set(logic [47:0] addr);
    return addr[12:5] ^ addr[20:13];
  endfunction

  function automatic logic [5:0] indirect_hash(logic [47:0] addr);
    return addr[26:21] ^ addr[32:27];
  endfunction

  // reset synchronizers
  logic core_reset_meta;
  logic core_reset_sync;
  logic core_reset_q;
  logic core_reset;
  logic cfg_reset_meta;
  logic cfg_reset_sync;
  logic port_reset_meta;
  logic port_reset_sync;

  assign core_reset = core_reset_q;

  // lookup pipeline
  logic        stage1_valid [2];
  logic [47:0] stage1_addr [2];
  logic [4:0]  stage1_ctx;
  logic        stage1_dead;
  logic        stage2_valid [2];
  logic        stage2_sent [2];
  logic [47:0] stage2_addr [2];
  logic [4:0]  stage2_ctx;
  logic        stage3_valid [2];
  logic        stage3_sent [2];
  logic [47:0] stage3_addr [2];
  logic [4:0]  stage3_ctx;
  logic        stage4_valid [2];
  logic        stage4_sent [2];
  logic [47:0] stage4_addr [2];
  logic [4:0]  stage4_ctx;
  logic        stage5_valid [2];
  logic        stage5_served [2];
  logic        stage5_hit [2];
  logic [1:0]  stage5_type [2];
  logic [3:0]  stage5_offset [2];
  logic [31:0] stage5_target [2];
  logic [47:0] stage5_addr [2];
  logic [4:0]  stage5_ctx;
  logic        stage5_indirect;
  logic        stage5_indirect_slot;

  // updates and credits
  logic        update_valid_q;
  logic [47:0] update_pc_q;
  logic [47:0] update_target_q;
  logic [1:0]  update_type_q;
  logic [3:0]  credit [5];

  // contexts
  logic        switch_valid_q;
  logic [15:0] switch_vmid_q;
  logic [15:0] switch_asid_q;
  logic        context_valid [32];
  logic [15:0] context_vmid [32];
  logic [15:0] context_asid [32];
  logic [4:0]  current_tag;
  logic [4:0]  replace_pointer;

  // dead mask and passes
  logic [31:0] dead_mask;
  logic        pass_active;
  logic        pass_clear;
  logic [31:0] pass_mask;
  logic        clear_pending;
  logic [31:0] pass_cycles;
  logic [4:0]  done_seen;
  logic        sweep_start_q;

  // registers
  logic        enable;
  logic [31:0] sweep_len [5];
  logic [31:0] counter [8];

  // register port
  logic        request_q;
  logic        request_write_q;
  logic [7:0]  request_addr_q;
  logic [31:0] request_wdata_q;
  logic        request_meta;
  logic        request_sync;
  logic        core_ack;
  logic        request_low_seen;
  logic [31:0] core_rdata;
  logic        ack_meta;
  logic        ack_sync;

  // banks
  logic        bank_req_valid [4];
  logic [7:0]  bank_req_set [4];
  logic [19:0] bank_req_tag [4];
  logic [3:0]  bank_req_offset [4];
  logic        bank_rsp_valid [4];
  logic        bank_rsp_hit [4];
  logic [1:0]  bank_rsp_type [4];
  logic [3:0]  bank_rsp_offset [4];
  logic [31:0] bank_rsp_target [4];
  logic        bank_upd_valid [4];
  logic [3:0]  bank_upd_credit [4];
  logic        bank_sweep_done [4];

  // indirect table
  logic         indirect_lookup_valid;
  logic [7:0]   indirect_lookup_set;
  logic         indirect_read_valid;
  logic [255:0] indirect_read_data;
  logic         indirect_upd_valid;
  logic [3:0]   indirect_upd_credit;
  logic         indirect_sweep_done;

  // steering
  logic        sent [2];
  always_comb begin
    logic [1:0] bank_of [2];
    bank_of[0] = stage1_addr[0][6:5];
    bank_of[1] = stage1_addr[1][6:5];
    sent[0] = stage1_valid[0];
    sent[1] = stage1_valid[1] && !(stage1_valid[0] && bank_of[0] == bank_of[1]);
    for (int bank = 0; bank < 4; bank++) begin
      bank_req_valid[bank] = 1'b0;
      bank_req_set[bank] = '0;
      bank_req_tag[bank] = '0;
      bank_req_offset[bank] = '0;
      for (int slot = 0; slot < 2; slot++) begin
        if (sent[slot] && bank_of[slot] == 2'(bank)) begin
          bank_req_valid[bank] = 1'b1;
          bank_req_set[bank] = stage1_addr[slot][14:7];
          bank_req_tag[bank] = partial_tag(stage1_addr[slot]);
          bank_req_offset[bank] = stage1_addr[slot][4:1];
        end
      end
    end
  end

  // responses to slots
  logic        served [2];
  logic        slot_hit [2];
  logic [1:0]  slot_type [2];
  logic [3:0]  slot_offset [2];
  logic [31:0] slot_target [2];
  logic        indirect_slot;
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [1:0] bank;
      bank = stage4_addr[slot][6:5];
      served[slot] = stage4_valid[slot] && stage4_sent[slot] && bank_rsp_valid[bank];
      slot_hit[slot] = served[slot] && bank_rsp_hit[bank];
      slot_type[slot] = slot_hit[slot] ? bank_rsp_type[bank] : '0;
      slot_offset[slot] = slot_hit[slot] ? bank_rsp_offset[bank] : '0;
      slot_target[slot] = slot_hit[slot] ? bank_rsp_target[bank] : '0;
    end
    indirect_lookup_valid = 1'b0;
    indirect_slot = 1'b0;
    if (slot_hit[0] && slot_type[0] == 2'd3) begin
      indirect_lookup_valid = 1'b1;
    end else if (slot_hit[1] && slot_type[1] == 2'd3) begin
      indirect_lookup_valid = 1'b1;
      indirect_slot = 1'b1;
    end
    indirect_lookup_set = indirect_set(stage4_addr[indirect_slot]);
  end

  // target assembly
  logic [47:0] final_target [2];
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      logic [9:0]  wanted;
      logic        found;
      logic [63:0] word;
      final_target[slot] = {stage5_addr[slot][47:33], stage5_target[slot], 1'b0};
      wanted = {stage5_offset[slot], indirect_hash(stage5_addr[slot])};
      found = !(stage5_indirect && stage5_indirect_slot == 1'(slot) && indirect_read_valid);
      for (int way = 0; way < 4; way++) begin
        word = indirect_read_data[64 * way +: 64];
        if (!found && word[63] && word[62:58] == stage5_ctx && word[57:48] == wanted) begin
          final_target[slot] = word[47:0];
          found = 1'b1;
        end
      end
    end
  end

  // update check
  logic update_forward;
  logic update_drop;
  always_comb begin
    update_forward = update_valid_q && enable && !dead_mask[current_tag];
    update_drop = update_valid_q && !update_forward;
    for (int bank = 0; bank < 4; bank++)
      bank_upd_valid[bank] = update_forward && update_pc_q[6:5] == 2'(bank);
    indirect_upd_valid = update_forward && update_type_q == 2'd3;
  end

  // context table compare
  logic       context_hit;
  logic [4:0] context_hit_index;
  logic [4:0] context_victim;
  logic       context_free;
  always_comb begin
    context_hit = 1'b0;
    context_hit_index = '0;
    context_free = 1'b0;
    context_victim = replace_pointer;
    for (int index = 31; index >= 0; index--) begin
      if (context_valid[index] && context_vmid[index] == switch_vmid_q &&
          context_asid[index] == switch_asid_q) begin
        context_hit = 1'b1;
        context_hit_index = 5'(index);
      end
      if (!context_valid[index]) begin
        context_free = 1'b1;
        context_victim = 5'(index);
      end
    end
  end

  // register access
  logic        perform;
  logic        register_write;
  logic [31:0] register_read;
  always_comb begin
    perform = request_sync && !core_ack && !core_reset && request_low_seen;
    register_write = perform && request_write_q;
    register_read = '0;
    case (request_addr_q)
      ADDR_CTRL: register_read = {31'b0, enable};
      ADDR_STATUS: register_read = {15'b0, dead_mask[current_tag], 3'b0, current_tag, 6'b0,
                                    pass_active && pass_clear, pass_active};
      ADDR_DEAD: register_read = dead_mask;
      ADDR_PASS_MASK: register_read = pass_mask;
      8'h04, 8'h05, 8'h06, 8'h07, 8'h08: register_read = sweep_len[request_addr_q - ADDR_SWEEP_LEN];
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17:
        register_read = counter[request_addr_q - ADDR_COUNTERS];
      default: register_read = '0;
    endcase
  end

  // passes and the dead mask
  logic [4:0]  unit_done;
  logic        pass_end;
  logic        pass_start;
  logic [31:0] dead_marks;
  logic [31:0] dead_next;
  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      unit_done[bank] = bank_sweep_done[bank];
    unit_done[4] = indirect_sweep_done;
    pass_end = pass_active && (&(done_seen | unit_done));
    pass_start = !pass_active && dead_mask != '0;
    dead_marks = '0;
    if (switch_valid_q && !context_hit)
      dead_marks[context_victim] = 1'b1;
    if (register_write && request_addr_q == ADDR_DEAD)
      dead_marks |= request_wdata_q;
    dead_next = (dead_mask & ~(pass_end ? pass_mask : '0)) | dead_marks;
  end

  // predictions of this edge
  logic next_hit [2];
  logic next_replay [2];
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      next_hit[slot] = stage5_valid[slot] && stage5_hit[slot];
      next_replay[slot] = stage5_valid[slot] && !stage5_served[slot];
    end
  end

  always_ff @(posedge clk) begin
    core_reset_meta <= rst_n;
    core_reset_sync <= core_reset_meta;
    core_reset_q <= !core_reset_sync;
    request_meta <= request_q;
    request_sync <= request_meta;

    // the request register holds its power-up contents until cfg_clk has run, so nothing is
    // performed after a register-port reset until the request has been seen low
    port_reset_meta <= cfg_rst_n;
    port_reset_sync <= port_reset_meta;
    if (!port_reset_sync)
      request_low_seen <= 1'b0;
    else if (!request_sync)
      request_low_seen <= 1'b1;

    // acknowledge is cleared by the request alone, so a core reset cannot cut it short
    if (!request_sync)
      core_ack <= 1'b0;
    else if (perform)
      core_ack <= 1'b1;
    if (perform)
      core_rdata <= request_write_q ? '0 : register_read;

    if (core_reset) begin
      for (int slot = 0; slot < 2; slot++) begin
        stage1_valid[slot] <= 1'b0;
        stage1_addr[slot] <= '0;
        stage2_valid[slot] <= 1'b0;
        stage2_sent[slot] <= 1'b0;
        stage2_addr[slot] <= '0;
        stage3_valid[slot] <= 1'b0;
        stage3_sent[slot] <= 1'b0;
        stage3_addr[slot] <= '0;
        stage4_valid[slot] <= 1'b0;
        stage4_sent[slot] <= 1'b0;
        stage4_addr[slot] <= '0;
        stage5_valid[slot] <= 1'b0;
        stage5_served[slot] <= 1'b0;
        stage5_hit[slot] <= 1'b0;
        stage5_type[slot] <= '0;
        stage5_offset[slot] <= '0;
        stage5_target[slot] <= '0;
        stage5_addr[slot] <= '0;
      end
      stage1_ctx <= '0;
      stage1_dead <= 1'b0;
      stage2_ctx <= '0;
      stage3_ctx <= '0;
      stage4_ctx <= '0;
      stage5_ctx <= '0;
      stage5_indirect <= 1'b0;
      stage5_indirect_slot <= 1'b0;
      pred_valid_0 <= 1'b0;
      pred_hit_0 <= 1'b0;
      pred_replay_0 <= 1'b0;
      pred_type_0 <= '0;
      pred_offset_0 <= '0;
      pred_target_0 <= '0;
      pred_valid_1 <= 1'b0;
      pred_hit_1 <= 1'b0;
      pred_replay_1 <= 1'b0;
      pred_type_1 <= '0;
      pred_offset_1 <= '0;
      pred_target_1 <= '0;
      update_valid_q <= 1'b0;
      update_pc_q <= '0;
      update_target_q <= '0;
      update_type_q <= '0;
      for (int unit = 0; unit < 5; unit++)
        credit[unit] <= 4'd8;
      upd_ready <= 1'b0;
      switch_valid_q <= 1'b0;
      switch_vmid_q <= '0;
      switch_asid_q <= '0;
      for (int index = 0; index < 32; index++) begin
        context_valid[index] <= 1'b0;
        context_vmid[index] <= '0;
        context_asid[index] <= '0;
      end
      current_tag <= '0;
      replace_pointer <= '0;
      dead_mask <= '1;
      pass_active <= 1'b0;
      pass_clear <= 1'b0;
      pass_mask <= '0;
      clear_pending <= 1'b1;
      pass_cycles <= '0;
      done_seen <= '0;
      sweep_start_q <= 1'b0;
      enable <= 1'b1;
      for (int unit = 0; unit < 5; unit++)
        sweep_len[unit] <= '0;
      for (int index = 0; index < 8; index++)
        counter[index] <= '0;
    end else begin
      logic [31:0] next_counter [8];

      // edge 1
      stage1_valid[0] <= lookup_valid_0;
      stage1_valid[1] <= lookup_valid_1;
      stage1_addr[0] <= lookup_addr_0;
      stage1_addr[1] <= lookup_addr_1;
      stage1_ctx <= current_tag;
      stage1_dead <= dead_mask[current_tag] || !enable;

      // edges 2 to 4
      for (int slot = 0; slot < 2; slot++) begin
        stage2_valid[slot] <= stage1_valid[slot];
        stage2_sent[slot] <= sent[slot];
        stage2_addr[slot] <= stage1_addr[slot];
        stage3_valid[slot] <= stage2_valid[slot];
        stage3_sent[slot] <= stage2_sent[slot];
        stage3_addr[slot] <= stage2_addr[slot];
        stage4_valid[slot] <= stage3_valid[slot];
        stage4_sent[slot] <= stage3_sent[slot];
        stage4_addr[slot] <= stage3_addr[slot];
      end
      stage2_ctx <= stage1_ctx;
      stage3_ctx <= stage2_ctx;
      stage4_ctx <= stage3_ctx;

      // edge 5
      for (int slot = 0; slot < 2; slot++) begin
        stage5_valid[slot] <= stage4_valid[slot];
        stage5_served[slot] <= served[slot];
        stage5_hit[slot] <= slot_hit[slot];
        stage5_type[slot] <= slot_type[slot];
        stage5_offset[slot] <= slot_offset[slot];
        stage5_target[slot] <= slot_target[slot];
        stage5_addr[slot] <= stage4_addr[slot];
      end
      stage5_ctx <= stage4_ctx;
      stage5_indirect <= indirect_lookup_valid;
      stage5_indirect_slot <= indirect_slot;

      // edge 6
      pred_valid_0 <= stage5_valid[0];
      pred_hit_0 <= next_hit[0];
      pred_replay_0 <= next_replay[0];
      pred_type_0 <= next_hit[0] ? stage5_type[0] : '0;
      pred_offset_0 <= next_hit[0] ? stage5_offset[0] : '0;
      pred_target_0 <= next_hit[0] ? final_target[0] : '0;
      pred_valid_1 <= stage5_valid[1];
      pred_hit_1 <= next_hit[1];
      pred_replay_1 <= next_replay[1];
      pred_type_1 <= next_hit[1] ? stage5_type[1] : '0;
      pred_offset_1 <= next_hit[1] ? stage5_offset[1] : '0;
      pred_target_1 <= next_hit[1] ? final_target[1] : '0;

      // updates
      update_valid_q <= upd_valid && upd_ready;
      update_pc_q <= upd_pc;
      update_target_q <= upd_target;
      update_type_q <= upd_type;
      for (int bank = 0; bank < 4; bank++)
        credit[bank] <= credit[bank] + bank_upd_credit[bank] - 4'(bank_upd_valid[bank]);
      credit[4] <= credit[4] + indirect_upd_credit - 4'(indirect_upd_valid);
      // ready falls one cycle before the reset acts
      upd_ready <= credit[0] >= 4'd3 && credit[1] >= 4'd3 && credit[2] >= 4'd3 &&
                   credit[3] >= 4'd3 && credit[4] >= 4'd3 && core_reset_sync;

      // context switch
      switch_valid_q <= ctx_valid;
      switch_vmid_q <= ctx_vmid;
      switch_asid_q <= ctx_asid;
      if (switch_valid_q) begin
        if (context_hit) begin
          current_tag <= context_hit_index;
        end else begin
          context_valid[context_victim] <= 1'b1;
          context_vmid[context_victim] <= switch_vmid_q;
          context_asid[context_victim] <= switch_asid_q;
          current_tag <= context_victim;
          if (!context_free)
            replace_pointer <= replace_pointer + 5'd1;
        end
      end

      // passes
      dead_mask <= dead_next;
      sweep_start_q <= pass_start;
      if (pass_start) begin
        pass_active <= 1'b1;
        pass_clear <= clear_pending;
        pass_mask <= dead_mask;
        clear_pending <= 1'b0;
        pass_cycles <= 32'd1;
        done_seen <= '0;
      end else if (pass_active) begin
        pass_cycles <= pass_cycles + 32'd1;
        done_seen <= done_seen | unit_done;
        for (int unit = 0; unit < 5; unit++)
          if (unit_done[unit])
            sweep_len[unit] <= pass_cycles;
        if (pass_end) begin
          pass_active <= 1'b0;
          pass_clear <= 1'b0;
          pass_mask <= '0;
        end
      end

      // counters
      next_counter = counter;
      next_counter[LOOKUPS] += 32'(stage1_valid[0]) + 32'(stage1_valid[1]);
      next_counter[HITS] += 32'(next_hit[0]) + 32'(next_hit[1]);
      next_counter[REPLAYS] += 32'(next_replay[0]) + 32'(next_replay[1]);
      next_counter[UPDATES] += 32'(update_valid_q);
      next_counter[UPD_DROPPED] += 32'(update_drop);
      next_counter[CTX_SWITCHES] += 32'(switch_valid_q);
      next_counter[CTX_MISSES] += 32'(switch_valid_q && !context_hit);
      next_counter[PASSES] += 32'(pass_end);

      // register writes
      if (register_write) begin
        if (request_addr_q == ADDR_CTRL)
          enable <= request_wdata_q[0];
        if (request_addr_q >= ADDR_COUNTERS && request_addr_q <= ADDR_COUNTERS + 8'd7)
          next_counter[request_addr_q - ADDR_COUNTERS] = request_wdata_q;
      end
      counter <= next_counter;
    end
  end

  // register port side
  always_ff @(posedge cfg_clk) begin
    cfg_reset_meta <= cfg_rst_n;
    cfg_reset_sync <= cfg_reset_meta;
    if (!cfg_reset_sync) begin
      request_q <= 1'b0;
      request_write_q <= 1'b0;
      request_addr_q <= '0;
      request_wdata_q <= '0;
      ack_meta <= 1'b0;
      ack_sync <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      request_q <= cfg_req;
      request_write_q <= cfg_write;
      request_addr_q <= cfg_addr;
      request_wdata_q <= cfg_wdata;
      ack_meta <= core_ack;
      ack_sync <= ack_meta;
      cfg_ack <= ack_sync;
      cfg_rdata <= ack_sync ? (cfg_ack ? cfg_rdata : core_rdata) : '0;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    btb_model_bank #(
      .WAYS(WAYS)
    ) u_bank (
      .clk         (clk),
      .rst_n       (!core_reset_q),
      .req_valid   (bank_req_valid[bank]),
      .req_set     (bank_req_set[bank]),
      .req_tag     (bank_req_tag[bank]),
      .req_offset  (bank_req_offset[bank]),
      .req_ctx     (stage1_ctx),
      .req_dead    (stage1_dead),
      .rsp_valid   (bank_rsp_valid[bank]),
      .rsp_hit     (bank_rsp_hit[bank]),
      .rsp_type    (bank_rsp_type[bank]),
      .rsp_offset  (bank_rsp_offset[bank]),
      .rsp_target  (bank_rsp_target[bank]),
      .upd_valid   (bank_upd_valid[bank]),
      .upd_set     (update_pc_q[14:7]),
      .upd_tag     (partial_tag(update_pc_q)),
      .upd_offset  (update_pc_q[4:1]),
      .upd_ctx     (current_tag),
      .upd_type    (update_type_q),
      .upd_target  (update_target_q[32:1]),
      .upd_credit  (bank_upd_credit[bank]),
      .sweep_start (sweep_start_q),
      .sweep_clear (pass_clear),
      .sweep_mask  (pass_mask),
      .sweep_dead  (dead_mask),
      .sweep_done  (bank_sweep_done[bank])
    );
  end

  btb_model_indirect u_indirect (
    .clk          (clk),
    .rst_n        (!core_reset_q),
    .lookup_valid (indirect_lookup_valid),
    .lookup_set   (indirect_lookup_set),
    .read_valid   (indirect_read_valid),
    .read_data    (indirect_read_data),
    .upd_valid    (indirect_upd_valid),
    .upd_set      (indirect_set(update_pc_q)),
    .upd_tag      ({update_pc_q[4:1], indirect_hash(update_pc_q)}),
    .upd_ctx      (current_tag),
    .upd_target   (update_target_q),
    .upd_credit   (indirect_upd_credit),
    .sweep_start  (sweep_start_q),
    .sweep_clear  (pass_clear),
    .sweep_mask   (pass_mask),
    .dead         (dead_mask),
    .sweep_done   (indirect_sweep_done)
  );

endmodule

module btb_model_bank #(
  parameter int WAYS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [7:0]  req_set,
  input  logic [19:0] req_tag,
  input  logic [3:0]  req_offset,
  input  logic [4:0]  req_ctx,
  input  logic        req_dead,
  output logic        rsp_valid,
  output logic        rsp_hit,
  output logic [1:0]  rsp_type,
  output logic [3:0]  rsp_offset,
  output logic [31:0] rsp_target,
  input  logic        upd_valid,
  input  logic [7:0]  upd_set,
  input  logic [19:0] upd_tag,
  input  logic [3:0]  upd_offset,
  input  logic [4:0]  upd_ctx,
  input  logic [1:0]  upd_type,
  input  logic [31:0] upd_target,
  output logic [3:0]  upd_credit,
  input  logic        sweep_start,
  input  logic        sweep_clear,
  input  logic [31:0] sweep_mask,
  input  logic [31:0] sweep_dead,
  output logic        sweep_done
);

  typedef enum int {ENGINE_IDLE, ENGINE_READ, ENGINE_MERGE, ENGINE_WRITE} engine_state_t;
  typedef enum int {WALKER_IDLE, WALKER_READ, WALKER_CLEAN, WALKER_WRITE, WALKER_CLEAR} walker_state_t;

  typedef struct {
    logic [7:0]  set;
    logic [19:0] tag;
    logic [3:0]  offset;
    logic [4:0]  ctx;
    logic [1:0]  branch_type;
    logic [31:0] target;
    bit          taken;
  } entry_t;

  // tag word: valid, context tag, partial tag, type, offset
  function automatic logic [31:0] tag_word(logic valid, logic [4:0] ctx, logic [19:0] tag,
                                           logic [1:0] branch_type, logic [3:0] offset);
    return {valid, ctx, tag, branch_type, offset};
  endfunction

  function automatic logic [6:0] lru_touch(logic [6:0] bits, int way);
    logic [2:0] w;
    w = 3'(way);
    bits[0] = WAYS == 4 ? 1'b0 : ~w[2];
    bits[1 + int'(w[2])] = ~w[1];
    bits[3 + int'(w[2:1])] = ~w[0];
    return bits;
  endfunction

  function automatic int lru_victim(logic [6:0] bits);
    logic half;
    logic pair;
    logic low;
    int way;
    half = bits[0];
    pair = half ? bits[2] : bits[1];
    low = bits[3 + 2 * int'(half) + int'(pair)];
    way = int'({half, pair, low});
    if (way >= WAYS)
      way -= 4;
    return way;
  endfunction

  // macro contents and flop arrays
  logic [31:0] tag_mem [256][8];
  logic [31:0] target_mem [256][8];
  logic [6:0]  lru [256];
  entry_t      buffer [$];

  // pin registers
  logic        reset_n_q;
  logic        req_valid_q;
  logic [7:0]  req_set_q;
  logic [19:0] req_tag_q;
  logic [3:0]  req_offset_q;
  logic [4:0]  req_ctx_q;
  logic        req_dead_q;
  logic        upd_valid_q;
  logic [7:0]  upd_set_q;
  logic [19:0] upd_tag_q;
  logic [3:0]  upd_offset_q;
  logic [4:0]  upd_ctx_q;
  logic [1:0]  upd_type_q;
  logic [31:0] upd_target_q;
  logic        sweep_start_q;
  logic        sweep_clear_q;
  logic [31:0] sweep_mask_q;
  logic [31:0] dead_q;

  // lookup read data
  logic        read_valid;
  logic [7:0]  read_set;
  logic [19:0] read_tag;
  logic [3:0]  read_offset;
  logic [4:0]  read_ctx;
  logic        read_dead;
  logic [31:0] read_tags [8];
  logic [31:0] read_targets [8];

  // update engine
  engine_state_t engine_state;
  entry_t        engine_entry;
  logic [31:0]   engine_tags [8];
  logic [31:0]   engine_targets [8];
  int            engine_way;
  logic [31:0]   engine_collected;
  bit            engine_read_in_pass;

  // walker
  walker_state_t walker_state;
  logic [7:0]    walker_set;
  logic [31:0]   walker_mask;
  logic [31:0]   walker_tags [8];

  // events seen, for the testbench
  int unsigned event_merges;
  int unsigned event_buffer_drops;
  int unsigned event_step_completed;
  int unsigned event_engine_read_first;
  int unsigned event_walker_read_first;
  int unsigned event_collected_clear;
  int unsigned event_read_before_pass;
  int unsigned event_lru_same_edge;
  int unsigned event_max_credit;

  initial begin
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 8; way++) begin
        tag_mem[set][way] = '0;
        target_mem[set][way] = '0;
      end
    end
    event_merges = 0;
    event_buffer_drops = 0;
    event_step_completed = 0;
    event_engine_read_first = 0;
    event_walker_read_first = 0;
    event_collected_clear = 0;
    event_read_before_pass = 0;
    event_lru_same_edge = 0;
    event_max_credit = 0;
  end

  function automatic bit walker_busy();
    return walker_state != WALKER_IDLE;
  endfunction

  function automatic bit engine_idle();
    return engine_state == ENGINE_IDLE;
  endfunction

  task automatic clear_state();
    for (int set = 0; set < 256; set++)
      lru[set] = '0;
    buffer.delete();
    req_valid_q = 1'b0;
    req_set_q = '0;
    req_tag_q = '0;
    req_offset_q = '0;
    req_ctx_q = '0;
    req_dead_q = 1'b0;
    upd_valid_q = 1'b0;
    upd_set_q = '0;
    upd_tag_q = '0;
    upd_offset_q = '0;
    upd_ctx_q = '0;
    upd_type_q = '0;
    upd_target_q = '0;
    sweep_start_q = 1'b0;
    sweep_clear_q = 1'b0;
    sweep_mask_q = '0;
    dead_q = '0;
    read_valid = 1'b0;
    engine_state = ENGINE_IDLE;
    engine_collected = '0;
    engine_read_in_pass = 1'b0;
    walker_state = WALKER_IDLE;
    walker_set = '0;
    walker_mask = '0;
  endtask

  always @(posedge clk) begin
    logic        next_rsp_valid;
    logic        next_rsp_hit;
    logic [1:0]  next_rsp_type;
    logic [3:0]  next_rsp_offset;
    logic [31:0] next_rsp_target;
    int          credits;
    logic        next_done;
    bit          lookup_touch;
    int          lookup_touch_way;
    logic [7:0]  lookup_touch_set;
    bit          grant_lookup;
    bit          grant_engine;
    bit          grant_walker;
    bit          engine_write_now;
    logic [7:0]  engine_write_set;
    bit          walker_advance;
    bit          busy_now;
    logic [31:0] pass_mask_now;
    bit          take_found;
    int          take_index;
    bit          merged;
    bit          drop_entry [$];
    int          kept;

    next_rsp_valid = 1'b0;
    next_rsp_hit = 1'b0;
    next_rsp_type = '0;
    next_rsp_offset = '0;
    next_rsp_target = '0;
    credits = 0;
    next_done = 1'b0;

    if (!reset_n_q) begin
      clear_state();
    end else begin
      busy_now = walker_busy();
      pass_mask_now = busy_now ? walker_mask : '0;

      // response of the lookup read last cycle
      lookup_touch = 1'b0;
      lookup_touch_way = 0;
      lookup_touch_set = read_set;
      if (read_valid) begin
        int best_way;
        best_way = -1;
        for (int way = 0; way < WAYS; way++) begin
          logic [31:0] word;
          word = read_tags[way];
          if (word[31] && word[30:26] == read_ctx && word[25:6] == read_tag &&
              word[3:0] >= read_offset && !read_dead) begin
            if (best_way < 0 || word[3:0] < read_tags[best_way][3:0])
              best_way = way;
          end
        end
        next_rsp_valid = 1'b1;
        if (best_way >= 0) begin
          next_rsp_hit = 1'b1;
          next_rsp_type = read_tags[best_way][5:4];
          next_rsp_offset = read_tags[best_way][3:0];
          next_rsp_target = read_targets[best_way];
          lookup_touch = 1'b1;
          lookup_touch_way = best_way;
        end
      end

      // engine merge step, on the set as it stands now
      if (engine_state == ENGINE_MERGE) begin
        int way_found;
        way_found = -1;
        for (int way = 0; way < WAYS && way_found < 0; way++) begin
          logic [31:0] word;
          word = engine_tags[way];
          if (word[31] && word[30:26] == engine_entry.ctx && word[25:6] == engine_entry.tag &&
              word[3:0] == engine_entry.offset)
            way_found = way;
        end
        for (int way = 0; way < WAYS && way_found < 0; way++) begin
          if (!engine_tags[way][31])
            way_found = way;
        end
        if (way_found < 0)
          way_found = lru_victim(lru[engine_entry.set]);
        engine_way = way_found;
        engine_tags[way_found] = tag_word(1'b1, engine_entry.ctx, engine_entry.tag,
                                          engine_entry.branch_type, engine_entry.offset);
        engine_targets[way_found] = engine_entry.target;
      end

      // walker clean step
      if (walker_state == WALKER_CLEAN) begin
        for (int way = 0; way < 8; way++) begin
          if (walker_mask[walker_tags[way][30:26]])
            walker_tags[way][31] = 1'b0;
        end
      end

      // slot grant
      grant_lookup = req_valid_q;
      grant_engine = !grant_lookup && (engine_state == ENGINE_READ || engine_state == ENGINE_WRITE);
      grant_walker = !grant_lookup && !grant_engine &&
                     (walker_state == WALKER_READ || walker_state == WALKER_WRITE ||
                      walker_state == WALKER_CLEAR);

      // macro access
      read_valid = 1'b0;
      engine_write_now = 1'b0;
      engine_write_set = engine_entry.set;
      if (grant_lookup) begin
        read_valid = 1'b1;
        read_set = req_set_q;
        read_tag = req_tag_q;
        read_offset = req_offset_q;
        read_ctx = req_ctx_q;
        read_dead = req_dead_q;
        for (int way = 0; way < 8; way++) begin
          read_tags[way] = tag_mem[req_set_q][way];
          read_targets[way] = target_mem[req_set_q][way];
        end
      end else if (grant_engine && engine_state == ENGINE_READ) begin
        for (int way = 0; way < 8; way++) begin
          engine_tags[way] = tag_mem[engine_entry.set][way];
          engine_targets[way] = target_mem[engine_entry.set][way];
        end
        if (busy_now && (walker_state == WALKER_CLEAN || walker_state == WALKER_WRITE) &&
            walker_set == engine_entry.set)
          event_walker_read_first++;
        engine_read_in_pass = busy_now;
      end else if (grant_engine && engine_state == ENGINE_WRITE) begin
        logic [31:0] clear_mask;
        clear_mask = engine_collected | pass_mask_now | dead_q;
        for (int way = 0; way < 8; way++) begin
          logic [31:0] word;
          word = engine_tags[way];
          if (clear_mask[word[30:26]])
            word[31] = 1'b0;
          tag_mem[engine_entry.set][way] = word;
          target_mem[engine_entry.set][way] = engine_targets[way];
        end
        if ((engine_collected | pass_mask_now) != '0)
          event_collected_clear++;
        if (!engine_read_in_pass && busy_now)
          event_read_before_pass++;
        engine_write_now = 1'b1;
      end else if (grant_walker && walker_state == WALKER_READ) begin
        for (int way = 0; way < 8; way++)
          walker_tags[way] = tag_mem[walker_set][way];
        if ((engine_state == ENGINE_MERGE || engine_state == ENGINE_WRITE) &&
            engine_entry.set == walker_set)
          event_engine_read_first++;
      end else if (grant_walker && walker_state == WALKER_WRITE) begin
        for (int way = 0; way < 8; way++)
          tag_mem[walker_set][way] = walker_tags[way];
      end else if (grant_walker && walker_state == WALKER_CLEAR) begin
        for (int way = 0; way < 8; way++) begin
          tag_mem[walker_set][way] = '0;
          target_mem[walker_set][way] = '0;
        end
      end

      // pseudo-lru, lookup touch first
      if (lookup_touch)
        lru[lookup_touch_set] = lru_touch(lru[lookup_touch_set], lookup_touch_way);
      if (engine_write_now) begin
        if (lookup_touch && lookup_touch_set == engine_write_set)
          event_lru_same_edge++;
        lru[engine_write_set] = lru_touch(lru[engine_write_set], engine_way);
      end

      // walker steps
      walker_advance = 1'b0;
      case (walker_state)
        WALKER_IDLE: begin
          if (sweep_start_q) begin
            walker_mask = sweep_mask_q;
            walker_set = '0;
            walker_state = sweep_clear_q ? WALKER_CLEAR : WALKER_READ;
          end
        end
        WALKER_READ: begin
          if (grant_walker)
            walker_state = WALKER_CLEAN;
        end
        WALKER_CLEAN: begin
          if (engine_write_now && engine_write_set == walker_set) begin
            walker_advance = 1'b1;
            event_step_completed++;
          end else begin
            walker_state = WALKER_WRITE;
          end
        end
        WALKER_WRITE: begin
          if (grant_walker) begin
            walker_advance = 1'b1;
          end else if (engine_write_now && engine_write_set == walker_set) begin
            walker_advance = 1'b1;
            event_step_completed++;
          end
        end
        WALKER_CLEAR: begin
          if (grant_walker)
            walker_advance = 1'b1;
        end
        default: ;
      endcase
      if (walker_advance) begin
        if (walker_set == 8'd255) begin
          walker_state = WALKER_IDLE;
          next_done = 1'b1;
        end else begin
          walker_set = walker_set + 8'd1;
          walker_state = (walker_state == WALKER_CLEAR) ? WALKER_CLEAR : WALKER_READ;
        end
      end

      // buffer drops of dead tags
      drop_entry = {};
      foreach (buffer[index])
        drop_entry.push_back(!buffer[index].taken && dead_q[buffer[index].ctx]);

      // arriving update
      merged = 1'b0;
      if (upd_valid_q) begin
        if (dead_q[upd_ctx_q]) begin
          credits++;
        end else begin
          foreach (buffer[index]) begin
            if (!merged && !buffer[index].taken && !drop_entry[index] &&
                buffer[index].set == upd_set_q && buffer[index].tag == upd_tag_q &&
                buffer[index].offset == upd_offset_q && buffer[index].ctx == upd_ctx_q) begin
              buffer[index].branch_type = upd_type_q;
              buffer[index].target = upd_target_q;
              merged = 1'b1;
            end
          end
          if (merged) begin
            credits++;
            event_merges++;
          end
        end
      end

      // engine steps
      case (engine_state)
        ENGINE_IDLE: begin
          take_found = 1'b0;
          take_index = 0;
          foreach (buffer[index]) begin
            if (!take_found && !buffer[index].taken && !drop_entry[index]) begin
              take_found = 1'b1;
              take_index = index;
            end
          end
          if (take_found) begin
            buffer[take_index].taken = 1'b1;
            engine_entry = buffer[take_index];
            engine_collected = '0;
            engine_state = ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          engine_collected |= pass_mask_now;
          if (grant_engine)
            engine_state = ENGINE_MERGE;
        end
        ENGINE_MERGE: begin
          engine_collected |= pass_mask_now;
          engine_state = ENGINE_WRITE;
        end
        ENGINE_WRITE: begin
          engine_collected |= pass_mask_now;
          if (engine_write_now)
            engine_state = ENGINE_IDLE;
        end
        default: ;
      endcase

      // leave the buffer
      kept = 0;
      for (int index = 0; index < buffer.size(); index++) begin
        bit leave;
        leave = drop_entry[index] || (engine_write_now && buffer[index].taken);
        if (drop_entry[index]) begin
          credits++;
          event_buffer_drops++;
        end
        if (engine_write_now && buffer[index].taken)
          credits++;
        if (!leave) begin
          buffer[kept] = buffer[index];
          kept++;
        end
      end
      while (buffer.size() > kept)
        void'(buffer.pop_back());

      if (upd_valid_q && !dead_q[upd_ctx_q] && !merged) begin
        entry_t entry;
        entry.set = upd_set_q;
        entry.tag = upd_tag_q;
        entry.offset = upd_offset_q;
        entry.ctx = upd_ctx_q;
        entry.branch_type = upd_type_q;
        entry.target = upd_target_q;
        entry.taken = 1'b0;
        buffer.push_back(entry);
        if (buffer.size() > 8)
          $error("model: bank update buffer overflow");
      end
      if (credits > int'(event_max_credit))
        event_max_credit = credits;

      // pin registers
      req_valid_q = req_valid;
      req_set_q = req_set;
      req_tag_q = req_tag;
      req_offset_q = req_offset;
      req_ctx_q = req_ctx;
      req_dead_q = req_dead;
      upd_valid_q = upd_valid;
      upd_set_q = upd_set;
      upd_tag_q = upd_tag;
      upd_offset_q = upd_offset;
      upd_ctx_q = upd_ctx;
      upd_type_q = upd_type;
      upd_target_q = upd_target;
      sweep_start_q = sweep_start;
      sweep_clear_q = sweep_clear;
      sweep_mask_q = sweep_mask;
      dead_q = sweep_dead;
    end

    rsp_valid <= next_rsp_valid;
    rsp_hit <= next_rsp_hit;
    rsp_type <= next_rsp_type;
    rsp_offset <= next_rsp_offset;
    rsp_target <= next_rsp_target;
    upd_credit <= 4'(credits);
    sweep_done <= next_done;
    reset_n_q = rst_n;
  end

endmodule

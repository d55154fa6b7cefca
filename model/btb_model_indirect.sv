module btb_model_indirect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lookup_valid,
  input  logic [7:0]   lookup_set,
  output logic         read_valid,
  output logic [255:0] read_data,
  input  logic         upd_valid,
  input  logic [7:0]   upd_set,
  input  logic [9:0]   upd_tag,
  input  logic [4:0]   upd_ctx,
  input  logic [47:0]  upd_target,
  output logic [3:0]   upd_credit,
  input  logic         sweep_start,
  input  logic         sweep_clear,
  input  logic [31:0]  sweep_mask,
  input  logic [31:0]  dead,
  output logic         sweep_done
);

  typedef enum int {ENGINE_IDLE, ENGINE_READ, ENGINE_MERGE, ENGINE_WRITE} engine_state_t;
  typedef enum int {WALKER_IDLE, WALKER_READ, WALKER_CLEAN, WALKER_WRITE, WALKER_CLEAR} walker_state_t;

  typedef struct {
    logic [7:0]  set;
    logic [9:0]  tag;
    logic [4:0]  ctx;
    logic [47:0] target;
    bit          taken;
  } entry_t;

  // entry: valid, context tag, indirect tag, target
  logic [63:0] table_mem [256][4];
  entry_t      buffer [$];

  // input registers
  logic        upd_valid_q;
  logic [7:0]  upd_set_q;
  logic [9:0]  upd_tag_q;
  logic [4:0]  upd_ctx_q;
  logic [47:0] upd_target_q;
  logic        sweep_start_q;
  logic        sweep_clear_q;
  logic [31:0] sweep_mask_q;

  // update engine
  engine_state_t engine_state;
  entry_t        engine_entry;
  logic [63:0]   engine_ways [4];
  logic [31:0]   engine_collected;
  bit            engine_read_in_pass;
  logic [1:0]    replace_count;

  // walker
  walker_state_t walker_state;
  logic [7:0]    walker_set;
  logic [31:0]   walker_mask;
  logic [63:0]   walker_ways [4];
  int            denied;

  // events seen, for the testbench
  int unsigned event_merges;
  int unsigned event_buffer_drops;
  int unsigned event_arrival_drops;
  int unsigned event_forced;
  int unsigned event_forced_over_lookup;
  int unsigned event_step_completed;
  int unsigned event_collected_clear;
  int unsigned event_write_after_pass;

  initial begin
    for (int set = 0; set < 256; set++)
      for (int way = 0; way < 4; way++)
        table_mem[set][way] = '0;
    event_merges = 0;
    event_buffer_drops = 0;
    event_arrival_drops = 0;
    event_forced = 0;
    event_forced_over_lookup = 0;
    event_step_completed = 0;
    event_collected_clear = 0;
    event_write_after_pass = 0;
  end

  function automatic bit engine_idle();
    return engine_state == ENGINE_IDLE;
  endfunction

  function automatic bit engine_writing();
    return engine_state == ENGINE_WRITE;
  endfunction

  task automatic clear_state();
    buffer.delete();
    upd_valid_q = 1'b0;
    upd_set_q = '0;
    upd_tag_q = '0;
    upd_ctx_q = '0;
    upd_target_q = '0;
    sweep_start_q = 1'b0;
    sweep_clear_q = 1'b0;
    sweep_mask_q = '0;
    engine_state = ENGINE_IDLE;
    engine_collected = '0;
    engine_read_in_pass = 1'b0;
    replace_count = '0;
    walker_state = WALKER_IDLE;
    walker_set = '0;
    walker_mask = '0;
    denied = 0;
  endtask

  always @(posedge clk) begin
    logic         next_read_valid;
    logic [255:0] next_read_data;
    int           credits;
    logic         next_done;
    bit           busy_now;
    logic [31:0]  pass_mask_now;
    bit           walker_request;
    bit           engine_request;
    bit           forced;
    bit           grant_lookup;
    bit           grant_engine;
    bit           grant_walker;
    bit           engine_write_now;
    bit           walker_advance;
    bit           merged;
    bit           take_found;
    int           take_index;
    bit           drop_entry [$];
    int           kept;

    next_read_valid = 1'b0;
    next_read_data = '0;
    credits = 0;
    next_done = 1'b0;

    if (!rst_n) begin
      clear_state();
    end else begin
      busy_now = walker_state != WALKER_IDLE;
      pass_mask_now = busy_now ? walker_mask : '0;

      // engine merge step
      if (engine_state == ENGINE_MERGE) begin
        int way_found;
        way_found = -1;
        for (int way = 0; way < 4 && way_found < 0; way++) begin
          logic [63:0] word;
          word = engine_ways[way];
          if (word[63] && word[62:58] == engine_entry.ctx && word[57:48] == engine_entry.tag)
            way_found = way;
        end
        for (int way = 0; way < 4 && way_found < 0; way++) begin
          if (!engine_ways[way][63])
            way_found = way;
        end
        if (way_found < 0) begin
          way_found = int'(replace_count);
          replace_count = replace_count + 2'd1;
        end
        engine_ways[way_found] = {1'b1, engine_entry.ctx, engine_entry.tag, engine_entry.target};
      end

      // walker clean step
      if (walker_state == WALKER_CLEAN) begin
        for (int way = 0; way < 4; way++) begin
          if (walker_mask[walker_ways[way][62:58]])
            walker_ways[way][63] = 1'b0;
        end
      end

      // slot grant
      walker_request = walker_state == WALKER_READ || walker_state == WALKER_WRITE ||
                       walker_state == WALKER_CLEAR;
      engine_request = engine_state == ENGINE_READ || engine_state == ENGINE_WRITE;
      forced = walker_request && denied == 16;
      grant_walker = forced;
      grant_lookup = !forced && lookup_valid;
      grant_engine = !forced && !grant_lookup && engine_request;
      if (!forced && !grant_lookup && !grant_engine && walker_request)
        grant_walker = 1'b1;
      if (forced) begin
        event_forced++;
        if (lookup_valid)
          event_forced_over_lookup++;
      end

      // table access
      engine_write_now = 1'b0;
      if (grant_lookup) begin
        next_read_valid = 1'b1;
        for (int way = 0; way < 4; way++)
          next_read_data[64 * way +: 64] = table_mem[lookup_set][way];
      end else if (grant_engine && engine_state == ENGINE_READ) begin
        for (int way = 0; way < 4; way++)
          engine_ways[way] = table_mem[engine_entry.set][way];
        engine_read_in_pass = busy_now;
      end else if (grant_engine && engine_state == ENGINE_WRITE) begin
        logic [31:0] clear_mask;
        clear_mask = engine_collected | pass_mask_now | dead;
        for (int way = 0; way < 4; way++) begin
          logic [63:0] word;
          word = engine_ways[way];
          if (clear_mask[word[62:58]])
            word[63] = 1'b0;
          table_mem[engine_entry.set][way] = word;
        end
        if ((engine_collected | pass_mask_now) != '0)
          event_collected_clear++;
        if (!engine_read_in_pass && !busy_now && engine_collected != '0)
          event_write_after_pass++;
        engine_write_now = 1'b1;
      end else if (grant_walker && walker_state == WALKER_READ) begin
        for (int way = 0; way < 4; way++)
          walker_ways[way] = table_mem[walker_set][way];
      end else if (grant_walker && walker_state == WALKER_WRITE) begin
        for (int way = 0; way < 4; way++)
          table_mem[walker_set][way] = walker_ways[way];
      end else if (grant_walker && walker_state == WALKER_CLEAR) begin
        for (int way = 0; way < 4; way++)
          table_mem[walker_set][way] = '0;
      end

      // denied count
      if (busy_now)
        denied = grant_walker ? 0 : denied + 1;

      // walker steps
      walker_advance = 1'b0;
      case (walker_state)
        WALKER_IDLE: begin
          if (sweep_start_q) begin
            walker_mask = sweep_mask_q;
            walker_set = '0;
            walker_state = sweep_clear_q ? WALKER_CLEAR : WALKER_READ;
            denied = 0;
          end
        end
        WALKER_READ: begin
          if (grant_walker)
            walker_state = WALKER_CLEAN;
        end
        WALKER_CLEAN: begin
          if (engine_write_now && engine_entry.set == walker_set) begin
            walker_advance = 1'b1;
            event_step_completed++;
          end else begin
            walker_state = WALKER_WRITE;
          end
        end
        WALKER_WRITE: begin
          if (grant_walker) begin
            walker_advance = 1'b1;
          end else if (engine_write_now && engine_entry.set == walker_set) begin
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
        drop_entry.push_back(!buffer[index].taken && dead[buffer[index].ctx]);

      // arriving update
      merged = 1'b0;
      if (upd_valid_q) begin
        if (dead[upd_ctx_q]) begin
          credits++;
          event_arrival_drops++;
        end else begin
          foreach (buffer[index]) begin
            if (!merged && !buffer[index].taken && !drop_entry[index] &&
                buffer[index].set == upd_set_q && buffer[index].tag == upd_tag_q &&
                buffer[index].ctx == upd_ctx_q) begin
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

      if (upd_valid_q && !dead[upd_ctx_q] && !merged) begin
        entry_t entry;
        entry.set = upd_set_q;
        entry.tag = upd_tag_q;
        entry.ctx = upd_ctx_q;
        entry.target = upd_target_q;
        entry.taken = 1'b0;
        buffer.push_back(entry);
        if (buffer.size() > 8)
          $error("model: indirect update buffer overflow");
      end

      // input registers
      upd_valid_q = upd_valid;
      upd_set_q = upd_set;
      upd_tag_q = upd_tag;
      upd_ctx_q = upd_ctx;
      upd_target_q = upd_target;
      sweep_start_q = sweep_start;
      sweep_clear_q = sweep_clear;
      sweep_mask_q = sweep_mask;
    end

    read_valid <= next_read_valid;
    read_data <= next_read_data;
    upd_credit <= 4'(credits);
    sweep_done <= next_done;
  end

endmodule

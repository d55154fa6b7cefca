module btb_indirect_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        update_valid,
  input  logic [7:0]  update_set,
  input  logic [9:0]  update_tag,
  input  logic [4:0]  update_ctx,
  input  logic [47:0] update_target,
  input  logic [31:0] dead_mask,
  input  logic        finish,
  output logic        take,
  output logic [7:0]  entry_set,
  output logic [9:0]  entry_tag,
  output logic [4:0]  entry_ctx,
  output logic [47:0] entry_target,
  output logic [3:0]  credit
);

  logic        arrival_valid;
  logic        arrival_enable;
  logic        arrival_clk;
  logic [7:0]  arrival_set;
  logic [9:0]  arrival_tag;
  logic [4:0]  arrival_ctx;
  logic [47:0] arrival_target;
  logic        arrival_dead;
  logic        merge;
  logic        store;

  logic [7:0]       valid;
  logic [7:0]       taken;
  logic [7:0][7:0]  set;
  logic [7:0][9:0]  tag;
  logic [7:0][4:0]  ctx;
  logic [7:0][47:0] target;
  logic [7:0]       match;
  logic [7:0]       free;
  logic [7:0]       write_entry;
  logic [7:0]       drop;
  logic [7:0]       eligible;
  logic [7:0]       oldest;
  logic [7:0]       valid_next;
  logic [7:0][7:0]  arrived_before;
  logic [3:0]       drop_count;

  // input register
  assign arrival_enable = update_valid | reset;

  btb_clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (arrival_enable),
    .test_mode (test_mode),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    if (reset) begin
      arrival_set <= '0;
      arrival_tag <= '0;
      arrival_ctx <= '0;
      arrival_target <= '0;
    end else begin
      arrival_set <= update_set;
      arrival_tag <= update_tag;
      arrival_ctx <= update_ctx;
      arrival_target <= update_target;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= update_valid;
    end
  end

  // drop, merge or store
  assign arrival_dead = dead_mask[arrival_ctx];

  for (genvar index = 0; index < 8; index++) begin : g_match
    assign match[index] = valid[index] & ~taken[index] & (set[index] == arrival_set) & (tag[index] == arrival_tag) & (ctx[index] == arrival_ctx);
    assign drop[index] = valid[index] & ~taken[index] & dead_mask[ctx[index]];
    assign eligible[index] = valid[index] & ~taken[index] & ~dead_mask[ctx[index]];
  end

  assign merge = arrival_valid & ~arrival_dead & (|match);
  assign store = arrival_valid & ~arrival_dead & ~(|match);

  always_comb begin
    free = '0;
    for (int index = 7; index >= 0; index--) begin
      if (!valid[index]) begin
        free = 8'b1 << index;
      end
    end
  end

  assign write_entry = ({8{merge}} & match) | ({8{store}} & free);

  // entries, where a merge rewrites an equal key
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [7:0]  entry_set_value;
    logic [9:0]  entry_tag_value;
    logic [4:0]  entry_ctx_value;
    logic [47:0] entry_target_value;

    assign entry_enable = write_entry[index] | reset;

    btb_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        entry_set_value <= '0;
        entry_tag_value <= '0;
        entry_ctx_value <= '0;
        entry_target_value <= '0;
      end else begin
        entry_set_value <= arrival_set;
        entry_tag_value <= arrival_tag;
        entry_ctx_value <= arrival_ctx;
        entry_target_value <= arrival_target;
      end
    end

    assign set[index] = entry_set_value;
    assign tag[index] = entry_tag_value;
    assign ctx[index] = entry_ctx_value;
    assign target[index] = entry_target_value;
  end

  // arrival order, bit j of row i set when entry i arrived ahead of entry j
  for (genvar row = 0; row < 8; row++) begin : g_row
    for (genvar column = 0; column < 8; column++) begin : g_column
      if (row < column) begin : g_stored
        logic earlier;

        always_ff @(posedge clk) begin
          if (reset) begin
            earlier <= 1'b0;
          end else if (store & free[column]) begin
            earlier <= 1'b1;
          end else if (store & free[row]) begin
            earlier <= 1'b0;
          end
        end

        assign arrived_before[row][column] = earlier;
        assign arrived_before[column][row] = ~earlier;
      end else if (row == column) begin : g_diagonal
        assign arrived_before[row][column] = 1'b0;
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_oldest
    logic [7:0] older_eligible;

    for (genvar other = 0; other < 8; other++) begin : g_other
      assign older_eligible[other] = eligible[other] & arrived_before[other][index];
    end

    assign oldest[index] = eligible[index] & ~(|older_eligible);
  end

  // the engine is idle while no entry is taken
  assign take = ~(|taken) & (|eligible);

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      valid_next[index] = (valid[index] & ~drop[index] & ~(finish & taken[index])) | (store & free[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      taken <= '0;
    end else begin
      valid <= valid_next;
      if (finish) begin
        taken <= '0;
      end else if (take) begin
        taken <= oldest;
      end
    end
  end

  // taken entry
  always_comb begin
    entry_set = '0;
    entry_tag = '0;
    entry_ctx = '0;
    entry_target = '0;
    for (int index = 0; index < 8; index++) begin
      entry_set = entry_set | ({8{taken[index]}} & set[index]);
      entry_tag = entry_tag | ({10{taken[index]}} & tag[index]);
      entry_ctx = entry_ctx | ({5{taken[index]}} & ctx[index]);
      entry_target = entry_target | ({48{taken[index]}} & target[index]);
    end
  end

  // one credit for each drop, merge and write
  always_comb begin
    drop_count = '0;
    for (int index = 0; index < 8; index++) begin
      drop_count = drop_count + {3'b0, drop[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
    end else begin
      credit <= drop_count + {3'b0, arrival_valid & arrival_dead} + {3'b0, merge} + {3'b0, finish};
    end
  end

endmodule

module btb_bank_buffer
  import btb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    arrival_valid,
  input  logic [SET_WIDTH-1:0]    arrival_set,
  input  logic [TAG_WIDTH-1:0]    arrival_tag,
  input  logic [OFFSET_WIDTH-1:0] arrival_offset,
  input  logic [CTX_WIDTH-1:0]    arrival_ctx,
  input  logic [TYPE_WIDTH-1:0]   arrival_type,
  input  logic [TARGET_WIDTH-1:0] arrival_target,
  input  logic [CONTEXTS-1:0]     dead,

  input  logic                    engine_idle,
  input  logic                    engine_done,
  output logic                    take,
  output logic [SET_WIDTH-1:0]    take_set,
  output logic [CTX_WIDTH-1:0]    entry_ctx,
  output logic [TAG_WIDTH-1:0]    entry_tag,
  output logic [OFFSET_WIDTH-1:0] entry_offset,
  output logic [TYPE_WIDTH-1:0]   entry_type,
  output logic [TARGET_WIDTH-1:0] entry_target,

  output logic [3:0]              credit
);

  localparam int ENTRIES = 8;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // position of the pair (first, second), first < second, in the age vector
  function automatic int pair(input int first, input int second);
    return first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  logic [ENTRIES-1:0]                   valid;
  logic [ENTRIES-1:0]                   taken;
  logic [PAIRS-1:0]                     first_older;
  logic [ENTRIES-1:0][SET_WIDTH-1:0]    set;
  logic [ENTRIES-1:0][TAG_WIDTH-1:0]    tag;
  logic [ENTRIES-1:0][OFFSET_WIDTH-1:0] offset;
  logic [ENTRIES-1:0][CTX_WIDTH-1:0]    ctx;
  logic [ENTRIES-1:0][TYPE_WIDTH-1:0]   branch_type;
  logic [ENTRIES-1:0][TARGET_WIDTH-1:0] target;

  // dead drops and the oldest entry the engine may take
  logic [ENTRIES-1:0]              drop;
  logic [ENTRIES-1:0]              eligible;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]              oldest;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign drop[i] = valid[i] & ~taken[i] & dead[ctx[i]];
    assign eligible[i] = valid[i] & ~taken[i] & ~dead[ctx[i]];

    // older[i][j]: entry j arrived before entry i
    for (genvar j = 0; j < ENTRIES; j++) begin : g_order
      if (j < i) begin : g_lower
        assign older[i][j] = first_older[pair(j, i)];
      end else if (j > i) begin : g_higher
        assign older[i][j] = ~first_older[pair(i, j)];
      end else begin : g_same
        assign older[i][j] = 1'b0;
      end
    end

    assign oldest[i] = eligible[i] & ~|(eligible & older[i]);
  end

  assign take = engine_idle & |eligible;

  // arrival: dead drop, merge, or store in the lowest free entry
  logic               arrival_dead;
  logic [ENTRIES-1:0] equal;
  logic               merge;
  logic               store;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] slot;

  assign arrival_dead = dead[arrival_ctx];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      equal[i] = valid[i]
               & ~taken[i]
               & (set[i] == arrival_set)
               & (tag[i] == arrival_tag)
               & (offset[i] == arrival_offset)
               & (ctx[i] == arrival_ctx);
    end
  end

  assign merge = arrival_valid & ~arrival_dead & |equal;
  assign store = arrival_valid & ~arrival_dead & ~|equal;
  assign free = ~valid;
  assign slot = free & ~(free - ENTRIES'(1));

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      taken <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (store & slot[i]) begin
          valid[i] <= 1'b1;
        end else if (drop[i] | (engine_done & taken[i])) begin
          valid[i] <= 1'b0;
          taken[i] <= 1'b0;
        end else if (take & oldest[i]) begin
          taken[i] <= 1'b1;
        end
      end
    end
  end

  // arrival order: a stored entry is younger than every other
  always_ff @(posedge clk) begin
    if (reset) begin
      first_older <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = 0; j < ENTRIES; j++) begin
          if (i < j && store && slot[j]) begin
            first_older[pair(i, j)] <= 1'b1;
          end else if (i < j && store && slot[i]) begin
            first_older[pair(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  // entry fields
  always_ff @(posedge clk) begin
    if (reset) begin
      set <= '0;
      tag <= '0;
      offset <= '0;
      ctx <= '0;
      branch_type <= '0;
      target <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (store & slot[i]) begin
          set[i] <= arrival_set;
          tag[i] <= arrival_tag;
          offset[i] <= arrival_offset;
          ctx[i] <= arrival_ctx;
        end
        if ((store & slot[i]) | (merge & equal[i])) begin
          branch_type[i] <= arrival_type;
          target[i] <= arrival_target;
        end
      end
    end
  end

  // set of the entry taken now, fields of the entry held by the engine
  always_comb begin
    take_set = '0;
    entry_ctx = '0;
    entry_tag = '0;
    entry_offset = '0;
    entry_type = '0;
    entry_target = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      take_set = take_set | ({SET_WIDTH{oldest[i]}} & set[i]);
      entry_ctx = entry_ctx | ({CTX_WIDTH{taken[i]}} & ctx[i]);
      entry_tag = entry_tag | ({TAG_WIDTH{taken[i]}} & tag[i]);
      entry_offset = entry_offset | ({OFFSET_WIDTH{taken[i]}} & offset[i]);
      entry_type = entry_type | ({TYPE_WIDTH{taken[i]}} & branch_type[i]);
      entry_target = entry_target | ({TARGET_WIDTH{taken[i]}} & target[i]);
    end
  end

  // one credit for every update dropped, merged or written
  logic [3:0] returned;

  always_comb begin
    returned = {3'b000, arrival_valid & (arrival_dead | merge)} + {3'b000, engine_done};
    for (int i = 0; i < ENTRIES; i++) begin
      returned = returned + {3'b000, drop[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
    end else begin
      credit <= returned;
    end
  end

endmodule

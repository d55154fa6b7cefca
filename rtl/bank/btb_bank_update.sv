module btb_bank_update
  import btb_pkg::*;
#(
  parameter int WAYS = 5,
  parameter int HALVES = 2
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               test_mode,

  input  logic                               take,
  input  logic [SET_WIDTH-1:0]               take_set,
  input  logic [CTX_WIDTH-1:0]               entry_ctx,
  input  logic [TAG_WIDTH-1:0]               entry_tag,
  input  logic [OFFSET_WIDTH-1:0]            entry_offset,
  input  logic [TYPE_WIDTH-1:0]              entry_type,
  input  logic [TARGET_WIDTH-1:0]            entry_target,

  input  logic                               grant,
  input  logic [HALVES-1:0][MACRO_WIDTH-1:0] tag_rdata,
  input  logic [HALVES-1:0][MACRO_WIDTH-1:0] data_rdata,
  input  logic [2:0]                         victim_way,
  input  logic                               walker_busy,
  input  logic [CONTEXTS-1:0]                walker_mask,
  input  logic [CONTEXTS-1:0]                dead,

  output logic                               idle,
  output logic                               read_request,
  output logic                               write_request,
  output logic                               done,
  output logic [SET_WIDTH-1:0]               set,
  output logic                               touch,
  output logic [2:0]                         touch_way,
  output logic [HALVES-1:0][MACRO_WIDTH-1:0] tag_wdata,
  output logic [HALVES-1:0][MACRO_WIDTH-1:0] data_wdata
);

  logic                busy;
  logic                decide;
  logic [CONTEXTS-1:0] collected;
  logic [CONTEXTS-1:0] walker_pass;

  assign idle = ~busy;
  assign done = grant & write_request;
  assign walker_pass = {CONTEXTS{walker_busy}} & walker_mask;

  // take, read, decide, write
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      read_request <= 1'b0;
      decide <= 1'b0;
      write_request <= 1'b0;
      set <= '0;
      collected <= '0;
      touch <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
        read_request <= 1'b1;
        set <= take_set;
      end
      if (grant & read_request) begin
        read_request <= 1'b0;
        decide <= 1'b1;
      end
      if (decide) begin
        decide <= 1'b0;
        write_request <= 1'b1;
      end
      if (done) begin
        write_request <= 1'b0;
        busy <= 1'b0;
      end

      // pass masks seen from the cycle after the take up to the write
      if (take) begin
        collected <= '0;
      end else if (busy) begin
        collected <= collected | walker_pass;
      end

      touch <= done;
    end
  end

  // way choice in the cycle after the read
  tag_word_t [WAYS-1:0]              word;
  logic [WAYS-1:0][TARGET_WIDTH-1:0] target;
  logic [WAYS-1:0]                   match;
  logic [WAYS-1:0]                   vacant;
  logic [WAYS-1:0]                   lowest_match;
  logic [WAYS-1:0]                   lowest_vacant;
  logic [WAYS-1:0]                   victim;
  logic                              use_vacant;
  logic                              use_victim;
  logic [WAYS-1:0]                   chosen;
  logic [2:0]                        chosen_way;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    localparam int HALF = w / WAYS_PER_MACRO;
    localparam int LSB = WORD_WIDTH * (w % WAYS_PER_MACRO);

    assign word[w] = tag_rdata[HALF][LSB +: WORD_WIDTH];
    assign target[w] = data_rdata[HALF][LSB +: WORD_WIDTH];
    assign match[w] = word[w].valid
                    & (word[w].ctx == entry_ctx)
                    & (word[w].tag == entry_tag)
                    & (word[w].offset == entry_offset);
    assign vacant[w] = ~word[w].valid;
  end

  assign lowest_match = match & ~(match - WAYS'(1));
  assign lowest_vacant = vacant & ~(vacant - WAYS'(1));
  assign victim = WAYS'(1) << victim_way;
  assign use_vacant = ~|match & |vacant;
  assign use_victim = ~|match & ~|vacant;
  assign chosen = lowest_match | ({WAYS{use_vacant}} & lowest_vacant) | ({WAYS{use_victim}} & victim);

  always_comb begin
    chosen_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_way = chosen_way | ({3{chosen[w]}} & 3'(w));
    end
  end

  // read-modify-write registers, loaded only in the decision cycle
  tag_word_t                         fill;
  tag_word_t [WAYS-1:0]              word_next;
  logic [WAYS-1:0][TARGET_WIDTH-1:0] target_next;
  tag_word_t [WAYS-1:0]              word_q;
  logic [WAYS-1:0][TARGET_WIDTH-1:0] target_q;
  logic                              rmw_clk;

  assign fill = {1'b1, entry_ctx, entry_tag, entry_type, entry_offset};

  for (genvar w = 0; w < WAYS; w++) begin : g_fill
    assign word_next[w] = ({WORD_WIDTH{chosen[w]}} & fill) | ({WORD_WIDTH{~chosen[w]}} & word[w]);
    assign target_next[w] = ({TARGET_WIDTH{chosen[w]}} & entry_target) | ({TARGET_WIDTH{~chosen[w]}} & target[w]);
  end

  btb_clock_gate u_gate (
    .clk       (clk),
    .enable    (decide | reset),
    .test_mode (test_mode),
    .gated_clk (rmw_clk)
  );

  always_ff @(posedge rmw_clk) begin
    if (reset) begin
      word_q <= '0;
      target_q <= '0;
      touch_way <= '0;
    end else begin
      word_q <= word_next;
      target_q <= target_next;
      touch_way <= chosen_way;
    end
  end

  // valid bits cleared at the write by the collected and dead masks
  logic [CONTEXTS-1:0] clear_mask;

  assign clear_mask = collected | walker_pass | dead;

  for (genvar w = 0; w < WAYS; w++) begin : g_write
    localparam int HALF = w / WAYS_PER_MACRO;
    localparam int LSB = WORD_WIDTH * (w % WAYS_PER_MACRO);

    assign tag_wdata[HALF][LSB +: WORD_WIDTH] = {word_q[w].valid & ~clear_mask[word_q[w].ctx], word_q[w][WORD_WIDTH-2:0]};
    assign data_wdata[HALF][LSB +: WORD_WIDTH] = target_q[w];
  end

  for (genvar w = WAYS; w < HALVES * WAYS_PER_MACRO; w++) begin : g_absent
    localparam int LSB = WORD_WIDTH * (w % WAYS_PER_MACRO);

    assign tag_wdata[HALVES-1][LSB +: WORD_WIDTH] = '0;
    assign data_wdata[HALVES-1][LSB +: WORD_WIDTH] = '0;
  end

endmodule

module btb_bank_walker
  import btb_pkg::*;
#(
  parameter int WAYS = 5,
  parameter int HALVES = 2
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               test_mode,

  input  logic                               start,
  input  logic                               start_clear,
  input  logic [CONTEXTS-1:0]                start_mask,

  input  logic                               grant,
  input  logic [HALVES-1:0][MACRO_WIDTH-1:0] tag_rdata,
  input  logic                               update_done,
  input  logic [SET_WIDTH-1:0]               update_set,

  output logic                               busy,
  output logic                               clear,
  output logic [CONTEXTS-1:0]                mask,
  output logic                               read_request,
  output logic                               write_request,
  output logic [SET_WIDTH-1:0]               set,
  output logic [HALVES-1:0][MACRO_WIDTH-1:0] tag_wdata,
  output logic                               done
);

  logic decide;
  logic written;
  logic covered;
  logic step;
  logic last;

  // an update write to this set after the read completes the step
  assign written = grant & write_request;
  assign covered = update_done & (update_set == set) & (decide | write_request) & ~clear;
  assign step = busy & (written | covered);
  assign last = set == SET_WIDTH'(SETS - 1);

  // pass state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      clear <= 1'b0;
      mask <= '0;
      set <= '0;
      read_request <= 1'b0;
      decide <= 1'b0;
      write_request <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= step & last & ~start;
      if (start) begin
        busy <= 1'b1;
        clear <= start_clear;
        mask <= start_mask;
        set <= '0;
        read_request <= ~start_clear;
        decide <= 1'b0;
        write_request <= start_clear;
      end else if (step) begin
        busy <= ~last;
        set <= set + SET_WIDTH'(1);
        read_request <= ~clear & ~last;
        decide <= 1'b0;
        write_request <= clear & ~last;
      end else if (grant & read_request) begin
        read_request <= 1'b0;
        decide <= 1'b1;
      end else if (decide) begin
        decide <= 1'b0;
        write_request <= 1'b1;
      end
    end
  end

  // tag words with the pass's ways cleared, loaded only in the decision cycle
  tag_word_t [WAYS-1:0] word;
  tag_word_t [WAYS-1:0] word_q;
  logic                 rmw_clk;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    localparam int HALF = w / WAYS_PER_MACRO;
    localparam int LSB = WORD_WIDTH * (w % WAYS_PER_MACRO);

    tag_word_t read_word;

    assign read_word = tag_rdata[HALF][LSB +: WORD_WIDTH];
    assign word[w] = {read_word.valid & ~mask[read_word.ctx], read_word[WORD_WIDTH-2:0]};
    assign tag_wdata[HALF][LSB +: WORD_WIDTH] = word_q[w];
  end

  for (genvar w = WAYS; w < HALVES * WAYS_PER_MACRO; w++) begin : g_absent
    assign tag_wdata[HALVES-1][WORD_WIDTH * (w % WAYS_PER_MACRO) +: WORD_WIDTH] = '0;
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
    end else begin
      word_q <= word;
    end
  end

endmodule

module btb_bank_compare
  import btb_pkg::*;
#(
  parameter int WAYS = 5,
  parameter int HALVES = 2
) (
  input  logic                               clk,
  input  logic                               reset,

  input  logic                               request_valid,
  input  logic                               request_dead,
  input  logic [SET_WIDTH-1:0]               request_set,
  input  logic [TAG_WIDTH-1:0]               request_tag,
  input  logic [OFFSET_WIDTH-1:0]            request_offset,
  input  logic [CTX_WIDTH-1:0]               request_ctx,

  input  logic [HALVES-1:0][MACRO_WIDTH-1:0] tag_rdata,
  input  logic [HALVES-1:0][MACRO_WIDTH-1:0] data_rdata,

  output logic                               rsp_valid,
  output logic                               rsp_hit,
  output logic [TYPE_WIDTH-1:0]              rsp_type,
  output logic [OFFSET_WIDTH-1:0]            rsp_offset,
  output logic [TARGET_WIDTH-1:0]            rsp_target,
  output logic [SET_WIDTH-1:0]               touch_set,
  output logic [2:0]                         touch_way
);

  // lookup in the read cycle
  logic                    lookup_valid;
  logic                    lookup_dead;
  logic [SET_WIDTH-1:0]    lookup_set;
  logic [TAG_WIDTH-1:0]    lookup_tag;
  logic [OFFSET_WIDTH-1:0] lookup_offset;
  logic [CTX_WIDTH-1:0]    lookup_ctx;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      lookup_dead <= 1'b0;
      lookup_set <= '0;
      lookup_tag <= '0;
      lookup_offset <= '0;
      lookup_ctx <= '0;
    end else begin
      lookup_valid <= request_valid;
      lookup_dead <= request_dead;
      lookup_set <= request_set;
      lookup_tag <= request_tag;
      lookup_offset <= request_offset;
      lookup_ctx <= request_ctx;
    end
  end

  // ways as read
  tag_word_t [WAYS-1:0]              word;
  logic [WAYS-1:0][TARGET_WIDTH-1:0] target;
  logic [WAYS-1:0][OFFSETS-1:0]      position;
  logic [WAYS-1:0][OFFSETS-1:0]      at_or_below;
  logic [WAYS-1:0][WAYS-1:0]         beats;
  logic [WAYS-1:0]                   candidate;
  logic [WAYS-1:0]                   beaten;
  logic [OFFSETS-1:0]                fetch_position;
  logic [OFFSETS-1:0]                at_or_above;

  // offset thresholds as prefixes of one-hot offsets
  assign fetch_position = OFFSETS'(1) << lookup_offset;

  for (genvar o = 0; o < OFFSETS; o++) begin : g_above
    assign at_or_above[o] = |fetch_position[o:0];
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    localparam int HALF = w / WAYS_PER_MACRO;
    localparam int LSB = WORD_WIDTH * (w % WAYS_PER_MACRO);

    assign word[w] = tag_rdata[HALF][LSB +: WORD_WIDTH];
    assign target[w] = data_rdata[HALF][LSB +: WORD_WIDTH];
    assign position[w] = OFFSETS'(1) << word[w].offset;

    for (genvar o = 0; o < OFFSETS; o++) begin : g_below
      assign at_or_below[w][o] = |position[w][OFFSETS-1:o];
    end

    // way compare
    assign candidate[w] = word[w].valid
                        & (word[w].ctx == lookup_ctx)
                        & (word[w].tag == lookup_tag)
                        & |(position[w] & at_or_above);

    // beats[w][v]: way v wins over way w on the offsets alone
    for (genvar v = 0; v < WAYS; v++) begin : g_order
      if (v < w) begin : g_lower
        assign beats[w][v] = |(position[v] & at_or_below[w]);
      end else if (v > w) begin : g_higher
        assign beats[w][v] = |(position[v] & (at_or_below[w] >> 1));
      end else begin : g_same
        assign beats[w][v] = 1'b0;
      end
    end

    assign beaten[w] = |(candidate & beats[w]);
  end

  // first branch at or after the offset
  logic            live;
  logic            hit;
  logic [WAYS-1:0] select;

  assign live = lookup_valid & ~lookup_dead;

  // dead and valid qualifiers last, so unknown read data stays out of the response
  assign select = {WAYS{live}} & candidate & ~beaten;
  assign hit = live & |candidate;

  // response mux
  logic [TYPE_WIDTH-1:0]   select_type;
  logic [OFFSET_WIDTH-1:0] select_offset;
  logic [TARGET_WIDTH-1:0] select_target;
  logic [2:0]              select_way;

  always_comb begin
    select_type = '0;
    select_offset = '0;
    select_target = '0;
    select_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      select_type = select_type | ({TYPE_WIDTH{select[w]}} & word[w].branch_type);
      select_offset = select_offset | ({OFFSET_WIDTH{select[w]}} & word[w].offset);
      select_target = select_target | ({TARGET_WIDTH{select[w]}} & target[w]);
      select_way = select_way | ({3{select[w]}} & 3'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
      rsp_type <= '0;
      rsp_offset <= '0;
      rsp_target <= '0;
      touch_set <= '0;
      touch_way <= '0;
    end else begin
      rsp_valid <= lookup_valid;
      rsp_hit <= hit;
      rsp_type <= select_type;
      rsp_offset <= select_offset;
      rsp_target <= select_target;
      touch_set <= lookup_set;
      touch_way <= select_way;
    end
  end

endmodule

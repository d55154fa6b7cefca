module btb_indirect_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         take,
  input  logic [7:0]   entry_set,
  input  logic [9:0]   entry_tag,
  input  logic [4:0]   entry_ctx,
  input  logic [47:0]  entry_target,
  input  logic [31:0]  dead_mask,
  input  logic         walker_busy,
  input  logic [31:0]  pass_mask,
  input  logic         grant,
  input  logic [255:0] read_data,
  output logic         request,
  output logic         write,
  output logic [7:0]   set,
  output logic [255:0] write_data,
  output logic         finish
);

  logic        reading;
  logic        filling;
  logic        writing;
  logic [1:0]  replace_way;
  logic [31:0] collected;
  logic [31:0] clear_mask;

  logic [3:0]       way_valid;
  logic [3:0]       way_match;
  logic [3:0]       lowest_match;
  logic [3:0]       lowest_invalid;
  logic [3:0]       counter_way;
  logic [3:0]       chosen;
  logic             any_match;
  logic             all_valid;
  logic             use_counter;
  logic [255:0]     fill_data;
  logic             data_enable;
  logic             data_clk;
  logic [255:0]     data;

  assign request = reading | writing;
  assign write = writing;
  assign set = entry_set;
  assign finish = writing & grant;

  // read, fill, write
  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      filling <= 1'b0;
      writing <= 1'b0;
    end else begin
      if (take) begin
        reading <= 1'b1;
      end else if (reading & grant) begin
        reading <= 1'b0;
      end
      filling <= reading & grant;
      if (filling) begin
        writing <= 1'b1;
      end else if (finish) begin
        writing <= 1'b0;
      end
    end
  end

  // way choice: match, else lowest invalid, else the counter
  for (genvar way = 0; way < 4; way++) begin : g_way
    logic [4:0] ctx;
    logic [9:0] tag;

    assign {way_valid[way], ctx, tag} = read_data[64*way+48 +: 16];
    assign way_match[way] = way_valid[way] & (ctx == entry_ctx) & (tag == entry_tag);
    assign counter_way[way] = (replace_way == way);
  end

  assign lowest_match[0] = way_match[0];
  assign lowest_match[1] = way_match[1] & ~way_match[0];
  assign lowest_match[2] = way_match[2] & ~|way_match[1:0];
  assign lowest_match[3] = way_match[3] & ~|way_match[2:0];

  assign lowest_invalid[0] = ~way_valid[0];
  assign lowest_invalid[1] = ~way_valid[1] & way_valid[0];
  assign lowest_invalid[2] = ~way_valid[2] & &way_valid[1:0];
  assign lowest_invalid[3] = ~way_valid[3] & &way_valid[2:0];

  assign any_match = |way_match;
  assign all_valid = &way_valid;
  assign use_counter = ~any_match & all_valid;
  assign chosen = lowest_match | ({4{~any_match & ~all_valid}} & lowest_invalid) | ({4{use_counter}} & counter_way);

  for (genvar way = 0; way < 4; way++) begin : g_fill
    assign fill_data[64*way +: 64] = ({64{chosen[way]}} & {1'b1, entry_ctx, entry_tag, entry_target})
                                   | ({64{~chosen[way]}} & read_data[64*way +: 64]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      replace_way <= '0;
    end else if (filling & use_counter) begin
      replace_way <= replace_way + 2'd1;
    end
  end

  // write data, loaded in the cycle after the read
  assign data_enable = filling | reset;

  btb_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      data <= '0;
    end else begin
      data <= fill_data;
    end
  end

  // tags swept since the take are cleared again at the write
  always_ff @(posedge clk) begin
    if (reset) begin
      collected <= '0;
    end else if (take) begin
      collected <= '0;
    end else if (walker_busy) begin
      collected <= collected | pass_mask;
    end
  end

  assign clear_mask = collected | dead_mask;

  for (genvar way = 0; way < 4; way++) begin : g_clear
    logic [63:0] stored;

    assign stored = data[64*way +: 64];
    assign write_data[64*way +: 64] = {stored[63] & ~clear_mask[stored[62:58]], stored[62:0]};
  end

endmodule

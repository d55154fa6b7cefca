module btb_bank_plru
  import btb_pkg::*;
#(
  parameter int WAYS = 5
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_mode,

  input  logic                 lookup_touch,
  input  logic [SET_WIDTH-1:0] lookup_set,
  input  logic [2:0]           lookup_way,
  input  logic                 update_touch,
  input  logic [SET_WIDTH-1:0] update_set,
  input  logic [2:0]           update_way,

  input  logic [SET_WIDTH-1:0] victim_set,
  output logic [2:0]           victim_way
);

  localparam int BITS = 7;
  localparam int GROUPS = 16;
  localparam int ROWS = SETS / GROUPS;

  // bits written by a touch of a way, and their values
  function automatic logic [BITS-1:0] touch_enable(input logic [1:0] pair);
    return {pair == 2'd3, pair == 2'd2, pair == 2'd1, pair == 2'd0, pair[1], ~pair[1], 1'b1};
  endfunction

  function automatic logic [BITS-1:0] touch_value(input logic [2:0] way);
    return {{4{~way[0]}}, {2{~way[1]}}, ~way[2]};
  endfunction

  function automatic logic [2:0] victim_of(input logic [BITS-1:0] state);
    logic half;
    logic pair;
    logic leaf;
    half = state[0];
    pair = half ? state[2] : state[1];
    leaf = state[3 + {half, pair}];
    return {half, pair, leaf};
  endfunction

  logic [BITS-1:0] lookup_enable;
  logic [BITS-1:0] lookup_value;
  logic [BITS-1:0] update_enable;
  logic [BITS-1:0] update_value;

  assign lookup_enable = touch_enable(lookup_way[2:1]);
  assign lookup_value = touch_value(lookup_way);
  assign update_enable = touch_enable(update_way[2:1]);
  assign update_value = touch_value(update_way);

  // both touches arrive registered and are applied one edge after the lookup
  // and update that caused them, in the same order, which keeps the hit select
  // off the 1,792 state flops and the gate enables
  logic [SETS-1:0][BITS-1:0] state;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = reset
                       | (lookup_touch & (lookup_set[7:4] == 4'(g)))
                       | (update_touch & (update_set[7:4] == 4'(g)));

    btb_clock_gate u_gate (
      .clk       (clk),
      .enable    (gate_enable),
      .test_mode (test_mode),
      .gated_clk (gated_clk)
    );

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      localparam int SET = g * ROWS + r;

      logic            lookup_row;
      logic            update_row;
      logic [BITS-1:0] lookup_mask;
      logic [BITS-1:0] update_mask;
      logic [BITS-1:0] after_lookup;
      logic [BITS-1:0] after_update;
      logic [BITS-1:0] row;

      assign lookup_row = lookup_touch & (lookup_set == SET_WIDTH'(SET));
      assign update_row = update_touch & (update_set == SET_WIDTH'(SET));
      assign lookup_mask = {BITS{lookup_row}} & lookup_enable;
      assign update_mask = {BITS{update_row}} & update_enable;
      assign after_lookup = (row & ~lookup_mask) | (lookup_value & lookup_mask);
      assign after_update = (after_lookup & ~update_mask) | (update_value & update_mask);

      always_ff @(posedge gated_clk) begin
        if (reset) begin
          row <= '0;
        end else begin
          row <= after_update;
        end
      end

      assign state[SET] = row;
    end
  end

  // the victim includes the lookup touch still in flight, and no update touch
  // can be in flight, because the engine decides at least three cycles after
  // its previous write
  logic            bypass;
  logic [BITS-1:0] bypass_mask;
  logic [BITS-1:0] victim_state;
  logic [2:0]      victim;

  assign bypass = lookup_touch & (lookup_set == victim_set);
  assign bypass_mask = {BITS{bypass}} & lookup_enable;
  assign victim_state = (state[victim_set] & ~bypass_mask) | (lookup_value & bypass_mask);
  assign victim = victim_of(victim_state);

  // a victim beyond the last way is reduced by four
  assign victim_way = {victim[2] & (int'(victim) < WAYS), victim[1:0]};

endmodule

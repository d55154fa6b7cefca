module btb_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       rsp_valid,
  input  logic [3:0]       rsp_hit,
  input  logic [3:0][1:0]  rsp_type,
  input  logic [3:0][3:0]  rsp_offset,
  input  logic [3:0][31:0] rsp_target,
  input  logic [1:0]       slot_valid,
  input  logic [1:0][3:0]  slot_bank,
  input  logic [1:0][14:0] slot_high,
  input  logic [1:0][7:0]  slot_indirect_set,
  input  logic [1:0][5:0]  slot_indirect_hash,
  input  logic [4:0]       slot_ctx,
  output logic             indirect_request,
  output logic [7:0]       indirect_set,
  input  logic             indirect_grant,
  input  logic [255:0]     indirect_read_data,
  output logic [1:0]       pred_valid,
  output logic [1:0]       pred_hit,
  output logic [1:0]       pred_replay,
  output logic [1:0][1:0]  pred_type,
  output logic [1:0][3:0]  pred_offset,
  output logic [1:0][47:0] pred_target,
  output logic [1:0]       hit_event,
  output logic [1:0]       replay_event
);

  logic [3:0]       bank_indirect;
  logic [1:0]       served;
  logic [1:0]       found;
  logic [1:0]       wants_indirect;
  logic [1:0]       reads_indirect;
  logic [1:0][1:0]  response_type;
  logic [1:0][3:0]  response_offset;
  logic [1:0][31:0] response_target;

  logic [1:0]       edge5_valid;
  logic [1:0]       edge5_replay;
  logic [1:0]       edge5_hit;
  logic [1:0][1:0]  edge5_type;
  logic [1:0][3:0]  edge5_offset;
  logic [1:0][31:0] edge5_target;
  logic [1:0][14:0] edge5_high;
  logic [1:0][5:0]  edge5_indirect_hash;
  logic [1:0]       edge5_indirect_read;
  logic [4:0]       edge5_ctx;

  logic             reading;
  logic [9:0]       read_tag;
  logic [3:0]       way_hit;
  logic [3:0]       lowest_hit;
  logic             indirect_hit;
  logic [47:0]      indirect_target;
  logic [1:0]       use_indirect;
  logic [1:0][47:0] bank_target;
  logic [1:0][47:0] target;

  // reorder to slots
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_indirect[bank] = rsp_hit[bank] & (rsp_type[bank] == 2'd3);
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_reorder
    assign served[slot] = |(slot_bank[slot] & rsp_valid);
    assign found[slot] = |(slot_bank[slot] & rsp_hit);
    assign wants_indirect[slot] = |(slot_bank[slot] & bank_indirect);

    logic [3:0]  select;
    logic [1:0]  type_value;
    logic [3:0]  offset_value;
    logic [31:0] target_value;

    assign select = slot_bank[slot];

    always_comb begin
      type_value = '0;
      offset_value = '0;
      target_value = '0;
      for (int bank = 0; bank < 4; bank++) begin
        type_value = type_value | ({2{select[bank]}} & rsp_type[bank]);
        offset_value = offset_value | ({4{select[bank]}} & rsp_offset[bank]);
        target_value = target_value | ({32{select[bank]}} & rsp_target[bank]);
      end
    end

    assign response_type[slot] = type_value;
    assign response_offset[slot] = offset_value;
    assign response_target[slot] = target_value;
  end

  // indirect read for the first slot with an indirect hit
  assign reads_indirect[0] = wants_indirect[0];
  assign reads_indirect[1] = wants_indirect[1] & ~wants_indirect[0];
  assign indirect_request = wants_indirect[0] | wants_indirect[1];
  assign indirect_set = ({8{reads_indirect[0]}} & slot_indirect_set[0]) | ({8{reads_indirect[1]}} & slot_indirect_set[1]);

  // edge 5
  always_ff @(posedge clk) begin
    if (reset) begin
      edge5_valid <= '0;
      edge5_replay <= '0;
      edge5_hit <= '0;
      edge5_type <= '0;
      edge5_offset <= '0;
      edge5_target <= '0;
      edge5_high <= '0;
      edge5_indirect_hash <= '0;
      edge5_indirect_read <= '0;
      edge5_ctx <= '0;
    end else begin
      edge5_valid <= slot_valid;
      edge5_replay <= slot_valid & ~served;
      edge5_hit <= found;
      edge5_type <= response_type;
      edge5_offset <= response_offset;
      edge5_target <= response_target;
      edge5_high <= slot_high;
      edge5_indirect_hash <= slot_indirect_hash;
      edge5_indirect_read <= reads_indirect & {2{indirect_grant}};
      edge5_ctx <= slot_ctx;
    end
  end

  // indirect compare, only in the cycle after a lookup read
  assign reading = edge5_indirect_read[0] | edge5_indirect_read[1];
  assign read_tag = ({10{edge5_indirect_read[0]}} & {edge5_offset[0], edge5_indirect_hash[0]})
                  | ({10{edge5_indirect_read[1]}} & {edge5_offset[1], edge5_indirect_hash[1]});

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic       valid;
    logic [4:0] ctx;
    logic [9:0] tag;

    assign {valid, ctx, tag} = indirect_read_data[64*way+48 +: 16];
    assign way_hit[way] = reading & valid & (ctx == edge5_ctx) & (tag == read_tag);
  end

  assign lowest_hit[0] = way_hit[0];
  assign lowest_hit[1] = way_hit[1] & ~way_hit[0];
  assign lowest_hit[2] = way_hit[2] & ~|way_hit[1:0];
  assign lowest_hit[3] = way_hit[3] & ~|way_hit[2:0];
  assign indirect_hit = |way_hit;

  always_comb begin
    indirect_target = '0;
    for (int way = 0; way < 4; way++) begin
      indirect_target = indirect_target | ({48{lowest_hit[way]}} & indirect_read_data[64*way +: 48]);
    end
  end

  // target assembly
  for (genvar slot = 0; slot < 2; slot++) begin : g_target
    assign use_indirect[slot] = indirect_hit & edge5_indirect_read[slot];
    assign bank_target[slot] = {{15{edge5_hit[slot]}} & edge5_high[slot], edge5_target[slot], 1'b0};
    assign target[slot] = ({48{use_indirect[slot]}} & indirect_target) | ({48{~use_indirect[slot]}} & bank_target[slot]);
  end

  // edge 6
  always_ff @(posedge clk) begin
    if (reset) begin
      pred_valid <= '0;
      pred_hit <= '0;
      pred_replay <= '0;
      pred_type <= '0;
      pred_offset <= '0;
      pred_target <= '0;
    end else begin
      pred_valid <= edge5_valid;
      pred_hit <= edge5_hit;
      pred_replay <= edge5_replay;
      pred_type <= edge5_type;
      pred_offset <= edge5_offset;
      pred_target <= target;
    end
  end

  assign hit_event = edge5_hit;
  assign replay_event = edge5_replay;

endmodule

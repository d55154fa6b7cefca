module btb_lookup_in (
  input  logic             clk,
  input  logic             reset,
  input  logic             lookup_valid_0,
  input  logic [47:0]      lookup_addr_0,
  input  logic             lookup_valid_1,
  input  logic [47:0]      lookup_addr_1,
  input  logic             enable,
  input  logic [4:0]       current_tag,
  input  logic             current_dead,
  output logic [3:0]       req_valid,
  output logic [3:0][7:0]  req_set,
  output logic [3:0][19:0] req_tag,
  output logic [3:0][3:0]  req_offset,
  output logic [4:0]       req_ctx,
  output logic             req_dead,
  output logic [1:0]       slot_valid,
  output logic [1:0][3:0]  slot_bank,
  output logic [1:0][14:0] slot_high,
  output logic [1:0][7:0]  slot_indirect_set,
  output logic [1:0][5:0]  slot_indirect_hash,
  output logic [4:0]       slot_ctx,
  output logic [1:0]       captured_valid
);

  logic [1:0]       fetch_valid;
  logic [1:0][47:0] fetch_addr;

  logic [1:0]       edge1_valid;
  logic [1:0][14:0] edge1_high;
  logic [1:0][19:0] edge1_tag;
  logic [1:0][7:0]  edge1_set;
  logic [1:0][1:0]  edge1_bank;
  logic [1:0][3:0]  edge1_offset;
  logic [1:0][7:0]  edge1_indirect_set;
  logic [1:0][5:0]  edge1_indirect_hash;
  logic [4:0]       edge1_ctx;
  logic             edge1_dead;

  logic [3:0]       slot0_to_bank;
  logic [3:0]       slot1_to_bank;

  logic [1:0]       edge2_valid;
  logic [1:0][3:0]  edge2_bank;
  logic [1:0][14:0] edge2_high;
  logic [1:0][7:0]  edge2_indirect_set;
  logic [1:0][5:0]  edge2_indirect_hash;
  logic [4:0]       edge2_ctx;

  logic [1:0]       edge3_valid;
  logic [1:0][3:0]  edge3_bank;
  logic [1:0][14:0] edge3_high;
  logic [1:0][7:0]  edge3_indirect_set;
  logic [1:0][5:0]  edge3_indirect_hash;
  logic [4:0]       edge3_ctx;

  logic [1:0]       edge4_valid;
  logic [1:0][3:0]  edge4_bank;
  logic [1:0][14:0] edge4_high;
  logic [1:0][7:0]  edge4_indirect_set;
  logic [1:0][5:0]  edge4_indirect_hash;
  logic [4:0]       edge4_ctx;

  assign fetch_valid = {lookup_valid_1, lookup_valid_0};
  assign fetch_addr = {lookup_addr_1, lookup_addr_0};

  // edge 1 capture
  always_ff @(posedge clk) begin
    if (reset) begin
      edge1_valid <= '0;
      edge1_ctx <= '0;
      edge1_dead <= 1'b0;
    end else begin
      edge1_valid <= fetch_valid;
      edge1_ctx <= current_tag;
      edge1_dead <= current_dead | ~enable;
    end
  end

  // address fields are folded on the way in so that edge 2 is steering only
  for (genvar slot = 0; slot < 2; slot++) begin : g_capture
    logic [14:0] high;
    logic [19:0] tag;
    logic [7:0]  set;
    logic [1:0]  bank;
    logic [3:0]  offset;
    logic [7:0]  indirect_set;
    logic [5:0]  indirect_hash;

    // the enable comes straight from the port, too late for a clock gate that is clocked
    // ahead of the registers, so the capture is a load enable
    always_ff @(posedge clk) begin
      if (reset) begin
        high <= '0;
        tag <= '0;
        set <= '0;
        bank <= '0;
        offset <= '0;
        indirect_set <= '0;
        indirect_hash <= '0;
      end else if (fetch_valid[slot]) begin
        high <= fetch_addr[slot][47:33];
        tag <= fetch_addr[slot][34:15] ^ {7'b0, fetch_addr[slot][47:35]};
        set <= fetch_addr[slot][14:7];
        bank <= fetch_addr[slot][6:5];
        offset <= fetch_addr[slot][4:1];
        indirect_set <= fetch_addr[slot][12:5] ^ fetch_addr[slot][20:13];
        indirect_hash <= fetch_addr[slot][26:21] ^ fetch_addr[slot][32:27];
      end
    end

    assign edge1_high[slot] = high;
    assign edge1_tag[slot] = tag;
    assign edge1_set[slot] = set;
    assign edge1_bank[slot] = bank;
    assign edge1_offset[slot] = offset;
    assign edge1_indirect_set[slot] = indirect_set;
    assign edge1_indirect_hash[slot] = indirect_hash;
  end

  // steering, slot 1 replays on a same-bank pair
  for (genvar bank = 0; bank < 4; bank++) begin : g_steer
    assign slot0_to_bank[bank] = edge1_valid[0] & (edge1_bank[0] == bank);
    assign slot1_to_bank[bank] = edge1_valid[1] & (edge1_bank[1] == bank) & ~slot0_to_bank[bank];

    assign req_valid[bank] = slot0_to_bank[bank] | slot1_to_bank[bank];
    assign req_set[bank] = ({8{slot0_to_bank[bank]}} & edge1_set[0]) | ({8{slot1_to_bank[bank]}} & edge1_set[1]);
    assign req_tag[bank] = ({20{slot0_to_bank[bank]}} & edge1_tag[0]) | ({20{slot1_to_bank[bank]}} & edge1_tag[1]);
    assign req_offset[bank] = ({4{slot0_to_bank[bank]}} & edge1_offset[0]) | ({4{slot1_to_bank[bank]}} & edge1_offset[1]);
  end

  assign req_ctx = edge1_ctx;
  assign req_dead = edge1_dead;

  // slot pipeline beside the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      edge2_valid <= '0;
      edge2_bank <= '0;
      edge2_high <= '0;
      edge2_indirect_set <= '0;
      edge2_indirect_hash <= '0;
      edge2_ctx <= '0;
      edge3_valid <= '0;
      edge3_bank <= '0;
      edge3_high <= '0;
      edge3_indirect_set <= '0;
      edge3_indirect_hash <= '0;
      edge3_ctx <= '0;
      edge4_valid <= '0;
      edge4_bank <= '0;
      edge4_high <= '0;
      edge4_indirect_set <= '0;
      edge4_indirect_hash <= '0;
      edge4_ctx <= '0;
    end else begin
      edge2_valid <= edge1_valid;
      edge2_bank <= {slot1_to_bank, slot0_to_bank};
      edge2_high <= edge1_high;
      edge2_indirect_set <= edge1_indirect_set;
      edge2_indirect_hash <= edge1_indirect_hash;
      edge2_ctx <= edge1_ctx;
      edge3_valid <= edge2_valid;
      edge3_bank <= edge2_bank;
      edge3_high <= edge2_high;
      edge3_indirect_set <= edge2_indirect_set;
      edge3_indirect_hash <= edge2_indirect_hash;
      edge3_ctx <= edge2_ctx;
      edge4_valid <= edge3_valid;
      edge4_bank <= edge3_bank;
      edge4_high <= edge3_high;
      edge4_indirect_set <= edge3_indirect_set;
      edge4_indirect_hash <= edge3_indirect_hash;
      edge4_ctx <= edge3_ctx;
    end
  end

  assign slot_valid = edge4_valid;
  assign slot_bank = edge4_bank;
  assign slot_high = edge4_high;
  assign slot_indirect_set = edge4_indirect_set;
  assign slot_indirect_hash = edge4_indirect_hash;
  assign slot_ctx = edge4_ctx;

  // lookups are counted from the capture registers, a cycle after edge 1
  assign captured_valid = edge1_valid;

endmodule

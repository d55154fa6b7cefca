module btb_update_in (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_pending,
  input  logic             upd_valid,
  input  logic [47:0]      upd_pc,
  input  logic [47:0]      upd_target,
  input  logic [1:0]       upd_type,
  output logic             upd_ready,
  input  logic             enable,
  input  logic [4:0]       current_tag,
  input  logic             current_dead,
  output logic [3:0]       bank_valid,
  output logic [7:0]       bank_set,
  output logic [19:0]      bank_tag,
  output logic [3:0]       bank_offset,
  output logic [4:0]       bank_ctx,
  output logic [1:0]       bank_type,
  output logic [31:0]      bank_target,
  input  logic [3:0][3:0]  bank_credit,
  output logic             indirect_valid,
  output logic [7:0]       indirect_set,
  output logic [9:0]       indirect_tag,
  output logic [4:0]       indirect_ctx,
  output logic [47:0]      indirect_target,
  input  logic [3:0]       indirect_credit,
  output logic             accept_event,
  output logic             drop_event
);

  logic        accept;
  logic        update_valid;
  logic [47:1] update_pc;
  logic [47:0] update_target;
  logic [1:0]  update_type;
  logic        forward;
  logic        drop;

  logic [4:0][3:0] credit;
  logic [4:0][3:0] credit_returned;
  logic [4:0]      credit_taken;
  logic [4:0]      credit_enough;

  // acceptance
  assign accept = upd_valid & upd_ready;

  // the enable comes straight from the port, too late for a clock gate that is clocked
  // ahead of the registers, so the capture is a load enable
  always_ff @(posedge clk) begin
    if (reset) begin
      update_pc <= '0;
      update_target <= '0;
      update_type <= '0;
    end else if (accept) begin
      update_pc <= upd_pc[47:1];
      update_target <= upd_target;
      update_type <= upd_type;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= accept;
    end
  end

  // check cycle
  assign drop = update_valid & (~enable | current_dead);
  assign forward = update_valid & enable & ~current_dead;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_valid[bank] = forward & (update_pc[6:5] == bank);
  end

  assign bank_set = update_pc[14:7];
  assign bank_tag = update_pc[34:15] ^ {7'b0, update_pc[47:35]};
  assign bank_offset = update_pc[4:1];
  assign bank_ctx = current_tag;
  assign bank_type = update_type;
  assign bank_target = update_target[32:1];

  assign indirect_valid = forward & (update_type == 2'd3);
  assign indirect_set = update_pc[12:5] ^ update_pc[20:13];
  assign indirect_tag = {update_pc[4:1], update_pc[26:21] ^ update_pc[32:27]};
  assign indirect_ctx = current_tag;
  assign indirect_target = update_target;

  // credits for the four banks and the indirect table
  assign credit_returned = {indirect_credit, bank_credit};
  assign credit_taken = {indirect_valid, bank_valid};

  for (genvar unit = 0; unit < 5; unit++) begin : g_credit
    always_ff @(posedge clk) begin
      if (reset) begin
        credit[unit] <= 4'd8;
      end else begin
        credit[unit] <= credit[unit] + credit_returned[unit] - {3'b0, credit_taken[unit]};
      end
    end

    assign credit_enough[unit] = (credit[unit] >= 4'd3);
  end

  // three updates can be in flight behind the counters; the synchronized reset clears
  // upd_ready one cycle before the internal reset acts, so no update is taken during it
  always_ff @(posedge clk) begin
    if (reset) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= &credit_enough & ~reset_pending;
    end
  end

  // counted from the capture register, so the counter is off the input path
  assign accept_event = update_valid;
  assign drop_event = drop;

endmodule

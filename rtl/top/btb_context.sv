module btb_context (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        ctx_valid,
  input  logic [15:0] ctx_vmid,
  input  logic [15:0] ctx_asid,
  input  logic [31:0] release_mask,
  input  logic        dead_write,
  input  logic [31:0] dead_write_data,
  output logic [4:0]  current_tag,
  output logic        current_dead,
  output logic [31:0] dead_mask,
  output logic        switch_event,
  output logic        miss_event
);

  logic        switch_valid;
  logic [31:0] switch_pair;

  logic [31:0]       entry_valid;
  logic [31:0][31:0] entry_pair;
  logic [31:0]       hit_vector;
  logic              hit;
  logic [4:0]        hit_tag;
  logic              miss;
  logic [4:0]        pointer;
  logic [31:0]       victim;
  logic [31:0]       dead_next;

  // switch capture
  // the enable comes straight from the port, too late for a clock gate that is clocked
  // ahead of the registers, so the capture is a load enable
  always_ff @(posedge clk) begin
    if (reset) begin
      switch_pair <= '0;
    end else if (ctx_valid) begin
      switch_pair <= {ctx_vmid, ctx_asid};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      switch_valid <= 1'b0;
    end else begin
      switch_valid <= ctx_valid;
    end
  end

  // table compare
  for (genvar index = 0; index < 32; index++) begin : g_compare
    assign hit_vector[index] = entry_valid[index] & (entry_pair[index] == switch_pair);
  end

  always_comb begin
    hit_tag = '0;
    for (int index = 0; index < 32; index++) begin
      hit_tag = hit_tag | ({5{hit_vector[index]}} & 5'(index));
    end
  end

  assign hit = |hit_vector;
  assign miss = switch_valid & ~hit;

  // entries are never invalidated after reset, so the invalid ones always
  // start at the pointer and the pointer names the victim in every case
  for (genvar index = 0; index < 32; index++) begin : g_entry
    logic        write_enable;
    logic        entry_clk;
    logic        valid;
    logic [31:0] pair;

    assign victim[index] = (pointer == index);
    assign write_enable = (miss & victim[index]) | reset;

    btb_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        valid <= 1'b0;
        pair <= '0;
      end else begin
        valid <= 1'b1;
        pair <= switch_pair;
      end
    end

    assign entry_valid[index] = valid;
    assign entry_pair[index] = pair;
  end

  // current tag and replacement pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      current_tag <= '0;
      pointer <= '0;
    end else if (miss) begin
      current_tag <= pointer;
      pointer <= pointer + 5'd1;
    end else if (switch_valid) begin
      current_tag <= hit_tag;
    end
  end

  // dead mask
  assign dead_next = (dead_mask & ~release_mask) | ({32{miss}} & victim) | ({32{dead_write}} & dead_write_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      dead_mask <= '1;
    end else begin
      dead_mask <= dead_next;
    end
  end

  assign current_dead = dead_mask[current_tag];
  assign switch_event = switch_valid;
  assign miss_event = miss;

endmodule

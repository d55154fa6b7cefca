module btb_regs (
  input  logic             clk,
  input  logic             reset,
  input  logic             port_reset,
  input  logic             test_mode,
  input  logic             request,
  input  logic             request_write,
  input  logic [7:0]       request_address,
  input  logic [31:0]      request_data,
  output logic             core_ack,
  output logic [31:0]      core_read_data,
  output logic             enable,
  output logic             dead_write,
  output logic [31:0]      dead_write_data,
  input  logic             pass_active,
  input  logic             clear_pass,
  input  logic [4:0]       current_tag,
  input  logic             current_dead,
  input  logic [31:0]      dead_mask,
  input  logic [31:0]      pass_mask,
  input  logic [4:0][31:0] sweep_length,
  input  logic [1:0]       lookup_event,
  input  logic [1:0]       hit_event,
  input  logic [1:0]       replay_event,
  input  logic             accept_event,
  input  logic             drop_event,
  input  logic             switch_event,
  input  logic             miss_event,
  input  logic             pass_event
);

  logic        request_sync;
  logic        port_idle_seen;
  logic        perform;
  logic        register_write;
  logic        read_enable;
  logic        read_clk;
  logic [31:0] read_value;
  logic [31:0] status;

  logic             select_ctrl;
  logic             select_status;
  logic             select_dead;
  logic             select_pass_mask;
  logic [4:0]       select_length;
  logic [7:0]       select_counter;
  logic [7:0][1:0]  counter_events;
  logic [7:0][31:0] counter_value;

  btb_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // the port's request register and held fields are reset only at a cfg_clk edge, so until
  // then the core would see their power-up contents: no access is performed until the request
  // has been seen low since the port's reset (cfg_rst_n synchronized into clk). The core reset
  // leaves this alone, so a request held through a core reset is performed after it.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      port_idle_seen <= 1'b0;
    end else if (!request_sync) begin
      port_idle_seen <= 1'b1;
    end
  end

  // one access per request, never in reset
  assign perform = request_sync & ~core_ack & ~reset & port_idle_seen;
  assign register_write = perform & request_write;

  // reset clears the acknowledge only once the request is low
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      core_ack <= 1'b0;
    end else if (perform) begin
      core_ack <= 1'b1;
    end
  end

  // address decode
  assign select_ctrl = (request_address == 8'h00);
  assign select_status = (request_address == 8'h01);
  assign select_dead = (request_address == 8'h02);
  assign select_pass_mask = (request_address == 8'h03);

  for (genvar unit = 0; unit < 5; unit++) begin : g_select_length
    assign select_length[unit] = (request_address == 8'h04 + unit);
  end

  for (genvar index = 0; index < 8; index++) begin : g_select_counter
    assign select_counter[index] = (request_address == 8'h10 + index);
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
    end else if (register_write & select_ctrl) begin
      enable <= request_data[0];
    end
  end

  assign dead_write = register_write & select_dead;
  assign dead_write_data = request_data;

  // event counters
  assign counter_events[0] = lookup_event;
  assign counter_events[1] = hit_event;
  assign counter_events[2] = replay_event;
  assign counter_events[3] = {1'b0, accept_event};
  assign counter_events[4] = {1'b0, drop_event};
  assign counter_events[5] = {1'b0, switch_event};
  assign counter_events[6] = {1'b0, miss_event};
  assign counter_events[7] = {1'b0, pass_event};

  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic        counter_write;
    logic [31:0] count;

    assign counter_write = register_write & select_counter[index];

    btb_event_counter u_counter (
      .clk        (clk),
      .reset      (reset),
      .test_mode  (test_mode),
      .events     (counter_events[index]),
      .write      (counter_write),
      .write_data (request_data),
      .count      (count)
    );

    assign counter_value[index] = count;
  end

  // read
  assign status = {15'b0, current_dead, 3'b0, current_tag, 6'b0, pass_active & clear_pass, pass_active};

  always_comb begin
    read_value = ({32{select_ctrl}} & {31'b0, enable})
               | ({32{select_status}} & status)
               | ({32{select_dead}} & dead_mask)
               | ({32{select_pass_mask}} & pass_mask);
    for (int unit = 0; unit < 5; unit++) begin
      read_value = read_value | ({32{select_length[unit]}} & sweep_length[unit]);
    end
    for (int index = 0; index < 8; index++) begin
      read_value = read_value | ({32{select_counter[index]}} & counter_value[index]);
    end
  end

  // read data held until the request falls, through a core reset
  assign read_enable = perform | (reset & ~request_sync);

  btb_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    core_read_data <= {32{perform & ~request_write}} & read_value;
  end

endmodule

module btb_indirect_walker (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         sweep_start,
  input  logic         clear_pass,
  input  logic [31:0]  pass_mask,
  input  logic         grant,
  input  logic [255:0] read_data,
  input  logic         engine_finish,
  input  logic [7:0]   engine_set,
  output logic         request,
  output logic         write,
  output logic         forced,
  output logic         busy,
  output logic [7:0]   set,
  output logic [255:0] write_data,
  output logic         done
);

  logic         start_seen;
  logic         reading;
  logic         processing;
  logic         writing;
  logic         step_done;
  logic         last_set;
  logic [4:0]   denied;
  logic         data_enable;
  logic         data_clk;
  logic [255:0] swept_data;
  logic [255:0] data;

  assign request = reading | writing;
  assign write = writing;
  assign forced = request & (denied == 5'd16);

  // an update written to the set between the read and the write completes the step
  assign step_done = (writing & grant) | (~clear_pass & (processing | writing) & engine_finish & (engine_set == set));
  assign last_set = (set == 8'd255);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
      busy <= 1'b0;
      reading <= 1'b0;
      processing <= 1'b0;
      writing <= 1'b0;
      set <= '0;
      done <= 1'b0;
    end else begin
      start_seen <= sweep_start;
      done <= step_done & last_set;
      if (start_seen) begin
        busy <= 1'b1;
        reading <= ~clear_pass;
        writing <= clear_pass;
        set <= '0;
      end else if (step_done) begin
        busy <= ~last_set;
        reading <= ~last_set & ~clear_pass;
        processing <= 1'b0;
        writing <= ~last_set & clear_pass;
        set <= set + 8'd1;
      end else if (reading & grant) begin
        reading <= 1'b0;
        processing <= 1'b1;
      end else if (processing) begin
        processing <= 1'b0;
        writing <= 1'b1;
      end
    end
  end

  // denied count for the forced slot
  always_ff @(posedge clk) begin
    if (reset) begin
      denied <= '0;
    end else if (start_seen | grant) begin
      denied <= '0;
    end else if (busy) begin
      denied <= denied + 5'd1;
    end
  end

  // swept words, loaded in the cycle after the read
  for (genvar way = 0; way < 4; way++) begin : g_sweep
    logic [63:0] stored;

    assign stored = read_data[64*way +: 64];
    assign swept_data[64*way +: 64] = {stored[63] & ~pass_mask[stored[62:58]], stored[62:0]};
  end

  assign data_enable = processing | reset;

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
      data <= swept_data;
    end
  end

  // a clearing pass follows every reset and never reads, so data is still zero
  assign write_data = data;

endmodule

module btb_indirect (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         update_valid,
  input  logic [7:0]   update_set,
  input  logic [9:0]   update_tag,
  input  logic [4:0]   update_ctx,
  input  logic [47:0]  update_target,
  input  logic [31:0]  dead_mask,
  input  logic [31:0]  pass_mask,
  input  logic         clear_pass,
  input  logic         sweep_start,
  input  logic         lookup_request,
  input  logic [7:0]   lookup_set,
  output logic         lookup_grant,
  output logic [255:0] read_data,
  output logic [3:0]   credit,
  output logic         sweep_done
);

  logic         take;
  logic [7:0]   entry_set;
  logic [9:0]   entry_tag;
  logic [4:0]   entry_ctx;
  logic [47:0]  entry_target;

  logic         engine_request;
  logic         engine_write;
  logic [7:0]   engine_set;
  logic [255:0] engine_data;
  logic         engine_finish;
  logic         engine_grant;

  logic         walker_request;
  logic         walker_write;
  logic         walker_forced;
  logic         walker_busy;
  logic [7:0]   walker_set;
  logic [255:0] walker_data;
  logic         walker_grant;

  logic         background_engine;
  logic         background_walker;
  logic [7:0]   background_set;
  logic         background_write;
  logic [255:0] background_data;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_set;

  btb_indirect_buffer u_buffer (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .update_valid  (update_valid),
    .update_set    (update_set),
    .update_tag    (update_tag),
    .update_ctx    (update_ctx),
    .update_target (update_target),
    .dead_mask     (dead_mask),
    .finish        (engine_finish),
    .take          (take),
    .entry_set     (entry_set),
    .entry_tag     (entry_tag),
    .entry_ctx     (entry_ctx),
    .entry_target  (entry_target),
    .credit        (credit)
  );

  btb_indirect_engine u_engine (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .take         (take),
    .entry_set    (entry_set),
    .entry_tag    (entry_tag),
    .entry_ctx    (entry_ctx),
    .entry_target (entry_target),
    .dead_mask    (dead_mask),
    .walker_busy  (walker_busy),
    .pass_mask    (pass_mask),
    .grant        (engine_grant),
    .read_data    (read_data),
    .request      (engine_request),
    .write        (engine_write),
    .set          (engine_set),
    .write_data   (engine_data),
    .finish       (engine_finish)
  );

  btb_indirect_walker u_walker (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .sweep_start   (sweep_start),
    .clear_pass    (clear_pass),
    .pass_mask     (pass_mask),
    .grant         (walker_grant),
    .read_data     (read_data),
    .engine_finish (engine_finish),
    .engine_set    (engine_set),
    .request       (walker_request),
    .write         (walker_write),
    .forced        (walker_forced),
    .busy          (walker_busy),
    .set           (walker_set),
    .write_data    (walker_data),
    .done          (sweep_done)
  );

  // engine and walker access from registers, ahead of the late lookup
  assign background_engine = engine_request & ~walker_forced;
  assign background_walker = walker_request & ~background_engine;
  assign background_set = ({8{background_engine}} & engine_set) | ({8{background_walker}} & walker_set);
  assign background_write = (background_engine & engine_write) | (background_walker & walker_write);
  assign background_data = ({256{background_engine}} & engine_data) | ({256{background_walker}} & walker_data);

  // slot grant: forced walker, lookup, update engine, walker
  assign lookup_grant = lookup_request & ~walker_forced;
  assign engine_grant = background_engine & ~lookup_request;
  assign walker_grant = background_walker & ~lookup_grant;

  assign macro_enable = lookup_request | engine_request | walker_request;
  assign macro_write = background_write & ~lookup_grant;
  assign macro_set = ({8{lookup_grant}} & lookup_set) | ({8{~lookup_grant}} & background_set);

  btb_sram u_ind0 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (background_data[127:0]),
    .rdata (read_data[127:0])
  );

  btb_sram u_ind1 (
    .clk   (clk),
    .ce    (macro_enable),
    .we    (macro_write),
    .addr  (macro_set),
    .wdata (background_data[255:128]),
    .rdata (read_data[255:128])
  );

endmodule

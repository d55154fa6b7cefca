module btb_bank
  import btb_pkg::*;
#(
  parameter int WAYS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out,

  input  logic                    req_valid,
  input  logic [SET_WIDTH-1:0]    req_set,
  input  logic [TAG_WIDTH-1:0]    req_tag,
  input  logic [OFFSET_WIDTH-1:0] req_offset,
  input  logic [CTX_WIDTH-1:0]    req_ctx,
  input  logic                    req_dead,
  output logic                    rsp_valid,
  output logic                    rsp_hit,
  output logic [TYPE_WIDTH-1:0]   rsp_type,
  output logic [OFFSET_WIDTH-1:0] rsp_offset,
  output logic [TARGET_WIDTH-1:0] rsp_target,

  input  logic                    upd_valid,
  input  logic [SET_WIDTH-1:0]    upd_set,
  input  logic [TAG_WIDTH-1:0]    upd_tag,
  input  logic [OFFSET_WIDTH-1:0] upd_offset,
  input  logic [CTX_WIDTH-1:0]    upd_ctx,
  input  logic [TYPE_WIDTH-1:0]   upd_type,
  input  logic [TARGET_WIDTH-1:0] upd_target,
  output logic [3:0]              upd_credit,

  input  logic                    sweep_start,
  input  logic                    sweep_clear,
  input  logic [CONTEXTS-1:0]     sweep_mask,
  input  logic [CONTEXTS-1:0]     sweep_dead,
  output logic                    sweep_done
);

  localparam int HALVES = (WAYS + WAYS_PER_MACRO - 1) / WAYS_PER_MACRO;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset at the pin
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // input registers
  logic                    req_valid_q;
  logic [SET_WIDTH-1:0]    req_set_q;
  logic [TAG_WIDTH-1:0]    req_tag_q;
  logic [OFFSET_WIDTH-1:0] req_offset_q;
  logic [CTX_WIDTH-1:0]    req_ctx_q;
  logic                    req_dead_q;

  logic                    upd_valid_q;
  logic [SET_WIDTH-1:0]    upd_set_q;
  logic [TAG_WIDTH-1:0]    upd_tag_q;
  logic [OFFSET_WIDTH-1:0] upd_offset_q;
  logic [CTX_WIDTH-1:0]    upd_ctx_q;
  logic [TYPE_WIDTH-1:0]   upd_type_q;
  logic [TARGET_WIDTH-1:0] upd_target_q;

  logic                    sweep_start_q;
  logic                    sweep_clear_q;
  logic [CONTEXTS-1:0]     sweep_mask_q;
  logic [CONTEXTS-1:0]     sweep_dead_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid_q <= 1'b0;
      req_set_q <= '0;
      req_tag_q <= '0;
      req_offset_q <= '0;
      req_ctx_q <= '0;
      req_dead_q <= 1'b0;
      upd_valid_q <= 1'b0;
      upd_set_q <= '0;
      upd_tag_q <= '0;
      upd_offset_q <= '0;
      upd_ctx_q <= '0;
      upd_type_q <= '0;
      upd_target_q <= '0;
      sweep_start_q <= 1'b0;
      sweep_clear_q <= 1'b0;
      sweep_mask_q <= '0;
      sweep_dead_q <= '0;
    end else begin
      req_valid_q <= req_valid;
      req_set_q <= req_set;
      req_tag_q <= req_tag;
      req_offset_q <= req_offset;
      req_ctx_q <= req_ctx;
      req_dead_q <= req_dead;
      upd_valid_q <= upd_valid;
      upd_set_q <= upd_set;
      upd_tag_q <= upd_tag;
      upd_offset_q <= upd_offset;
      upd_ctx_q <= upd_ctx;
      upd_type_q <= upd_type;
      upd_target_q <= upd_target;
      sweep_start_q <= sweep_start;
      sweep_clear_q <= sweep_clear;
      sweep_mask_q <= sweep_mask;
      sweep_dead_q <= sweep_dead;
    end
  end

  // macro ports
  logic                                 macro_write;
  logic                                 tag_enable;
  logic                                 data_enable;
  logic [SET_WIDTH-1:0]                 macro_address;
  logic [HALVES-1:0][MACRO_WIDTH-1:0]   tag_wdata;
  logic [HALVES-1:0][MACRO_WIDTH-1:0]   data_wdata;
  logic [HALVES-1:0][MACRO_WIDTH-1:0]   tag_rdata;
  logic [HALVES-1:0][MACRO_WIDTH-1:0]   data_rdata;

  // engine requests and grants
  logic                                 update_read_request;
  logic                                 update_write_request;
  logic                                 update_grant;
  logic                                 update_done;
  logic [SET_WIDTH-1:0]                 update_set;
  logic [HALVES-1:0][MACRO_WIDTH-1:0]   update_tag_wdata;
  logic [HALVES-1:0][MACRO_WIDTH-1:0]   update_data_wdata;

  logic                                 walker_read_request;
  logic                                 walker_write_request;
  logic                                 walker_grant;
  logic                                 walker_busy;
  logic                                 walker_clear;
  logic [CONTEXTS-1:0]                  walker_mask;
  logic [SET_WIDTH-1:0]                 walker_set;
  logic [HALVES-1:0][MACRO_WIDTH-1:0]   walker_tag_wdata;

  // buffer to engine
  logic                                 engine_idle;
  logic                                 take;
  logic [SET_WIDTH-1:0]                 take_set;
  logic [CTX_WIDTH-1:0]                 entry_ctx;
  logic [TAG_WIDTH-1:0]                 entry_tag;
  logic [OFFSET_WIDTH-1:0]              entry_offset;
  logic [TYPE_WIDTH-1:0]                entry_type;
  logic [TARGET_WIDTH-1:0]              entry_target;

  // pseudo-lru touches and victim
  logic [SET_WIDTH-1:0]                 lookup_touch_set;
  logic [2:0]                           lookup_touch_way;
  logic                                 update_touch;
  logic [2:0]                           update_touch_way;
  logic [2:0]                           victim_way;

  btb_bank_grant #(
    .HALVES (HALVES)
  ) u_grant (
    .lookup_request       (req_valid_q),
    .lookup_set           (req_set_q),
    .update_read_request  (update_read_request),
    .update_write_request (update_write_request),
    .update_set           (update_set),
    .update_tag_wdata     (update_tag_wdata),
    .update_data_wdata    (update_data_wdata),
    .walker_read_request  (walker_read_request),
    .walker_write_request (walker_write_request),
    .walker_clear         (walker_clear),
    .walker_set           (walker_set),
    .walker_tag_wdata     (walker_tag_wdata),
    .update_grant         (update_grant),
    .walker_grant         (walker_grant),
    .tag_enable           (tag_enable),
    .data_enable          (data_enable),
    .write                (macro_write),
    .address              (macro_address),
    .tag_wdata            (tag_wdata),
    .data_wdata           (data_wdata)
  );

  // tag and target macros
  btb_sram u_tag0 (
    .clk   (clk),
    .ce    (tag_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (tag_wdata[0]),
    .rdata (tag_rdata[0])
  );

  btb_sram u_data0 (
    .clk   (clk),
    .ce    (data_enable),
    .we    (macro_write),
    .addr  (macro_address),
    .wdata (data_wdata[0]),
    .rdata (data_rdata[0])
  );

  if (HALVES > 1) begin : g_upper
    btb_sram u_tag1 (
      .clk   (clk),
      .ce    (tag_enable),
      .we    (macro_write),
      .addr  (macro_address),
      .wdata (tag_wdata[1]),
      .rdata (tag_rdata[1])
    );

    btb_sram u_data1 (
      .clk   (clk),
      .ce    (data_enable),
      .we    (macro_write),
      .addr  (macro_address),
      .wdata (data_wdata[1]),
      .rdata (data_rdata[1])
    );
  end

  btb_bank_compare #(
    .WAYS   (WAYS),
    .HALVES (HALVES)
  ) u_compare (
    .clk            (clk),
    .reset          (reset),
    .request_valid  (req_valid_q),
    .request_dead   (req_dead_q),
    .request_set    (req_set_q),
    .request_tag    (req_tag_q),
    .request_offset (req_offset_q),
    .request_ctx    (req_ctx_q),
    .tag_rdata      (tag_rdata),
    .data_rdata     (data_rdata),
    .rsp_valid      (rsp_valid),
    .rsp_hit        (rsp_hit),
    .rsp_type       (rsp_type),
    .rsp_offset     (rsp_offset),
    .rsp_target     (rsp_target),
    .touch_set      (lookup_touch_set),
    .touch_way      (lookup_touch_way)
  );

  btb_bank_buffer u_buffer (
    .clk            (clk),
    .reset          (reset),
    .arrival_valid  (upd_valid_q),
    .arrival_set    (upd_set_q),
    .arrival_tag    (upd_tag_q),
    .arrival_offset (upd_offset_q),
    .arrival_ctx    (upd_ctx_q),
    .arrival_type   (upd_type_q),
    .arrival_target (upd_target_q),
    .dead           (sweep_dead_q),
    .engine_idle    (engine_idle),
    .engine_done    (update_done),
    .take           (take),
    .take_set       (take_set),
    .entry_ctx      (entry_ctx),
    .entry_tag      (entry_tag),
    .entry_offset   (entry_offset),
    .entry_type     (entry_type),
    .entry_target   (entry_target),
    .credit         (upd_credit)
  );

  btb_bank_update #(
    .WAYS   (WAYS),
    .HALVES (HALVES)
  ) u_update (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .take          (take),
    .take_set      (take_set),
    .entry_ctx     (entry_ctx),
    .entry_tag     (entry_tag),
    .entry_offset  (entry_offset),
    .entry_type    (entry_type),
    .entry_target  (entry_target),
    .grant         (update_grant),
    .tag_rdata     (tag_rdata),
    .data_rdata    (data_rdata),
    .victim_way    (victim_way),
    .walker_busy   (walker_busy),
    .walker_mask   (walker_mask),
    .dead          (sweep_dead_q),
    .idle          (engine_idle),
    .read_request  (update_read_request),
    .write_request (update_write_request),
    .done          (update_done),
    .set           (update_set),
    .touch         (update_touch),
    .touch_way     (update_touch_way),
    .tag_wdata     (update_tag_wdata),
    .data_wdata    (update_data_wdata)
  );

  btb_bank_walker #(
    .WAYS   (WAYS),
    .HALVES (HALVES)
  ) u_walker (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .start         (sweep_start_q),
    .start_clear   (sweep_clear_q),
    .start_mask    (sweep_mask_q),
    .grant         (walker_grant),
    .tag_rdata     (tag_rdata),
    .update_done   (update_done),
    .update_set    (update_set),
    .busy          (walker_busy),
    .clear         (walker_clear),
    .mask          (walker_mask),
    .read_request  (walker_read_request),
    .write_request (walker_write_request),
    .set           (walker_set),
    .tag_wdata     (walker_tag_wdata),
    .done          (sweep_done)
  );

  btb_bank_plru #(
    .WAYS (WAYS)
  ) u_plru (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .lookup_touch (rsp_hit),
    .lookup_set   (lookup_touch_set),
    .lookup_way   (lookup_touch_way),
    .update_touch (update_touch),
    .update_set   (update_set),
    .update_way   (update_touch_way),
    .victim_set   (update_set),
    .victim_way   (victim_way)
  );

endmodule

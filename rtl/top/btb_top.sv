module btb_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        lookup_valid_0,
  input  logic [47:0] lookup_addr_0,
  input  logic        lookup_valid_1,
  input  logic [47:0] lookup_addr_1,
  output logic        pred_valid_0,
  output logic        pred_hit_0,
  output logic        pred_replay_0,
  output logic [1:0]  pred_type_0,
  output logic [3:0]  pred_offset_0,
  output logic [47:0] pred_target_0,
  output logic        pred_valid_1,
  output logic        pred_hit_1,
  output logic        pred_replay_1,
  output logic [1:0]  pred_type_1,
  output logic [3:0]  pred_offset_1,
  output logic [47:0] pred_target_1,
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [47:0] upd_pc,
  input  logic [47:0] upd_target,
  input  logic [1:0]  upd_type,
  input  logic        ctx_valid,
  input  logic [15:0] ctx_vmid,
  input  logic [15:0] ctx_asid,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic core_rst_n;
  logic core_reset;
  logic core_reset_pending;
  logic [1:0]       lookup_captured;
  logic cfg_reset;
  logic port_reset_core;

  logic             enable;
  logic [4:0]       current_tag;
  logic             current_dead;
  logic [31:0]      dead_mask;
  logic             dead_write;
  logic [31:0]      dead_write_data;
  logic             switch_event;
  logic             miss_event;

  logic             sweep_start;
  logic             clear_pass;
  logic             pass_active;
  logic [31:0]      pass_mask;
  logic [31:0]      release_mask;
  logic             pass_end;
  logic [4:0][31:0] sweep_length;

  logic [3:0]       req_valid;
  logic [3:0][7:0]  req_set;
  logic [3:0][19:0] req_tag;
  logic [3:0][3:0]  req_offset;
  logic [4:0]       req_ctx;
  logic             req_dead;
  logic [3:0]       rsp_valid;
  logic [3:0]       rsp_hit;
  logic [3:0][1:0]  rsp_type;
  logic [3:0][3:0]  rsp_offset;
  logic [3:0][31:0] rsp_target;

  logic [1:0]       slot_valid;
  logic [1:0][3:0]  slot_bank;
  logic [1:0][14:0] slot_high;
  logic [1:0][7:0]  slot_indirect_set;
  logic [1:0][5:0]  slot_indirect_hash;
  logic [4:0]       slot_ctx;

  logic             lookup_indirect_request;
  logic [7:0]       lookup_indirect_set;
  logic             lookup_indirect_grant;
  logic [255:0]     indirect_read_data;

  logic [1:0]       pred_valid;
  logic [1:0]       pred_hit;
  logic [1:0]       pred_replay;
  logic [1:0][1:0]  pred_type;
  logic [1:0][3:0]  pred_offset;
  logic [1:0][47:0] pred_target;
  logic [1:0]       hit_event;
  logic [1:0]       replay_event;

  logic [3:0]       bank_upd_valid;
  logic [7:0]       bank_upd_set;
  logic [19:0]      bank_upd_tag;
  logic [3:0]       bank_upd_offset;
  logic [4:0]       bank_upd_ctx;
  logic [1:0]       bank_upd_type;
  logic [31:0]      bank_upd_target;
  logic [3:0][3:0]  bank_upd_credit;
  logic [3:0]       bank_sweep_done;

  logic             indirect_upd_valid;
  logic [7:0]       indirect_upd_set;
  logic [9:0]       indirect_upd_tag;
  logic [4:0]       indirect_upd_ctx;
  logic [47:0]      indirect_upd_target;
  logic [3:0]       indirect_credit;
  logic             indirect_sweep_done;
  logic             accept_event;
  logic             drop_event;

  logic             request;
  logic             request_write;
  logic [7:0]       request_address;
  logic [31:0]      request_data;
  logic             core_ack;
  logic [31:0]      core_read_data;

  btb_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .core_rst_n (core_rst_n),
    .core_reset (core_reset),
    .core_reset_pending (core_reset_pending),
    .cfg_reset  (cfg_reset),
    .port_reset_core (port_reset_core)
  );

  // west column
  btb_lookup_in u_lookup_in (
    .clk                (clk),
    .reset              (core_reset),
    .lookup_valid_0     (lookup_valid_0),
    .lookup_addr_0      (lookup_addr_0),
    .lookup_valid_1     (lookup_valid_1),
    .lookup_addr_1      (lookup_addr_1),
    .enable             (enable),
    .current_tag        (current_tag),
    .current_dead       (current_dead),
    .req_valid          (req_valid),
    .req_set            (req_set),
    .req_tag            (req_tag),
    .req_offset         (req_offset),
    .req_ctx            (req_ctx),
    .req_dead           (req_dead),
    .slot_valid         (slot_valid),
    .slot_bank          (slot_bank),
    .slot_high          (slot_high),
    .slot_indirect_set  (slot_indirect_set),
    .slot_indirect_hash (slot_indirect_hash),
    .slot_ctx           (slot_ctx),
    .captured_valid     (lookup_captured)
  );

  btb_context u_context (
    .clk             (clk),
    .reset           (core_reset),
    .test_mode       (test_mode),
    .ctx_valid       (ctx_valid),
    .ctx_vmid        (ctx_vmid),
    .ctx_asid        (ctx_asid),
    .release_mask    (release_mask),
    .dead_write      (dead_write),
    .dead_write_data (dead_write_data),
    .current_tag     (current_tag),
    .current_dead    (current_dead),
    .dead_mask       (dead_mask),
    .switch_event    (switch_event),
    .miss_event      (miss_event)
  );

  btb_walker_ctl u_walker_ctl (
    .clk           (clk),
    .reset         (core_reset),
    .test_mode     (test_mode),
    .dead_mask     (dead_mask),
    .bank_done     (bank_sweep_done),
    .indirect_done (indirect_sweep_done),
    .sweep_start   (sweep_start),
    .clear_pass    (clear_pass),
    .pass_active   (pass_active),
    .pass_mask     (pass_mask),
    .release_mask  (release_mask),
    .pass_end      (pass_end),
    .sweep_length  (sweep_length)
  );

  // south band
  btb_update_in u_update_in (
    .clk             (clk),
    .reset           (core_reset),
    .reset_pending   (core_reset_pending),
    .upd_valid       (upd_valid),
    .upd_pc          (upd_pc),
    .upd_target      (upd_target),
    .upd_type        (upd_type),
    .upd_ready       (upd_ready),
    .enable          (enable),
    .current_tag     (current_tag),
    .current_dead    (current_dead),
    .bank_valid      (bank_upd_valid),
    .bank_set        (bank_upd_set),
    .bank_tag        (bank_upd_tag),
    .bank_offset     (bank_upd_offset),
    .bank_ctx        (bank_upd_ctx),
    .bank_type       (bank_upd_type),
    .bank_target     (bank_upd_target),
    .bank_credit     (bank_upd_credit),
    .indirect_valid  (indirect_upd_valid),
    .indirect_set    (indirect_upd_set),
    .indirect_tag    (indirect_upd_tag),
    .indirect_ctx    (indirect_upd_ctx),
    .indirect_target (indirect_upd_target),
    .indirect_credit (indirect_credit),
    .accept_event    (accept_event),
    .drop_event      (drop_event)
  );

  // banks
  btb_bank u_bank0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .req_valid   (req_valid[0]),
    .req_set     (req_set[0]),
    .req_tag     (req_tag[0]),
    .req_offset  (req_offset[0]),
    .req_ctx     (req_ctx),
    .req_dead    (req_dead),
    .rsp_valid   (rsp_valid[0]),
    .rsp_hit     (rsp_hit[0]),
    .rsp_type    (rsp_type[0]),
    .rsp_offset  (rsp_offset[0]),
    .rsp_target  (rsp_target[0]),
    .upd_valid   (bank_upd_valid[0]),
    .upd_set     (bank_upd_set),
    .upd_tag     (bank_upd_tag),
    .upd_offset  (bank_upd_offset),
    .upd_ctx     (bank_upd_ctx),
    .upd_type    (bank_upd_type),
    .upd_target  (bank_upd_target),
    .upd_credit  (bank_upd_credit[0]),
    .sweep_start (sweep_start),
    .sweep_clear (clear_pass),
    .sweep_mask  (pass_mask),
    .sweep_dead  (dead_mask),
    .sweep_done  (bank_sweep_done[0])
  );

  btb_bank u_bank1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .req_valid   (req_valid[1]),
    .req_set     (req_set[1]),
    .req_tag     (req_tag[1]),
    .req_offset  (req_offset[1]),
    .req_ctx     (req_ctx),
    .req_dead    (req_dead),
    .rsp_valid   (rsp_valid[1]),
    .rsp_hit     (rsp_hit[1]),
    .rsp_type    (rsp_type[1]),
    .rsp_offset  (rsp_offset[1]),
    .rsp_target  (rsp_target[1]),
    .upd_valid   (bank_upd_valid[1]),
    .upd_set     (bank_upd_set),
    .upd_tag     (bank_upd_tag),
    .upd_offset  (bank_upd_offset),
    .upd_ctx     (bank_upd_ctx),
    .upd_type    (bank_upd_type),
    .upd_target  (bank_upd_target),
    .upd_credit  (bank_upd_credit[1]),
    .sweep_start (sweep_start),
    .sweep_clear (clear_pass),
    .sweep_mask  (pass_mask),
    .sweep_dead  (dead_mask),
    .sweep_done  (bank_sweep_done[1])
  );

  btb_bank u_bank2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .req_valid   (req_valid[2]),
    .req_set     (req_set[2]),
    .req_tag     (req_tag[2]),
    .req_offset  (req_offset[2]),
    .req_ctx     (req_ctx),
    .req_dead    (req_dead),
    .rsp_valid   (rsp_valid[2]),
    .rsp_hit     (rsp_hit[2]),
    .rsp_type    (rsp_type[2]),
    .rsp_offset  (rsp_offset[2]),
    .rsp_target  (rsp_target[2]),
    .upd_valid   (bank_upd_valid[2]),
    .upd_set     (bank_upd_set),
    .upd_tag     (bank_upd_tag),
    .upd_offset  (bank_upd_offset),
    .upd_ctx     (bank_upd_ctx),
    .upd_type    (bank_upd_type),
    .upd_target  (bank_upd_target),
    .upd_credit  (bank_upd_credit[2]),
    .sweep_start (sweep_start),
    .sweep_clear (clear_pass),
    .sweep_mask  (pass_mask),
    .sweep_dead  (dead_mask),
    .sweep_done  (bank_sweep_done[2])
  );

  btb_bank u_bank3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .req_valid   (req_valid[3]),
    .req_set     (req_set[3]),
    .req_tag     (req_tag[3]),
    .req_offset  (req_offset[3]),
    .req_ctx     (req_ctx),
    .req_dead    (req_dead),
    .rsp_valid   (rsp_valid[3]),
    .rsp_hit     (rsp_hit[3]),
    .rsp_type    (rsp_type[3]),
    .rsp_offset  (rsp_offset[3]),
    .rsp_target  (rsp_target[3]),
    .upd_valid   (bank_upd_valid[3]),
    .upd_set     (bank_upd_set),
    .upd_tag     (bank_upd_tag),
    .upd_offset  (bank_upd_offset),
    .upd_ctx     (bank_upd_ctx),
    .upd_type    (bank_upd_type),
    .upd_target  (bank_upd_target),
    .upd_credit  (bank_upd_credit[3]),
    .sweep_start (sweep_start),
    .sweep_clear (clear_pass),
    .sweep_mask  (pass_mask),
    .sweep_dead  (dead_mask),
    .sweep_done  (bank_sweep_done[3])
  );

  // east column
  btb_merge u_merge (
    .clk                (clk),
    .reset              (core_reset),
    .rsp_valid          (rsp_valid),
    .rsp_hit            (rsp_hit),
    .rsp_type           (rsp_type),
    .rsp_offset         (rsp_offset),
    .rsp_target         (rsp_target),
    .slot_valid         (slot_valid),
    .slot_bank          (slot_bank),
    .slot_high          (slot_high),
    .slot_indirect_set  (slot_indirect_set),
    .slot_indirect_hash (slot_indirect_hash),
    .slot_ctx           (slot_ctx),
    .indirect_request   (lookup_indirect_request),
    .indirect_set       (lookup_indirect_set),
    .indirect_grant     (lookup_indirect_grant),
    .indirect_read_data (indirect_read_data),
    .pred_valid         (pred_valid),
    .pred_hit           (pred_hit),
    .pred_replay        (pred_replay),
    .pred_type          (pred_type),
    .pred_offset        (pred_offset),
    .pred_target        (pred_target),
    .hit_event          (hit_event),
    .replay_event       (replay_event)
  );

  btb_indirect u_indirect (
    .clk            (clk),
    .reset          (core_reset),
    .test_mode      (test_mode),
    .update_valid   (indirect_upd_valid),
    .update_set     (indirect_upd_set),
    .update_tag     (indirect_upd_tag),
    .update_ctx     (indirect_upd_ctx),
    .update_target  (indirect_upd_target),
    .dead_mask      (dead_mask),
    .pass_mask      (pass_mask),
    .clear_pass     (clear_pass),
    .sweep_start    (sweep_start),
    .lookup_request (lookup_indirect_request),
    .lookup_set     (lookup_indirect_set),
    .lookup_grant   (lookup_indirect_grant),
    .read_data      (indirect_read_data),
    .credit         (indirect_credit),
    .sweep_done     (indirect_sweep_done)
  );

  assign pred_valid_0 = pred_valid[0];
  assign pred_hit_0 = pred_hit[0];
  assign pred_replay_0 = pred_replay[0];
  assign pred_type_0 = pred_type[0];
  assign pred_offset_0 = pred_offset[0];
  assign pred_target_0 = pred_target[0];
  assign pred_valid_1 = pred_valid[1];
  assign pred_hit_1 = pred_hit[1];
  assign pred_replay_1 = pred_replay[1];
  assign pred_type_1 = pred_type[1];
  assign pred_offset_1 = pred_offset[1];
  assign pred_target_1 = pred_target[1];

  // north band
  btb_regs u_regs (
    .clk             (clk),
    .reset           (core_reset),
    .port_reset      (port_reset_core),
    .test_mode       (test_mode),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data),
    .enable          (enable),
    .dead_write      (dead_write),
    .dead_write_data (dead_write_data),
    .pass_active     (pass_active),
    .clear_pass      (clear_pass),
    .current_tag     (current_tag),
    .current_dead    (current_dead),
    .dead_mask       (dead_mask),
    .pass_mask       (pass_mask),
    .sweep_length    (sweep_length),
    .lookup_event    (lookup_captured),
    .hit_event       (hit_event),
    .replay_event    (replay_event),
    .accept_event    (accept_event),
    .drop_event      (drop_event),
    .switch_event    (switch_event),
    .miss_event      (miss_event),
    .pass_event      (pass_end)
  );

  btb_cfg_port u_cfg_port (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .test_mode       (test_mode),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_ack        (core_ack),
    .core_read_data  (core_read_data)
  );

  // top chains are stitched after synthesis
  assign scan_out[19:16] = '0;

endmodule

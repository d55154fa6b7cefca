module btb_bank_grant
  import btb_pkg::*;
#(
  parameter int HALVES = 2
) (
  input  logic                               lookup_request,
  input  logic [SET_WIDTH-1:0]               lookup_set,

  input  logic                               update_read_request,
  input  logic                               update_write_request,
  input  logic [SET_WIDTH-1:0]               update_set,
  input  logic [HALVES-1:0][MACRO_WIDTH-1:0] update_tag_wdata,
  input  logic [HALVES-1:0][MACRO_WIDTH-1:0] update_data_wdata,

  input  logic                               walker_read_request,
  input  logic                               walker_write_request,
  input  logic                               walker_clear,
  input  logic [SET_WIDTH-1:0]               walker_set,
  input  logic [HALVES-1:0][MACRO_WIDTH-1:0] walker_tag_wdata,

  output logic                               update_grant,
  output logic                               walker_grant,
  output logic                               tag_enable,
  output logic                               data_enable,
  output logic                               write,
  output logic [SET_WIDTH-1:0]               address,
  output logic [HALVES-1:0][MACRO_WIDTH-1:0] tag_wdata,
  output logic [HALVES-1:0][MACRO_WIDTH-1:0] data_wdata
);

  logic update_request;
  logic walker_request;
  logic walker_data;

  // slot priority
  assign update_request = update_read_request | update_write_request;
  assign walker_request = walker_read_request | walker_write_request;
  assign update_grant = ~lookup_request & update_request;
  assign walker_grant = ~lookup_request & ~update_request & walker_request;

  // enables
  assign tag_enable = lookup_request | update_request | walker_request;
  assign data_enable = lookup_request | update_request | (walker_request & walker_clear);
  assign write = ~lookup_request & (update_write_request | (~update_request & walker_write_request));

  // address
  assign address = ({SET_WIDTH{lookup_request}} & lookup_set)
                 | ({SET_WIDTH{update_grant}} & update_set)
                 | ({SET_WIDTH{walker_grant}} & walker_set);

  // write data is selected from the requests alone, since the macros ignore
  // it without a write and a clearing pass writes zeros
  assign walker_data = walker_write_request & ~walker_clear & ~update_write_request;

  for (genvar h = 0; h < HALVES; h++) begin : g_half
    assign tag_wdata[h] = ({MACRO_WIDTH{update_write_request}} & update_tag_wdata[h])
                        | ({MACRO_WIDTH{walker_data}} & walker_tag_wdata[h]);
    assign data_wdata[h] = {MACRO_WIDTH{update_write_request}} & update_data_wdata[h];
  end

endmodule

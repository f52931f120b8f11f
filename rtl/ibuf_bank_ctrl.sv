// Write steering, bank addresses and enables.
module ibuf_bank_ctrl
  import ibuf_pkg::*;
(
  // E5 WRITE
  input  logic                              write_request,
  output logic                              write_ok,
  output logic [CELL_W-1:0]                 write_cell,

  // D3 READ
  input  logic                              read_request,
  input  logic [CELL_W-1:0]                 read_cell,
  output logic                              read_grant,

  // FREE MAPS
  input  logic [BANKS-1:0]                  prefetch_valid,
  input  logic [BANKS-1:0][ROW_W-1:0]       prefetch_row,
  input  logic [BANKS-1:0][BANK_FREE_W-1:0] free_count,
  output logic [BANKS-1:0]                  allocate,
  output logic [FREE_W-1:0]                 free_cells,
  output logic                              any_free,

  // BANK MACROS
  output logic [BANKS-1:0]                  bank_enable,
  output logic [BANKS-1:0]                  bank_write_enable,
  output logic [BANKS-1:0][ROW_W-1:0]       bank_address,

  // WAKE-UP
  input  logic                              allocate_wake,
  input  logic [BANKS-1:0]                  release_wake,
  input  logic [BANKS-1:0]                  refill_wake,
  output logic [BANKS-1:0]                  bank_wake
);

endmodule

// Free bitmap of one bank with a prefetched free row.
module ibuf_free_map
  import ibuf_pkg::*;
(
  input  logic                   clk_bank,
  input  logic                   rst,
  input  logic                   allocate,
  input  logic                   release_valid,
  input  logic [ROW_W-1:0]       release_row,
  output logic                   prefetch_valid,
  output logic [ROW_W-1:0]       prefetch_row,
  output logic [BANK_FREE_W-1:0] free_count,
  output logic                   refill_wake
);

endmodule

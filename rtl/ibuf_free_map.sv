// Free bitmap of one bank with a prefetched free row.
module ibuf_free_map
  import ibuf_pkg::*;
(
  input  logic                   clk_bank,
  input  logic                   rst,
  input  logic                   allocate,
  input  logic                   release_valid,
  input  logic [ROW_W-1:0]       release_row,
  input  logic                   discard_valid,       // cell of a truncated packet
  input  logic [ROW_W-1:0]       discard_row,
  output logic                   prefetch_valid,
  output logic [ROW_W-1:0]       prefetch_row,
  output logic [BANK_FREE_W-1:0] free_count,
  output logic                   refill_wake
);

  logic [ROWS-1:0]             bitmap;
  logic [ROW_W:0][ROWS-1:0]    node_found;
  logic [ROW_W:0][ROWS-1:0][ROW_W-1:0] node_row;
  logic                        first_found;
  logic [ROW_W-1:0]            first_row;
  logic                        take;
  logic [ROWS-1:0]             set_mask;
  logic [ROWS-1:0]             clear_mask;

  // FIND FIRST
  always_comb begin
    node_found = '0;
    node_row = '0;
    node_found[0] = bitmap;
    for (int level = 1; level <= ROW_W; level++) begin
      for (int i = 0; i < (ROWS >> level); i++) begin
        node_found[level][i] = node_found[level-1][2*i] | node_found[level-1][2*i+1];
        if (node_found[level-1][2*i]) begin
          node_row[level][i] = node_row[level-1][2*i];
        end else begin
          node_row[level][i] = node_row[level-1][2*i+1] | ROW_W'(1 << (level - 1));
        end
      end
    end
  end

  assign first_found = node_found[ROW_W][0];
  assign first_row = node_row[ROW_W][0];

  // PREFETCH
  // A freed row goes straight into an empty prefetch register, so a bank with one free cell stays writable.
  assign take = allocate || !prefetch_valid;

  always_ff @(posedge clk_bank) begin
    if (rst) begin
      prefetch_valid <= 1'b0;
    end else if (take) begin
      prefetch_valid <= release_valid || first_found;
    end
  end

  always_ff @(posedge clk_bank) begin
    if (take && release_valid) begin
      prefetch_row <= release_row;
    end else if (take) begin
      prefetch_row <= first_row;
    end
  end

  // BITMAP
  // A discarded cell goes to the bitmap only, so it can be freed in the same cycle as a sent one.
  assign set_mask = ((release_valid && !take) ? (ROWS'(1) << release_row) : '0) |
                    (discard_valid ? (ROWS'(1) << discard_row) : '0);
  assign clear_mask = (take && !release_valid && first_found) ? (ROWS'(1) << first_row) : '0;

  always_ff @(posedge clk_bank) begin
    if (rst) begin
      bitmap <= '1;
    end else begin
      bitmap <= (bitmap & ~clear_mask) | set_mask;
    end
  end

  // COUNT
  always_ff @(posedge clk_bank) begin
    if (rst) begin
      free_count <= BANK_FREE_W'(ROWS);
    end else begin
      free_count <= free_count + BANK_FREE_W'(release_valid) + BANK_FREE_W'(discard_valid) - BANK_FREE_W'(allocate);
    end
  end

  assign refill_wake = !prefetch_valid && (free_count != '0);

endmodule

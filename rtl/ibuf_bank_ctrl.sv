// Write steering, bank addresses and enables.
module ibuf_bank_ctrl
  import ibuf_pkg::*;
(
  input  logic                              clk_qm,
  input  logic                              rst,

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

  logic [BANKS-1:0]            read_bank;
  logic [BANKS-1:0]            writable;
  logic [BANKS-1:0][BANKS-1:0] fuller;
  logic [BANKS-1:0]            best;
  logic [BANKS-1:0]            target;
  logic [BANK_W-1:0]           target_bank;
  logic [ROW_W-1:0]            target_row;

  // FREE CELLS
  assign free_cells = FREE_W'(free_count[0]) + FREE_W'(free_count[1]) + FREE_W'(free_count[2]) + FREE_W'(free_count[3]);
  assign any_free = |prefetch_valid;
  assign write_ok = any_free;

  // STEERING
  assign read_bank = read_request ? (BANKS'(1) << read_cell[CELL_W-1 -: BANK_W]) : '0;
  assign writable = prefetch_valid & ~read_bank;

  // The ranking of the free counts is a cycle old, which keeps the compares off the path to the macros. Ties go
  // to the lower bank, so exactly one writable bank is best.
  always_ff @(posedge clk_qm) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < BANKS; j++) begin
        if (rst) begin
          fuller[b][j] <= b < j;
        end else if (b < j) begin
          fuller[b][j] <= free_count[b] >= free_count[j];
        end else begin
          fuller[b][j] <= free_count[b] > free_count[j];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      best[b] = writable[b];
      for (int j = 0; j < BANKS; j++) begin
        if (j != b && writable[j] && !fuller[b][j]) begin
          best[b] = 1'b0;
        end
      end
    end
  end

  // When only the read bank has a free cell, the write takes it and the read waits a cycle.
  assign target = (|writable) ? best : (prefetch_valid & read_bank);
  assign allocate = write_request ? target : '0;
  assign read_grant = !(|(allocate & read_bank));

  always_comb begin
    target_bank = '0;
    target_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (target[b]) begin
        target_bank = BANK_W'(b);
        target_row = prefetch_row[b];
      end
    end
  end

  assign write_cell = {target_bank, target_row};

  // BANK MACROS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_enable[b] = allocate[b];
      bank_enable[b] = allocate[b] || read_bank[b];
      bank_address[b] = allocate[b] ? prefetch_row[b] : read_cell[ROW_W-1:0];
    end
  end

  // WAKE-UP
  assign bank_wake = {BANKS{allocate_wake}} | release_wake | refill_wake;

endmodule

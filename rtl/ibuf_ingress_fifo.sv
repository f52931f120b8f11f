// Rx input register, mac-side packet filter and both sides of the two-clock ingress FIFO.
module ibuf_ingress_fifo
  import ibuf_pkg::*;
#(
  parameter int PRIOS = 4,
  localparam int PW = (PRIOS <= 2) ? 1 : (PRIOS <= 4) ? 2 : 3
) (
  // MAC SIDE
  input  logic                clk_mac,
  input  logic                rst_mac_trunk,
  input  logic                rst_mac,
  input  logic                core_active_mac,        // core_rst_n high, at mac_clk
  input  logic                scan_en,
  input  logic                rx_valid,
  input  logic [DATA_W-1:0]   rx_data,
  input  logic [BYTES_W-1:0]  rx_bytes,
  input  logic                rx_sop,
  input  logic                rx_eop,
  input  logic [PORT_W-1:0]   rx_port,
  input  logic [PW-1:0]       rx_prio,
  input  logic                rx_ect,
  output logic                fifo_write_enable,
  output logic [4:0]          fifo_write_address,
  output logic [275:0]        fifo_write_data,

  // CORE SIDE
  input  logic                clk_core,
  input  logic                rst,
  input  logic                mac_active,             // mac_rst_n high, at core_clk
  output logic                fifo_read_enable,
  output logic [4:0]          fifo_read_address,
  input  logic [275:0]        fifo_read_data,
  output logic                fifo_wake,

  // E0 CELL
  output logic                cell_valid,
  output logic [DATA_W-1:0]   cell_data,
  output logic [BYTES_W-1:0]  cell_bytes,
  output logic                cell_sop,
  output logic                cell_eop,
  output logic [PORT_W-1:0]   cell_port,
  output logic [PRIO_W-1:0]   cell_prio,
  output logic                cell_ect
);

  // RX INPUT REGISTER
  logic               rx_valid_q;
  logic [DATA_W-1:0]  rx_data_q;
  logic [BYTES_W-1:0] rx_bytes_q;
  logic               rx_sop_q;
  logic               rx_eop_q;
  logic [PORT_W-1:0]  rx_port_q;
  logic [PORTS-1:0]   rx_port_select_q;
  logic [PW-1:0]      rx_prio_q;
  logic               rx_ect_q;

  // The register samples through a mac reset as well, so that the filter sees every first cell. The port is also kept
  // one-hot, which keeps the filter lookup off the FIFO write path.
  always_ff @(posedge clk_mac) begin
    rx_valid_q <= rx_valid;
    rx_data_q <= rx_data;
    rx_bytes_q <= rx_bytes;
    rx_sop_q <= rx_sop;
    rx_eop_q <= rx_eop;
    rx_port_q <= rx_port;
    rx_port_select_q <= PORTS'(1) << rx_port;
    rx_prio_q <= rx_prio;
    rx_ect_q <= rx_ect;
  end

  // ACCEPT WINDOW
  // Cells are taken from the 16th mac_clk edge after mac_rst_n rises and from the 12th after core_rst_n rises. The
  // count starts behind the mac reset tree at edge 5, but behind a synchroniser at edge 3 after a core reset, so a
  // core reset loads it with two. The window shuts for cells sampled from the first edge after a mac reset falls,
  // through the trunk of its tree, and from the second edge after a core reset falls, through the synchroniser.
  localparam logic [3:0] WINDOW_OPEN = 4'd12;
  localparam logic [3:0] WINDOW_CORE_START = 4'd2;

  logic [3:0] window_count_q;
  logic       window_open;

  always_ff @(posedge clk_mac) begin
    if (rst_mac) begin
      window_count_q <= '0;
    end else if (!core_active_mac) begin
      window_count_q <= WINDOW_CORE_START;
    end else if (!window_open) begin
      window_count_q <= window_count_q + 4'd1;
    end
  end

  assign window_open = window_count_q == WINDOW_OPEN && core_active_mac && !rst_mac_trunk;

  // PORT FILTER
  // A packet whose first cell is sampled while the window is shut is dropped up to its EOP. Other cells pass, and the
  // core counts a body cell on a closed port as an orphan. A core reset shuts the window one edge late, so a packet
  // that started in the last cycle before the core reset was seen is dropped from then on too. The drop bits are kept
  // through a reset of either domain alone and cleared while both are in reset, which is the only state known at
  // power-up.
  logic [PORTS-1:0] drop_q;
  logic [PORTS-1:0] started_q;
  logic             write;

  assign write = rx_valid_q && window_open && (rx_sop_q || !(|(drop_q & rx_port_select_q)));

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic cell_here;

    assign cell_here = rx_valid_q && rx_port_select_q[p];

    always_ff @(posedge clk_mac) begin
      if (rst_mac && !core_active_mac) begin
        drop_q[p] <= 1'b0;
      end else if (cell_here && rx_sop_q) begin
        drop_q[p] <= !window_open && !rx_eop_q;
      end else if (cell_here && rx_eop_q) begin
        drop_q[p] <= 1'b0;
      end else if (!core_active_mac && started_q[p]) begin
        drop_q[p] <= 1'b1;
      end
    end

    always_ff @(posedge clk_mac) begin
      started_q[p] <= cell_here && rx_sop_q && !rx_eop_q && window_open;
    end
  end

  // FIFO WRITE
  // Only a core reset clears the write pointer. Through a mac reset it holds, and the read side follows it, so the
  // synchronised pointer never jumps while the core side reads.
  logic [5:0] write_pointer_q;
  logic [5:0] write_gray_q;
  logic [5:0] write_pointer_next;

  assign write_pointer_next = write_pointer_q + 6'd1;

  logic       clk_write_pointer;

  // The gate opens for the core reset's clear, never for the mac reset, through which the pointer must hold.
  ibuf_clock_gate u_reg_gate_write_pointer (
    .clk         (clk_mac),
    .enable      (!core_active_mac || write),
    .test_enable (scan_en),
    .clk_gated   (clk_write_pointer)
  );

  always_ff @(posedge clk_write_pointer) begin
    if (!core_active_mac) begin
      write_pointer_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_next;
      write_gray_q <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  assign fifo_write_enable = write;
  assign fifo_write_address = write_pointer_q[4:0];
  assign fifo_write_data = {6'd0, rx_ect_q, PRIO_W'(rx_prio_q), rx_port_q, rx_eop_q, rx_sop_q, rx_bytes_q, rx_data_q};

  // WRITE POINTER SYNCHRONISER
  logic [5:0] write_gray_core;
  logic [5:0] write_pointer_core;

  for (genvar b = 0; b < 6; b++) begin : g_pointer_sync
    ibuf_sync u_sync (
      .clk (clk_core),
      .d   (write_gray_q[b]),
      .q   (write_gray_core[b])
    );

    assign write_pointer_core[b] = ^write_gray_core[5:b];
  end

  // FIFO READ
  // In a reset of either domain the read pointer follows the write pointer, which empties the FIFO. The read pointer
  // is also kept in Gray code, so the empty compare needs no conversion of the synchronised pointer. The read side
  // runs on the ungated clock, so a word is read at the same edge whether or not the qm gate is open. The not-empty
  // compare opens the gate for the next edge, at which the enqueue takes the word.
  logic [5:0] read_pointer_q;
  logic [5:0] read_gray_q;
  logic [5:0] read_pointer_next;
  logic       follow;
  logic       not_empty;
  logic       read;

  assign read_pointer_next = read_pointer_q + 6'd1;
  assign follow = rst || !mac_active;
  assign not_empty = write_gray_core != read_gray_q;
  assign read = not_empty && !follow;

  logic       clk_read_pointer;

  ibuf_clock_gate u_reg_gate_read_pointer (
    .clk         (clk_core),
    .enable      (follow || read),
    .test_enable (scan_en),
    .clk_gated   (clk_read_pointer)
  );

  always_ff @(posedge clk_read_pointer) begin
    if (follow) begin
      read_pointer_q <= write_pointer_core;
      read_gray_q <= write_gray_core;
    end else begin
      read_pointer_q <= read_pointer_next;
      read_gray_q <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign fifo_read_enable = read;
  assign fifo_read_address = read_pointer_q[4:0];
  assign fifo_wake = not_empty;

  // E0 CELL
  logic                cell_valid_q;
  logic [PRIO_W-1:0]   stored_prio;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      cell_valid_q <= 1'b0;
    end else begin
      cell_valid_q <= read;
    end
  end

  assign stored_prio = fifo_read_data[268:266];

  assign cell_valid = cell_valid_q;
  assign cell_data = fifo_read_data[255:0];
  assign cell_bytes = fifo_read_data[260:256];
  assign cell_sop = fifo_read_data[261];
  assign cell_eop = fifo_read_data[262];
  assign cell_port = fifo_read_data[265:263];
  assign cell_prio = stored_prio >= PRIO_W'(PRIOS) ? PRIO_W'(PRIOS - 1) : stored_prio;
  assign cell_ect = fifo_read_data[269];

endmodule

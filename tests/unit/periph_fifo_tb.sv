// Unit test of the ingress FIFO: the accept window after each reset, whole-packet drops, cell order and content.
module periph_fifo_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import ibuf_pkg::*;

  localparam int PRIOS = 3;
  localparam int PW = 2;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic mac_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mac_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #0.533 mac_clk = ~mac_clk;

  logic core_trunk;
  logic rst_qm;
  logic rst_mac_trunk;
  logic rst_mac;
  logic core_active_mac;
  logic mac_active;
  logic fifo_wake;

  ibuf_reset_sync #(
    .REGIONS (1)
  ) u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .rst_trunk  (core_trunk),
    .rst_region (rst_qm)
  );

  ibuf_reset_sync #(
    .REGIONS (1)
  ) u_mac_reset_sync (
    .clk        (mac_clk),
    .rst_n      (mac_rst_n),
    .rst_trunk  (rst_mac_trunk),
    .rst_region (rst_mac)
  );

  ibuf_sync u_core_active_sync (
    .clk (mac_clk),
    .d   (core_rst_n),
    .q   (core_active_mac)
  );

  ibuf_sync u_mac_active_sync (
    .clk (core_clk),
    .d   (mac_rst_n),
    .q   (mac_active)
  );

  // DESIGN
  logic                rx_valid = 1'b0;
  logic [DATA_W-1:0]   rx_data = '0;
  logic [BYTES_W-1:0]  rx_bytes = '0;
  logic                rx_sop = 1'b0;
  logic                rx_eop = 1'b0;
  logic [PORT_W-1:0]   rx_port = '0;
  logic [PW-1:0]       rx_prio = '0;
  logic                rx_ect = 1'b0;
  logic                fifo_write_enable;
  logic [4:0]          fifo_write_address;
  logic [275:0]        fifo_write_data;
  logic                fifo_read_enable;
  logic [4:0]          fifo_read_address;
  logic [275:0]        fifo_read_data;
  logic                cell_valid;
  logic [DATA_W-1:0]   cell_data;
  logic [BYTES_W-1:0]  cell_bytes;
  logic                cell_sop;
  logic                cell_eop;
  logic [PORT_W-1:0]   cell_port;
  logic [PRIO_W-1:0]   cell_prio;
  logic                cell_ect;

  ibuf_ingress_fifo #(
    .PRIOS (PRIOS)
  ) dut (
    .clk_mac            (mac_clk),
    .rst_mac_trunk      (rst_mac_trunk),
    .rst_mac            (rst_mac),
    .core_active_mac    (core_active_mac),
    .scan_en            (1'b0),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data),
    .rx_bytes           (rx_bytes),
    .rx_sop             (rx_sop),
    .rx_eop             (rx_eop),
    .rx_port            (rx_port),
    .rx_prio            (rx_prio),
    .rx_ect             (rx_ect),
    .fifo_write_enable  (fifo_write_enable),
    .fifo_write_address (fifo_write_address),
    .fifo_write_data    (fifo_write_data),
    .clk_core           (core_clk),
    .rst                (rst_qm),
    .mac_active         (mac_active),
    .fifo_read_enable   (fifo_read_enable),
    .fifo_read_address  (fifo_read_address),
    .fifo_read_data     (fifo_read_data),
    .fifo_wake          (fifo_wake),
    .cell_valid         (cell_valid),
    .cell_data          (cell_data),
    .cell_bytes         (cell_bytes),
    .cell_sop           (cell_sop),
    .cell_eop           (cell_eop),
    .cell_port          (cell_port),
    .cell_prio          (cell_prio),
    .cell_ect           (cell_ect)
  );

  ibuf_fifo_ram u_fifo_ram (
    .write_clk     (mac_clk),
    .write_enable  (fifo_write_enable),
    .write_address (fifo_write_address),
    .write_data    (fifo_write_data),
    .read_clk      (core_clk),
    .read_enable   (fifo_read_enable),
    .read_address  (fifo_read_address),
    .read_data     (fifo_read_data)
  );

  // TRAFFIC
  // Packets of one to six cells on random ports, with orphans and interrupting first cells now and then.
  logic     traffic_on = 1'b1;
  int       forced_port = -1;
  logic [7:0] busy = '0;
  int       cells_left [8];

  always @(posedge mac_clk) begin
    #0.1;
    rx_valid = traffic_on && $urandom_range(0, 9) != 0;
    rx_port = PORT_W'($urandom_range(0, 7));
    rx_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    rx_bytes = BYTES_W'($urandom);
    rx_prio = PW'($urandom_range(0, 3));
    rx_ect = 1'($urandom);
    if (forced_port >= 0) begin
      rx_valid = 1'b1;
      rx_port = PORT_W'(forced_port);
      rx_sop = 1'b1;
      rx_eop = 1'b0;
      cells_left[rx_port] = 40;
      forced_port = -1;
    end else if (!busy[rx_port] && $urandom_range(0, 19) == 0 || busy[rx_port] && $urandom_range(0, 29) == 0) begin
      rx_sop = busy[rx_port] ? 1'b1 : 1'b0;
      rx_eop = 1'($urandom);
    end else if (!busy[rx_port]) begin
      cells_left[rx_port] = $urandom_range(1, 6);
      rx_sop = 1'b1;
      rx_eop = cells_left[rx_port] == 1;
    end else begin
      rx_sop = 1'b0;
      rx_eop = cells_left[rx_port] == 1;
    end
    if (rx_valid) begin
      if (rx_sop && !rx_eop) begin
        busy[rx_port] = 1'b1;
      end
      if (rx_eop) begin
        busy[rx_port] = 1'b0;
      end
      if (!rx_sop && busy[rx_port]) begin
        cells_left[rx_port]--;
      end
    end
  end

  // MODEL
  // The window opens at the 16th mac_clk edge after mac_rst_n rises and at the 12th after core_rst_n rises. A packet
  // whose first cell is sampled while it is shut is dropped to its EOP. The drop bits clear while both domains are in
  // reset as the mac side sees them, so the model takes that state from the bench's own synchronisers.
  typedef struct packed {
    logic [DATA_W-1:0]  data;
    logic [BYTES_W-1:0] bytes;
    logic               sop;
    logic               eop;
    logic [PORT_W-1:0]  port;
    logic [PRIO_W-1:0]  prio;
    logic               ect;
  } cell_t;

  cell_t      expected [$];
  int         mac_count = 0;
  int         core_count = 0;
  logic [7:0] drop_model = '0;
  int         accepted = 0;
  cell_t      sampled;
  logic       sampled_valid = 1'b0;
  logic       sampled_window = 1'b0;
  realtime    sampled_at = 0;
  realtime    asserted_at = 0;

  always @(posedge mac_clk) begin
    mac_count = mac_rst_n ? mac_count + 1 : 0;
    core_count = core_rst_n ? core_count + 1 : 0;
    sampled_window = mac_count >= 16 && core_count >= 12;
    sampled_valid = rx_valid;
    sampled_at = $realtime;
    sampled = {rx_data, rx_bytes, rx_sop, rx_eop, rx_port, PRIO_W'(rx_prio >= PRIOS ? PRIOS - 1 : rx_prio), rx_ect};
  end

  always @(negedge mac_clk) begin
    // A cell sampled before the latest assertion went with the expected list cleared there.
    if (sampled_valid && sampled_window && (sampled.sop || !drop_model[sampled.port]) && sampled_at > asserted_at) begin
      expected.push_back(sampled);
      accepted++;
    end
    if (rst_mac && !core_active_mac) begin
      drop_model = '0;
    end else if (sampled_valid && sampled.sop) begin
      drop_model[sampled.port] = !sampled_window && !sampled.eop;
    end else if (sampled_valid && sampled.eop) begin
      drop_model[sampled.port] = 1'b0;
    end
  end

  // CHECKER
  int   errors = 0;
  int   checked = 0;
  time  ignore_until = 0;

  always @(negedge core_clk) begin
    cell_t seen;
    if (cell_valid === 1'bx) begin
      if (core_rst_n && $time > ignore_until) begin
        $error("cell_valid unknown at %0t", $time);
        errors++;
      end
    end else if (cell_valid && core_rst_n && $time > ignore_until) begin
      seen = {cell_data, cell_bytes, cell_sop, cell_eop, cell_port, cell_prio, cell_ect};
      if (expected.size() == 0) begin
        $error("unexpected cell on port %0d at %0t", cell_port, $time);
        errors++;
      end else if (seen !== expected[0]) begin
        $error("cell mismatch at %0t: port %0d sop %b eop %b, expected port %0d sop %b eop %b", $time, cell_port,
               cell_sop, cell_eop, expected[0].port, expected[0].sop, expected[0].eop);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
        checked++;
      end
    end
  end

  // SEQUENCE
  task automatic release_on(bit on_mac_edge, bit core, bit mac);
    if (on_mac_edge) begin
      @(posedge mac_clk);
    end else begin
      @(posedge core_clk);
    end
    #0.05;
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (mac) begin
      mac_rst_n = 1'b1;
    end
  endtask

  // A directed pulse puts a long packet's first cell at the first mac_clk edge after the assertion, which the mac
  // side sees only one edge later.
  task automatic reset_pulse(bit core, bit mac, bit directed = 1'b0);
    if (directed) begin
      @(posedge mac_clk);
      #0.05;
      forced_port = 7;
      #0.2;
    end else begin
      #($urandom_range(0, 999) * 1ps);
    end
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (mac) begin
      mac_rst_n = 1'b0;
    end
    expected.delete();
    asserted_at = $realtime;
    ignore_until = $time + 8ns;
    #32ns;
    #($urandom_range(0, 4000) * 1ps);
    release_on($urandom_range(0, 1), core, mac);
  endtask

  initial begin
    #40ns;
    release_on(1'b1, 1'b1, 1'b1);
    #400ns;
    for (int i = 0; i < 12; i++) begin
      case (i % 3)
        0: reset_pulse(1'b1, 1'b0, i % 2 == 1);
        1: reset_pulse(1'b0, 1'b1);
        default: reset_pulse(1'b1, 1'b1);
      endcase
      #300ns;
    end
    traffic_on = 1'b0;
    #50ns;
    if (expected.size() != 0) begin
      $error("%0d accepted cells never came out", expected.size());
      errors++;
    end
    if (checked < 1000) begin
      $error("only %0d cells were checked", checked);
      errors++;
    end
    $display("periph_fifo_tb: %0d cells accepted, %0d checked", accepted, checked);
    if (errors == 0) begin
      $display("PASS periph_fifo_tb");
    end else begin
      $display("FAIL periph_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

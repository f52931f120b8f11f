// Reference model of the ingress buffer as seen at its ports and registers.
package ibuf_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  // The bench cannot read the block's parameter, so it is built for the same PRIOS and checks it at start-up.
`ifndef IBUF_PRIOS
`define IBUF_PRIOS 3
`endif
  localparam int PRIOS = `IBUF_PRIOS;
  localparam int PW = (PRIOS <= 2) ? 1 : (PRIOS <= 4) ? 2 : 3;
  localparam int PORTS = 8;
  localparam int QUEUES = PORTS * PRIOS;
  localparam int QUEUE_SLOTS = 64;
  localparam int CELLS = 1024;
  localparam int MAX_CELLS = 64;

  // Outcome pairs of a packet, one bit each: decision times truncation.
  localparam int ADMIT = 0;
  localparam int ADMIT_TRUNCATED = 1;
  localparam int MARK = 2;
  localparam int MARK_TRUNCATED = 3;
  localparam int DROP = 4;
  localparam int DROP_TRUNCATED = 5;
  localparam int LOST = 6;
  localparam int LOST_TRUNCATED = 7;

  localparam byte SENDABLE = 8'b0000_0101;
  localparam byte STORED = 8'b0000_1111;
  localparam byte TRUNCATED = 8'b1010_1010;
  localparam byte NOT_STORED = 8'b1111_0000;

  // REGISTER MAP
  localparam int ADDR_CONTROL = 'h000;
  localparam int ADDR_RESERVE = 'h004;
  localparam int ADDR_FREE_CELLS = 'h008;
  localparam int ADDR_CREDITS = 'h00C;
  localparam int ADDR_ORPHANS = 'h010;
  localparam int ADDR_TRUNCATED = 'h014;
  localparam int ADDR_DROP = 'h400;
  localparam int ADDR_MARK = 'h600;
  localparam int ADDR_QUEUE = 'h800;

  localparam int REG_MIN_TH = 0;
  localparam int REG_MAX_TH = 1;
  localparam int REG_PROB = 2;
  localparam int REG_WEIGHT = 3;
  localparam int REG_LIMIT = 4;
  localparam int REG_PAUSE = 5;
  localparam int REG_QUANTUM = 6;
  localparam int FIELD_SLOPE = 7;
  localparam int FIELDS = 8;

  localparam int COUNT_ORPHANS = 2 * QUEUES;
  localparam int COUNT_TRUNCATED = 2 * QUEUES + 1;
  localparam int COUNTERS = 2 * QUEUES + 2;

  // Bit of ahb_hprot that marks a privileged access. From release 1.1 only privileged accesses may write.
  localparam int PROT_PRIVILEGED = 1;

  function automatic bit [31:0] queue_reg_mask(int index);
    case (index)
      REG_MIN_TH, REG_MAX_TH, REG_LIMIT: return 32'h0000_07FF;
      REG_PROB: return 32'hFFFF_FFFF;
      REG_WEIGHT: return 32'h0000_000F;
      REG_PAUSE: return 32'h07FF_07FF;
      REG_QUANTUM: return 32'h0000_03FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] queue_reg_default(int index);
    case (index)
      REG_MIN_TH, REG_MAX_TH, REG_LIMIT: return 1024;
      REG_PROB: return 0;
      REG_WEIGHT: return 9;
      REG_PAUSE: return 32'h0000_07FF;
      REG_QUANTUM: return 16;
      default: return 0;
    endcase
  endfunction

  function automatic bit write_refused(bit write, bit [3:0] prot);
    return write && !prot[PROT_PRIVILEGED];
  endfunction

  // CELL DATA
  function automatic bit [63:0] mix64(bit [63:0] x);
    x = x + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // The packet number and cell index sit in the low bytes, so egress cells identify themselves.
  function automatic bit [255:0] cell_data(int id, int index);
    bit [255:0] data;
    bit [63:0] seed;
    seed = {id[31:0], index[31:0]};
    data[63:0] = mix64(seed);
    data[127:64] = mix64(seed ^ 64'h1);
    data[191:128] = mix64(seed ^ 64'h2);
    data[255:192] = mix64(seed ^ 64'h3);
    data[31:0] = id;
    data[39:32] = index[7:0];
    return data;
  endfunction

  function automatic bit [255:0] byte_mask(int bytes);
    bit [255:0] mask;
    mask = '0;
    for (int i = 0; i <= bytes; i++)
      mask[8 * i +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic bit [15:0] lfsr_step(bit [15:0] r);
    return {r[14:0], r[15] ^ r[13] ^ r[12] ^ r[10]};
  endfunction

  function automatic longint average_step(longint average, int length, int weight);
    longint difference;
    difference = (longint'(length) <<< 15) - average;
    return average + (difference >>> weight);
  endfunction

  function automatic string outcome_text(byte outcome);
    string text;
    string names[8] = '{"admit", "admit+trunc", "mark", "mark+trunc", "drop", "drop+trunc", "lost", "lost+trunc"};
    text = "";
    for (int i = 0; i < 8; i++)
      if (outcome[i])
        text = {text, (text == "") ? "" : "|", names[i]};
    return (text == "") ? "none" : text;
  endfunction

  // RANDOM NUMBERS
  class ibuf_random;
    bit [63:0] state;

    function new(int seed);
      state = mix64(64'(seed) + 64'h1234_5678);
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // PACKET
  class ibuf_packet;
    int id;
    int port;
    int prio;
    int queue;
    bit ect;
    int epoch;
    realtime sop_time;
    realtime cell_time[$];
    realtime depart_time[$];   // negative until the cell leaves
    bit [4:0] last_bytes;
    bit closed;
    bit interrupted;
    byte outcome;
    bit decided;
    bit sent;
    bit sent_ce;
    bit skipped;
    bit gone;                  // every stored cell has left the buffer
    realtime gone_time;
    int truncate_maybe;        // first cell index that may be unstored
    int truncate_sure;         // first cell index that is surely unstored

    function new(int id, int port, int prio, bit ect, int epoch, realtime now);
      this.id = id;
      this.port = port;
      this.prio = (prio >= PRIOS) ? PRIOS - 1 : prio;
      this.queue = port * PRIOS + this.prio;
      this.ect = ect;
      this.epoch = epoch;
      sop_time = now;
      cell_time = {};
      depart_time = {};
      closed = 0;
      interrupted = 0;
      outcome = 8'hFF;
      decided = 0;
      sent = 0;
      sent_ce = 0;
      skipped = 0;
      gone = 0;
      gone_time = 0;
      truncate_maybe = 1 << 30;
      truncate_sure = 1 << 30;
    endfunction

    function int cells();
      return cell_time.size();
    endfunction

    // 2 surely stored, 1 perhaps, 0 never
    function int stored_state(int index);
      if ((outcome & STORED) == 0 || index >= truncate_sure)
        return 0;
      if ((outcome & NOT_STORED) != 0 || (outcome & TRUNCATED) != 0 || index >= truncate_maybe)
        return 1;
      return 2;
    endfunction
  endclass

  // EVENTS FOR THE DELAYED PASS
  typedef enum int {EVENT_CELL, EVENT_CORE_ASSERT, EVENT_CORE_RELEASE, EVENT_MAC_ASSERT, EVENT_MAC_RELEASE} event_kind_t;

  class ibuf_event;
    event_kind_t kind;
    realtime time_ns;
    int mac_edge;
    int port;
    bit sop;
    bit eop;
    ibuf_packet packet;        // the packet this cell was attached to when sampled, or null
    int index;                 // cell index within that packet
  endclass

  // CONFIGURATION FIELD WITH ITS LAST CHANGE
  class ibuf_field;
    int value;
    int previous;
    realtime from_ns;          // SOPs sampled before this use the previous value
    realtime until_ns;         // SOPs sampled after this use the new value

    function new(int value);
      this.value = value;
      previous = value;
      from_ns = 0;
      until_ns = 0;
    endfunction

    function void write(int value, realtime from_ns, realtime until_ns);
      previous = this.value;
      this.value = value;
      this.from_ns = from_ns;
      this.until_ns = until_ns;
    endfunction

    function void reset(int value, realtime t);
      write(value, t, t);
    endfunction

    function int low(realtime t);
      if (t < from_ns)
        return previous;
      if (t > until_ns)
        return value;
      return (previous < value) ? previous : value;
    endfunction

    function int high(realtime t);
      if (t < from_ns)
        return previous;
      if (t > until_ns)
        return value;
      return (previous > value) ? previous : value;
    endfunction
  endclass

  // MODEL
  class ibuf_model;
    realtime core_period;
    realtime mac_period;
    realtime delay_ns;         // the delayed pass runs this long behind the rx samples
    realtime epsilon;

    int failures;
    longint cycle;             // core_clk edges so far, for the failure messages
    int fail_limit;
    bit strict;                // every decision must be exact
    string decision_inputs;

    // real-time state
    int epoch;
    int next_id;
    ibuf_packet packets[int];
    // Sized to a power of two, because Verilator 5.046 loses entries of an array of queues of any other size.
    ibuf_packet order[QUEUE_SLOTS][$];
    ibuf_packet present[QUEUE_SLOTS][$];
    ibuf_packet sampling[PORTS];
    ibuf_event pending[$];

    // delayed-pass state
    bit port_open[PORTS];
    ibuf_packet port_packet[PORTS];
    int port_count[PORTS];
    bit port_filtered[PORTS];
    bit port_tainted[PORTS];
    bit port_discarding[PORTS];
    longint average_low[QUEUES];
    longint average_high[QUEUES];
    bit [15:0] lfsr;
    bit lfsr_known;
    int processed_epoch;
    bit core_blocked;
    bit mac_blocked;
    int core_edge_gate;        // first mac edge whose SOP is taken after a release
    int mac_edge_gate;
    realtime unsure_window;    // cells this close before an assertion may be lost in the FIFO

    // counters: events not tied to a packet outcome
    int event_low[COUNTERS];
    int event_high[COUNTERS];
    longint read_sum[COUNTERS];

    // configuration
    ibuf_field reserve;
    ibuf_field ecn_off;        // CONTROL bit 1, from release 1.4
    ibuf_field queue_field[QUEUES][FIELDS];
    bit [31:0] control;
    bit [31:0] shadow_global[6];
    bit [31:0] shadow_queue[QUEUES][7];
    bit shadow_unsure_queue[QUEUES][7];
    bit [31:0] shadow_old_queue[QUEUES][7];

    function new(realtime core_period, realtime mac_period);
      this.core_period = core_period;
      this.mac_period = mac_period;
      delay_ns = 40 * core_period;
      epsilon = 0.001;
      failures = 0;
      cycle = 0;
      fail_limit = 12;
      strict = 0;
      epoch = 0;
      next_id = 1;
      pending = {};
      unsure_window = 20 * core_period;
      reserve = new(512);
      ecn_off = new(0);
      for (int q = 0; q < QUEUES; q++)
        for (int i = 0; i < FIELDS; i++)
          queue_field[q][i] = new(queue_reg_default(i));
      processed_epoch = 0;
      core_blocked = 0;
      mac_blocked = 0;
      core_edge_gate = 0;
      mac_edge_gate = 0;
      core_reset_state();
    endfunction

    function void fail(string text);
      failures++;
      $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
      if (failures >= fail_limit) begin
        $display("BENCH FAIL: stopping after %0d errors", failures);
        $finish;
      end
    endfunction

    // Everything a core reset clears, applied by the delayed pass and at model start.
    function void core_reset_state();
      for (int p = 0; p < PORTS; p++) begin
        port_open[p] = 0;
        port_packet[p] = null;
        port_count[p] = 0;
        port_filtered[p] = 0;
        port_tainted[p] = 0;
        port_discarding[p] = 0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        average_low[q] = 0;
        average_high[q] = 0;
        present[q] = {};
      end
      lfsr = 16'hACE1;
      lfsr_known = 1;
      for (int c = 0; c < COUNTERS; c++) begin
        event_low[c] = 0;
        event_high[c] = 0;
      end
    endfunction

    // Register shadows and the decision fields return to their defaults at the assertion.
    function void core_reset_registers();
      control = 0;
      shadow_global = '{0, 512, 0, 0, 0, 0};
      reserve.reset(512, $realtime);
      ecn_off.reset(0, $realtime);
      for (int q = 0; q < QUEUES; q++) begin
        for (int i = 0; i < FIELDS; i++)
          queue_field[q][i].reset((i == FIELD_SLOPE) ? 0 : queue_reg_default(i), $realtime);
        for (int i = 0; i < 7; i++) begin
          shadow_queue[q][i] = queue_reg_default(i);
          shadow_unsure_queue[q][i] = 0;
        end
      end
      for (int c = 0; c < COUNTERS; c++)
        read_sum[c] = 0;
    endfunction

    // RX SAMPLING
    function void rx_sample(int mac_edge, bit sop, bit eop, int port, int prio, bit ect, bit [4:0] bytes,
                            bit [255:0] data);
      ibuf_event item;
      ibuf_packet packet;
      int index;
      realtime now;
      now = $realtime;
      packet = null;
      index = -1;
      if (sop) begin
        int id;
        id = data[31:0];
        if (packets.exists(id)) begin
          fail($sformatf("bench drove packet %0d twice", id));
          return;
        end
        if (sampling[port] != null && !sampling[port].closed)
          sampling[port].interrupted = 1;
        packet = new(id, port, prio, ect, epoch, now);
        packets[id] = packet;
        order[packet.queue].push_back(packet);
        sampling[port] = packet;
      end else if (sampling[port] != null && !sampling[port].closed) begin
        packet = sampling[port];
      end
      if (packet != null) begin
        index = packet.cells();
        packet.cell_time.push_back(now);
        packet.depart_time.push_back(-1);
        if (eop) begin
          packet.closed = 1;
          packet.last_bytes = bytes;
        end
      end
      item = new;
      item.kind = EVENT_CELL;
      item.time_ns = now;
      item.mac_edge = mac_edge;
      item.port = port;
      item.sop = sop;
      item.eop = eop;
      item.packet = packet;
      item.index = index;
      pending.push_back(item);
    endfunction

    // RESETS, in real time
    function void core_reset_assert();
      ibuf_event item;
      epoch++;
      core_reset_registers();
      item = new;
      item.kind = EVENT_CORE_ASSERT;
      item.time_ns = $realtime;
      pending.push_back(item);
    endfunction

    function void core_reset_release(int open_edge);
      ibuf_event item;
      item = new;
      item.kind = EVENT_CORE_RELEASE;
      item.time_ns = $realtime;
      item.mac_edge = open_edge;
      pending.push_back(item);
    endfunction

    function void mac_reset_assert();
      ibuf_event item;
      item = new;
      item.kind = EVENT_MAC_ASSERT;
      item.time_ns = $realtime;
      pending.push_back(item);
    endfunction

    function void mac_reset_release(int open_edge);
      ibuf_event item;
      item = new;
      item.kind = EVENT_MAC_RELEASE;
      item.time_ns = $realtime;
      item.mac_edge = open_edge;
      pending.push_back(item);
    endfunction

    // REGISTER WRITES
    function void queue_write(int queue, int index, bit [31:0] value, realtime start_ns, realtime end_ns);
      realtime from_ns;
      realtime until_ns;
      bit [31:0] masked;
      masked = value & queue_reg_mask(index);
      from_ns = start_ns - delay_ns;
      until_ns = end_ns + 5 * core_period;
      shadow_queue[queue][index] = masked;
      if (index == REG_PROB) begin
        queue_field[queue][REG_PROB].write(masked[15:0], from_ns, until_ns);
        queue_field[queue][FIELD_SLOPE].write(masked[31:16], from_ns, until_ns);
      end else begin
        queue_field[queue][index].write(masked, from_ns, until_ns);
      end
    endfunction

    function void global_write(int address, bit [31:0] value, realtime start_ns, realtime end_ns);
      case (address)
        ADDR_CONTROL: begin
          control = value & 32'h3;
          shadow_global[0] = control;
          ecn_off.write(control[1], start_ns - delay_ns, end_ns + 5 * core_period);
        end
        ADDR_RESERVE: begin
          shadow_global[1] = value & 32'h7FF;
          reserve.write(value & 32'h7FF, start_ns - delay_ns, end_ns + 5 * core_period);
        end
        default: ;
      endcase
    endfunction

    // LENGTHS AND FREE CELLS
    // Bounds of the cells that a SOP sampled at t_sop counted, with departures known up to now.
    function void queue_bounds(int q, realtime t_sop, output int low, output int high);
      low = 0;
      high = 0;
      foreach (present[q][i]) begin
        ibuf_packet packet;
        packet = present[q][i];
        if (packet.sop_time >= t_sop)
          continue;
        if (packet.gone && packet.gone_time <= t_sop - 16 * core_period + epsilon)
          continue;
        for (int c = 0; c < packet.cells(); c++) begin
          int state;
          if (packet.cell_time[c] >= t_sop - epsilon)
            break;
          state = packet.stored_state(c);
          if (state == 0)
            continue;
          if (packet.depart_time[c] >= 0 && packet.depart_time[c] <= t_sop - 16 * core_period + epsilon)
            continue;
          if (packet.gone && packet.depart_time[c] < 0 && packet.gone_time <= t_sop - 16 * core_period + epsilon)
            continue;
          high++;
          if (state == 2 && packet.depart_time[c] < 0 && !packet.gone &&
              packet.cell_time[c] <= t_sop - 16 * mac_period + epsilon)
            low++;
        end
      end
    endfunction

    function void buffer_bounds(realtime t_sop, output int free_low, output int free_high);
      int used_low;
      int used_high;
      used_low = 0;
      used_high = 0;
      for (int q = 0; q < QUEUES; q++) begin
        int low;
        int high;
        queue_bounds(q, t_sop, low, high);
        used_low += low;
        used_high += high;
      end
      free_low = CELLS - used_high;
      free_high = CELLS - used_low;
    endfunction

    // Free cells when the cell sampled at t_cell is allocated: every earlier cell is allocated by then.
    function void allocation_bounds(realtime t_cell, output int free_low, output int free_high);
      int used_low;
      int used_high;
      used_low = 0;
      used_high = 0;
      for (int q = 0; q < QUEUES; q++)
        foreach (present[q][i]) begin
          ibuf_packet packet;
          packet = present[q][i];
          for (int c = 0; c < packet.cells(); c++) begin
            int state;
            if (packet.cell_time[c] >= t_cell - epsilon)
              break;
            state = packet.stored_state(c);
            if (state == 0)
              continue;
            if (packet.depart_time[c] >= 0 && packet.depart_time[c] <= t_cell + epsilon)
              continue;
            if (packet.gone && packet.depart_time[c] < 0 && packet.gone_time <= t_cell + epsilon)
              continue;
            used_high++;
            if (state == 2 && packet.depart_time[c] < 0 && !packet.gone)
              used_low++;
          end
        end
      free_low = CELLS - used_high;
      free_high = CELLS - used_low;
    endfunction

    // ADMISSION
    function byte decide(ibuf_packet packet, bit valid_sure);
      int q;
      realtime t;
      int length_low;
      int length_high;
      int free_low;
      int free_high;
      int weight_low;
      int weight_high;
      longint next_low;
      longint next_high;
      int a_low;
      int a_high;
      byte result;
      bit [15:0] r;
      bit r_known;

      q = packet.queue;
      t = packet.sop_time;
      queue_bounds(q, t, length_low, length_high);
      buffer_bounds(t, free_low, free_high);

      // average
      weight_low = queue_field[q][REG_WEIGHT].low(t);
      weight_high = queue_field[q][REG_WEIGHT].high(t);
      next_low = average_step(average_low[q], length_low, weight_low);
      next_high = average_step(average_high[q], length_high, weight_low);
      if (weight_high != weight_low) begin
        longint other_low;
        longint other_high;
        other_low = average_step(average_low[q], length_low, weight_high);
        other_high = average_step(average_high[q], length_high, weight_high);
        if (other_low < next_low)
          next_low = other_low;
        if (other_high > next_high)
          next_high = other_high;
      end
      if (valid_sure) begin
        average_low[q] = next_low;
        average_high[q] = next_high;
      end else begin
        if (next_low < average_low[q])
          average_low[q] = next_low;
        if (next_high > average_high[q])
          average_high[q] = next_high;
      end
      a_low = int'(average_low[q] >>> 15);
      a_high = int'(average_high[q] >>> 15);
      decision_inputs = $sformatf("length %0d..%0d, free %0d..%0d, average %0d..%0d, lfsr %h%s", length_low,
                                  length_high, free_low, free_high, a_low, a_high, lfsr, lfsr_known ? "" : " unknown");

      // random value before this SOP's step
      r = lfsr;
      r_known = lfsr_known;
      if (valid_sure)
        lfsr = lfsr_step(lfsr);
      else
        lfsr_known = 0;

      result = 0;

      // rule 1: queue limit
      begin
        int limit_low;
        int limit_high;
        limit_low = queue_field[q][REG_LIMIT].low(t);
        limit_high = queue_field[q][REG_LIMIT].high(t);
        if (length_high >= limit_low)
          result[DROP] = 1;
        if (!(length_low < limit_high))
          return result;
      end

      // rule 2: buffer reserve
      begin
        int reserve_low;
        int reserve_high;
        reserve_low = reserve.low(t);
        reserve_high = reserve.high(t);
        if (free_low < reserve_high)
          result[DROP] = 1;
        if (!(free_high >= reserve_low))
          return result;
      end

      // rule 3: maximum threshold
      begin
        int max_low;
        int max_high;
        max_low = queue_field[q][REG_MAX_TH].low(t);
        max_high = queue_field[q][REG_MAX_TH].high(t);
        if (a_high >= max_low)
          result[DROP] = 1;
        if (!(a_low < max_high))
          return result;
      end

      // rule 4: probability band, else rule 5
      begin
        int min_low;
        int min_high;
        longint p_low;
        longint p_high;
        longint span;
        min_low = queue_field[q][REG_MIN_TH].low(t);
        min_high = queue_field[q][REG_MIN_TH].high(t);
        if (a_low < min_high)
          result[ADMIT] = 1;
        if (a_high >= min_low) begin
          span = a_low - min_high;
          if (span < 0)
            span = 0;
          p_low = span * queue_field[q][FIELD_SLOPE].low(t);
          if (p_low > queue_field[q][REG_PROB].low(t))
            p_low = queue_field[q][REG_PROB].low(t);
          span = a_high - min_low;
          if (span < 0)
            span = 0;
          p_high = span * queue_field[q][FIELD_SLOPE].high(t);
          if (p_high > queue_field[q][REG_PROB].high(t))
            p_high = queue_field[q][REG_PROB].high(t);
          if (!r_known || longint'(r) < p_high) begin
            if (packet.ect && ecn_off.low(t) == 0)
              result[MARK] = 1;
            if (!packet.ect || ecn_off.high(t) != 0)
              result[DROP] = 1;
          end
          if (!r_known || longint'(r) >= p_low)
            result[ADMIT] = 1;
        end
      end
      return result;
    endfunction

    // OUTCOME BOOKKEEPING
    function void narrow(ibuf_packet packet, string cause);
      byte allowed;
      if (packet.sent)
        allowed = packet.sent_ce ? (8'h1 << MARK) : (8'h1 << ADMIT);
      else if (packet.skipped)
        allowed = ~SENDABLE;
      else
        allowed = 8'hFF;
      if ((packet.outcome & allowed) == 0) begin
        if (packet.sent)
          fail($sformatf("packet %0d (port %0d prio %0d) was sent with ce=%0b, but its outcome is %s (%s)",
                         packet.id, packet.port, packet.prio, packet.sent_ce, outcome_text(packet.outcome), cause));
        else
          fail($sformatf("packet %0d (port %0d prio %0d) was passed over in its queue, but its outcome is %s (%s)",
                         packet.id, packet.port, packet.prio, outcome_text(packet.outcome), cause));
        packet.outcome = allowed;
      end
      packet.outcome = packet.outcome & allowed;
    endfunction

    // Adds truncation to every stored outcome; sure removes the untruncated ones.
    function void truncate(ibuf_packet packet, bit sure, int index, string cause);
      byte stored_whole;
      stored_whole = packet.outcome & SENDABLE;
      packet.outcome = packet.outcome | (stored_whole << 1);
      if (sure) begin
        packet.outcome = packet.outcome & ~SENDABLE;
        if (index < packet.truncate_sure)
          packet.truncate_sure = index;
      end
      if (index < packet.truncate_maybe)
        packet.truncate_maybe = index;
      if (packet.outcome[DROP] && sure)
        packet.outcome[DROP_TRUNCATED] = 1;
      narrow(packet, cause);
    endfunction

    function void count_event(int counter, bit sure);
      if (sure)
        event_low[counter]++;
      event_high[counter]++;
    endfunction

    // DELAYED PASS
    // Processes every sampled cell and reset older than delay_ns, in sampling order.
    function void advance(realtime now);
      while (pending.size() > 0 && pending[0].time_ns <= now - delay_ns) begin
        ibuf_event item;
        item = pending.pop_front();
        process(item);
      end
    endfunction

    function void flush();
      while (pending.size() > 0) begin
        ibuf_event item;
        item = pending.pop_front();
        process(item);
      end
    endfunction

    function void process(ibuf_event item);
      case (item.kind)
        EVENT_CORE_ASSERT: begin
          // Pre-reset packets that are still waiting will never leave.
          for (int q = 0; q < QUEUES; q++) begin
            foreach (order[q][i])
              if (order[q][i].epoch < epoch && !order[q][i].sent) begin
                order[q][i].outcome = order[q][i].outcome & ~SENDABLE;
                if (order[q][i].outcome == 0)
                  order[q][i].outcome = 8'h1 << LOST;
                order[q][i].skipped = 1;
              end
          end
          core_reset_state();
          processed_epoch++;
          core_blocked = 1;
          core_edge_gate = 0;
        end
        EVENT_CORE_RELEASE: core_edge_gate = item.mac_edge;
        EVENT_MAC_ASSERT: begin
          mac_blocked = 1;
          mac_edge_gate = 0;
          // Every open packet is closed as truncated and the body cells that follow it are suspect.
          for (int p = 0; p < PORTS; p++) begin
            if (port_open[p] && port_packet[p] != null) begin
              truncate(port_packet[p], 1, port_count[p], "mac reset");
              if (port_packet[p].outcome[DROP])
                port_packet[p].outcome[DROP_TRUNCATED] = 1;
            end
            if (port_open[p] || port_filtered[p])
              port_tainted[p] = 1;
            port_open[p] = 0;
            port_packet[p] = null;
            port_filtered[p] = 0;
            port_discarding[p] = 0;
          end
        end
        EVENT_MAC_RELEASE: mac_edge_gate = item.mac_edge;
        EVENT_CELL: process_cell(item);
      endcase
    endfunction

    // A cell sampled shortly before an assertion may have been lost with the FIFO.
    function bit near_assertion(realtime t);
      foreach (pending[i]) begin
        if (pending[i].time_ns > t + unsure_window)
          break;
        if ((pending[i].kind == EVENT_MAC_ASSERT || pending[i].kind == EVENT_CORE_ASSERT) &&
            pending[i].time_ns > t)
          return 1;
      end
      return 0;
    endfunction

    function void process_cell(ibuf_event item);
      int p;
      bit blocked;
      bit unsure;
      ibuf_packet packet;
      p = item.port;
      packet = item.packet;
      blocked = 0;
      if (core_blocked) begin
        if (core_edge_gate != 0 && item.mac_edge >= core_edge_gate)
          core_blocked = 0;
        else
          blocked = 1;
      end
      if (mac_blocked) begin
        if (mac_edge_gate != 0 && item.mac_edge >= mac_edge_gate)
          mac_blocked = 0;
        else
          blocked = 1;
      end
      unsure = near_assertion(item.time_ns);
      if (packet != null && packet.epoch != processed_epoch) begin
        // sampled before a core reset that the delayed pass has already applied
        blocked = 1;
      end

      if (item.sop) begin
        if (blocked) begin
          packet.outcome = (8'h1 << LOST) | (8'h1 << DROP);
          packet.decided = 1;
          port_filtered[p] = 1;
          port_tainted[p] = 0;
          narrow(packet, "sampled while a reset held the rx side");
          if (item.eop)
            port_filtered[p] = 0;
          return;
        end
        port_filtered[p] = 0;
        port_tainted[p] = 0;
        if (item.eop) begin
          packet.outcome = 8'h1 << DROP;
          if (unsure)
            packet.outcome[LOST] = 1;
          packet.decided = 1;
          narrow(packet, "single-cell packet");
          return;
        end
        if (port_open[p]) begin
          // the open packet is closed as truncated, the new one is dropped whole
          if (port_packet[p] != null) begin
            if ((port_packet[p].outcome & STORED) != 0) begin
              truncate(port_packet[p], 1, port_count[p], "interrupted by a SOP");
              if (port_packet[p].outcome[DROP])
                port_packet[p].outcome[DROP_TRUNCATED] = 1;
            end else begin
              port_packet[p].outcome = port_packet[p].outcome | (8'h1 << DROP_TRUNCATED);
            end
          end else begin
            count_event(COUNT_TRUNCATED, 0);
          end
          packet.outcome = 8'h1 << DROP;
          if (unsure)
            packet.outcome[LOST] = 1;
          packet.decided = 1;
          narrow(packet, "SOP on an open port");
          port_open[p] = 1;
          port_packet[p] = packet;
          port_count[p] = 1;
          port_discarding[p] = 0;
          return;
        end
        // valid SOP
        packet.outcome = decide(packet, !unsure);
        if (unsure)
          packet.outcome = packet.outcome | (8'h1 << LOST);
        packet.decided = 1;
        if (strict && !unsure && $countones(packet.outcome) > 1) begin
          fail($sformatf("bench spacing left the decision of packet %0d (queue %0d) open: %s, from %s",
                         packet.id, packet.queue, outcome_text(packet.outcome), decision_inputs));
        end
        narrow(packet, "admission");
        port_open[p] = 1;
        port_packet[p] = packet;
        port_count[p] = 1;
        port_discarding[p] = 0;
        if ((packet.outcome & STORED) != 0) begin
          present[packet.queue].push_back(packet);
          allocate(packet, 0, item.time_ns);
        end
        return;
      end

      // body and EOP cells
      if (port_filtered[p]) begin
        if (item.eop)
          port_filtered[p] = 0;
        return;
      end
      if (blocked) begin
        if (port_open[p])
          port_tainted[p] = 1;
        count_event(COUNT_ORPHANS, 0);
        return;
      end
      if (!port_open[p]) begin
        if (port_discarding[p]) begin
          if (item.eop)
            port_discarding[p] = 0;
          return;
        end
        count_event(COUNT_ORPHANS, !(unsure || port_tainted[p]));
        if (item.eop)
          port_tainted[p] = 0;
        return;
      end
      port_count[p]++;
      packet = port_packet[p];
      if (port_count[p] > MAX_CELLS) begin
        if (packet != null) begin
          if ((packet.outcome & STORED) != 0)
            truncate(packet, 1, MAX_CELLS, "65th cell");
          else
            packet.outcome = packet.outcome | (8'h1 << DROP_TRUNCATED);
        end
        port_open[p] = 0;
        port_packet[p] = null;
        port_discarding[p] = !item.eop;
        return;
      end
      if (packet != null && (packet.outcome & STORED) != 0)
        allocate(packet, port_count[p] - 1, item.time_ns);
      if (unsure && packet != null)
        truncate(packet, 0, port_count[p] - 1, "cell sampled near a reset");
      if (item.eop) begin
        port_open[p] = 0;
        port_packet[p] = null;
      end
    endfunction

    // Storage of one admitted cell; runs out of space only where RESERVE is below the worst case.
    function void allocate(ibuf_packet packet, int index, realtime t_cell);
      int free_low;
      int free_high;
      if (reserve.low(t_cell) >= 8 * MAX_CELLS)
        return;
      allocation_bounds(t_cell, free_low, free_high);
      if (free_high <= 0)
        truncate(packet, 1, index, "no free cell");
      else if (free_low <= 0)
        truncate(packet, 0, index, "perhaps no free cell");
    endfunction

    // EGRESS
    // Returns the packet that a SOP cell on tx starts, after checking the queue order.
    function ibuf_packet egress_start(bit [255:0] data, int port, int prio, bit ce);
      int id;
      int q;
      ibuf_packet packet;
      id = data[31:0];
      if (!packets.exists(id)) begin
        fail($sformatf("tx SOP carries unknown packet number %0d (port %0d prio %0d)", id, port, prio));
        return null;
      end
      packet = packets[id];
      q = port * PRIOS + prio;
      if (packet.queue != q) begin
        fail($sformatf("packet %0d of queue %0d (port %0d prio %0d) left with port %0d prio %0d",
                       id, packet.queue, packet.port, packet.prio, port, prio));
        return null;
      end
      if (packet.sent) begin
        fail($sformatf("packet %0d was sent a second time", id));
        return null;
      end
      if (!packet.closed) begin
        fail($sformatf("packet %0d was sent before its last cell arrived on rx", id));
        return null;
      end
      if (packet.interrupted) begin
        fail($sformatf("packet %0d was interrupted by a SOP on rx and must never be sent", id));
        return null;
      end
      if (packet.cells() > MAX_CELLS) begin
        fail($sformatf("packet %0d has %0d cells and must never be sent", id, packet.cells()));
        return null;
      end
      if (packet.epoch != epoch) begin
        fail($sformatf("packet %0d was sampled before the last core reset and must never be sent", id));
        return null;
      end
      while (order[q].size() > 0 && order[q][0] != packet) begin
        ibuf_packet earlier;
        earlier = order[q].pop_front();
        if (earlier.epoch != epoch) begin
          earlier.skipped = 1;
          earlier.outcome = 8'h1 << LOST;
        end else if (!earlier.sent) begin
          earlier.skipped = 1;
          narrow(earlier, $sformatf("packet %0d of the same queue was sent first", id));
          earlier.gone = 1;
          earlier.gone_time = $realtime;
        end
      end
      if (order[q].size() == 0) begin
        fail($sformatf("packet %0d is not waiting in queue %0d", id, q));
        return null;
      end
      void'(order[q].pop_front());
      packet.sent = 1;
      packet.sent_ce = ce;
      narrow(packet, "sent");
      return packet;
    endfunction

    function void egress_cell(ibuf_packet packet, int index);
      if (index < packet.depart_time.size())
        packet.depart_time[index] = $realtime;
      if (index == packet.cells() - 1) begin
        packet.gone = 1;
        packet.gone_time = $realtime;
      end
    endfunction

    // Drops the packets that have left the buffer from the length lists.
    function void prune(realtime now);
      for (int q = 0; q < QUEUES; q++)
        while (present[q].size() > 0 && present[q][0].gone && present[q][0].gone_time < now - 40 * core_period)
          void'(present[q].pop_front());
    endfunction

    // END OF A TEST
    // After traffic has drained, every packet not sent is known not to be sent.
    function void settle();
      flush();
      for (int q = 0; q < QUEUES; q++)
        while (order[q].size() > 0) begin
          ibuf_packet packet;
          packet = order[q].pop_front();
          if (!packet.sent) begin
            packet.skipped = 1;
            narrow(packet, "never sent");
          end
        end
    endfunction

    // One pass over the packets gives the bounds of every counter, since a long run holds many thousand packets.
    function void counter_bounds(output longint low[COUNTERS], output longint high[COUNTERS]);
      for (int c = 0; c < COUNTERS; c++) begin
        low[c] = event_low[c];
        high[c] = event_high[c];
      end
      foreach (packets[id]) begin
        ibuf_packet packet;
        int counter[3];
        byte bits[3];
        byte outcome;
        packet = packets[id];
        if (packet.epoch != epoch || !packet.decided)
          continue;
        outcome = packet.outcome;
        counter = '{packet.queue, QUEUES + packet.queue, COUNT_TRUNCATED};
        bits = '{(8'h1 << DROP) | (8'h1 << DROP_TRUNCATED), (8'h1 << MARK) | (8'h1 << MARK_TRUNCATED), TRUNCATED};
        for (int k = 0; k < 3; k++) begin
          if ((outcome & bits[k]) != 0)
            high[counter[k]]++;
          if ((outcome & ~bits[k]) == 0)
            low[counter[k]]++;
        end
      end
    endfunction

    function string counter_name(int counter);
      if (counter < QUEUES)
        return $sformatf("DROP[%0d]", counter);
      if (counter < 2 * QUEUES)
        return $sformatf("MARK[%0d]", counter - QUEUES);
      if (counter == COUNT_ORPHANS)
        return "ORPHANS";
      return "TRUNCATED";
    endfunction

    function void check_counters();
      longint low[COUNTERS];
      longint high[COUNTERS];
      counter_bounds(low, high);
      for (int c = 0; c < COUNTERS; c++)
        if (read_sum[c] < low[c] || read_sum[c] > high[c])
          fail($sformatf("%s read %0d in total since the last core reset, model expects %0d to %0d",
                         counter_name(c), read_sum[c], low[c], high[c]));
    endfunction

    function int counter_address(int counter);
      if (counter < QUEUES)
        return ADDR_DROP + 4 * counter;
      if (counter < 2 * QUEUES)
        return ADDR_MARK + 4 * (counter - QUEUES);
      if (counter == COUNT_ORPHANS)
        return ADDR_ORPHANS;
      return ADDR_TRUNCATED;
    endfunction

    // Packets that must still leave; used to wait for a drain.
    function int owed();
      int count;
      count = 0;
      for (int q = 0; q < QUEUES; q++)
        foreach (order[q][i])
          if (!order[q][i].sent && order[q][i].decided && (order[q][i].outcome & ~SENDABLE) == 0)
            count++;
      return count;
    endfunction

    function void report_owed();
      for (int q = 0; q < QUEUES; q++)
        foreach (order[q][i])
          if (!order[q][i].sent && order[q][i].decided && (order[q][i].outcome & ~SENDABLE) == 0)
            fail($sformatf("packet %0d of queue %0d (%0d cells, sampled at %0.3f ns) was admitted and never sent",
                           order[q][i].id, q, order[q][i].cells(), order[q][i].sop_time));
    endfunction

    // Packets by outcome: admitted, marked, dropped, truncated, several still possible.
    function string outcome_summary();
      int count[5];
      count = '{0, 0, 0, 0, 0};
      foreach (packets[id]) begin
        byte outcome;
        outcome = packets[id].outcome;
        if ($countones(outcome) != 1)
          count[4]++;
        else if (outcome[ADMIT])
          count[0]++;
        else if (outcome[MARK])
          count[1]++;
        else if (outcome[DROP] || outcome[LOST])
          count[2]++;
        else
          count[3]++;
      end
      return $sformatf("%0d admitted, %0d marked, %0d dropped, %0d truncated, %0d open", count[0], count[1],
                       count[2], count[3], count[4]);
    endfunction

    function int sent_count();
      int count;
      count = 0;
      foreach (packets[id])
        if (packets[id].sent)
          count++;
      return count;
    endfunction
  endclass

endpackage

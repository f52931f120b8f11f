const
  -- SIZE
  BANKS: 2;
  ROWS: 2;
  CELLS: BANKS * ROWS;
  QUEUES: 2;                         -- one queue on each of two ports
  MAX_LENGTH: 3;                     -- cells in a packet
  IQ_DEPTH: 2;

  -- FAULT SWITCHES
  -- All are false for the design as built. Each one, set true, breaks one rule
  -- of the design and brings back the counterexample that led to it.
  FAULT_DRAIN_IGNORES_ARRIVAL: false; -- an arrival in the drain cycle does not become the head
  FAULT_PENDING_OVER_WRITE: false;   -- pending entry wins over the same-cycle link write
  FAULT_FREE_BEHIND_TAKE: false;     -- freed index waits in the bitmap behind a taken prefetch
  FAULT_BODY_TAKES_E4: false;        -- E5 stores a body cell on the decision it carried
  FAULT_WRITE_DRAINED_TAIL: false;   -- an arrival to a drained queue writes the old tail
  FAULT_REFILL_TAKEN_SLOT: false;    -- a grant refills the slot in the cycle it is taken

type
  cell_t: 0..CELLS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  queue_t: 0..QUEUES-1;
  pid_t: 0..CELLS-1;                 -- packet number within a queue, 0 is the oldest
  idx_t: 0..MAX_LENGTH-1;
  count_t: 0..CELLS;
  iq_index_t: 0..IQ_DEPTH-1;
  kind_t: enum { NONE, SOP, BODY, EOP };
  source_t: enum { FROM_MACRO, FROM_PENDING, FROM_WRITE };

  entry_t: record
    next: cell_t;
    eop: boolean;
    discard: boolean;
  end;

  tag_t: record                      -- cell data: queue, packet, position
    q: queue_t;
    pid: pid_t;
    idx: idx_t;
  end;

  issue_t: record
    cell: cell_t;
    q: queue_t;
    sop: boolean;
    eop: boolean;
    discard: boolean;
  end;

var
  -- ENQUEUE
  open: array [queue_t] of boolean;
  seen: array [queue_t] of 1..MAX_LENGTH;
  storing: array [queue_t] of boolean;
  first: array [queue_t] of cell_t;
  just_truncated: array [queue_t] of boolean;

  -- QUEUE STATE
  head: array [queue_t] of cell_t;
  tail: array [queue_t] of cell_t;
  pend: array [queue_t] of entry_t;
  drained: array [queue_t] of boolean;
  len: array [queue_t] of count_t;
  pkts: array [queue_t] of count_t;

  -- MEMORIES
  link: array [cell_t] of entry_t;
  data: array [cell_t] of tag_t;

  -- FREE MAPS
  bits: array [bank_t] of array [row_t] of boolean;
  pf_valid: array [bank_t] of boolean;
  pf: array [bank_t] of row_t;
  free_count: array [bank_t] of 0..ROWS;

  -- DEQUEUE
  elig: array [queue_t] of boolean;
  slot_valid: boolean;
  slot: queue_t;
  d2_valid: boolean;
  d2_q: queue_t;
  d2_cell: cell_t;
  d2_first: boolean;
  d2_src: source_t;
  d2_entry: entry_t;
  held_valid: boolean;
  held_q: queue_t;
  held_cell: cell_t;
  pkt_discard: boolean;
  iq: array [iq_index_t] of issue_t;
  iq_count: 0..IQ_DEPTH;
  release_valid: boolean;
  release_q: queue_t;
  release_cell: cell_t;

  -- CHECKER STATE
  pid: array [queue_t] of pid_t;
  sidx: array [queue_t] of 0..MAX_LENGTH;
  next_pid: array [queue_t] of count_t;
  g_disc: array [queue_t] of array [pid_t] of boolean;
  g_last: array [queue_t] of array [pid_t] of idx_t;
  g_granted: array [queue_t] of count_t;
  exp_idx: array [queue_t] of idx_t;
  tx_open: boolean;
  tx_q: queue_t;

function cell_of(b: bank_t; r: row_t): cell_t;
begin
  return b * ROWS + r;
end;

function bank_of(c: cell_t): bank_t;
begin
  return c / ROWS;
end;

function row_of(c: cell_t): row_t;
begin
  return c % ROWS;
end;

function used(c: cell_t): boolean;
begin
  return !isundefined(data[c].q);
end;

function total_free(): count_t;
var n: count_t;
begin
  n := 0;
  for b: bank_t do
    n := n + free_count[b];
  endfor;
  return n;
end;

procedure forget_port(p: queue_t);
begin
  storing[p] := false;
  undefine first[p];
  undefine pid[p];
  undefine sidx[p];
end;

procedure forget_queue(q: queue_t);
begin
  undefine head[q];
  undefine tail[q];
  undefine pend[q];
end;

-- The oldest packet of a queue has left, so every packet number of the queue
-- moves down by one.
procedure renumber(q: queue_t);
begin
  for c: cell_t do
    if used(c) then
      if data[c].q = q then
        data[c].pid := data[c].pid - 1;
      endif;
    endif;
  endfor;
  if !isundefined(pid[q]) then
    pid[q] := pid[q] - 1;
  endif;
  for i: pid_t do
    if i < CELLS - 1 then
      if isundefined(g_disc[q][i + 1]) then
        undefine g_disc[q][i];
      else
        g_disc[q][i] := g_disc[q][i + 1];
      endif;
      if isundefined(g_last[q][i + 1]) then
        undefine g_last[q][i];
      else
        g_last[q][i] := g_last[q][i + 1];
      endif;
    endif;
  endfor;
  undefine g_disc[q][CELLS - 1];
  undefine g_last[q][CELLS - 1];
  next_pid[q] := next_pid[q] - 1;
end;

-- Checks on the cell that leaves the issue queue, sent or discarded.
procedure leave(h: issue_t; sent: boolean);
var t: tag_t;
begin
  assert used(h.cell) "free cell leaves the issue queue";
  t := data[h.cell];
  assert t.q = h.q "cell of another queue";
  assert t.pid = 0 "packet out of order";
  assert t.idx = exp_idx[h.q] "cell out of order";
  assert h.sop = (t.idx = 0) "SOP flag on the wrong cell";
  assert !isundefined(g_last[h.q][0]) "cell of an incomplete packet leaves";
  assert h.eop = (t.idx = g_last[h.q][0]) "EOP flag on the wrong cell";
  assert h.discard = g_disc[h.q][0] "discard flag differs from the packet's fate";
  if sent then
    if tx_open then
      assert tx_q = h.q "packets interleaved on tx";
    else
      assert h.sop "tx starts inside a packet";
    endif;
    if h.eop then
      tx_open := false;
      undefine tx_q;
    else
      tx_open := true;
      tx_q := h.q;
    endif;
  endif;
  if h.eop then
    exp_idx[h.q] := 0;
    g_granted[h.q] := g_granted[h.q] - 1;
  else
    exp_idx[h.q] := exp_idx[h.q] + 1;
  endif;
end;

startstate
begin
  for q: queue_t do
    open[q] := false;
    undefine seen[q];
    forget_port(q);
    just_truncated[q] := false;
    forget_queue(q);
    drained[q] := true;
    len[q] := 0;
    pkts[q] := 0;
    elig[q] := false;
    next_pid[q] := 0;
    for i: pid_t do
      undefine g_disc[q][i];
      undefine g_last[q][i];
    endfor;
    g_granted[q] := 0;
    exp_idx[q] := 0;
  endfor;
  undefine link;
  undefine data;
  -- prefetch registers already loaded, as they are before the first cell
  -- reaches E5 after a reset
  for b: bank_t do
    for r: row_t do
      bits[b][r] := r != 0;
    endfor;
    pf_valid[b] := true;
    pf[b] := 0;
    free_count[b] := ROWS;
  endfor;
  slot_valid := false;
  undefine slot;
  d2_valid := false;
  undefine d2_q;
  undefine d2_cell;
  undefine d2_first;
  undefine d2_src;
  undefine d2_entry;
  held_valid := false;
  undefine held_q;
  undefine held_cell;
  undefine pkt_discard;
  undefine iq;
  iq_count := 0;
  release_valid := false;
  undefine release_q;
  undefine release_cell;
  tx_open := false;
  undefine tx_q;
end;

-- One rule is one core_clk cycle. The cell in E5 is chosen in its own cycle,
-- with the AQM decision of a SOP as the admit parameter, credit says whether
-- the credit counter is above zero, and steer picks between two banks that
-- steering may both take.
ruleset kind: kind_t; port: queue_t; admit: boolean; credit: boolean; pick: queue_t; steer: bank_t do
rule "core_clk cycle"
  (kind != NONE | port = 0)
  & (kind = SOP & !open[port] | admit)
  & (kind != BODY | open[port] & seen[port] < MAX_LENGTH - 1)
  & (kind != EOP | open[port])
  & (pick = 0 | !slot_valid & elig[0] & elig[1])
  & (steer = 0 | pf_valid[0] & pf_valid[1]
       & (kind = SOP & !open[port] & admit | (kind = BODY | kind = EOP) & storing[port]))
  & (!credit | iq_count > 0 & !iq[0].discard)
==>
var
  pkts_was: array [queue_t] of count_t;
  slot_was: boolean;
  tail_was: array [queue_t] of cell_t;
  pend_was: array [queue_t] of entry_t;
  drained_was: array [queue_t] of boolean;
  iq_was: 0..IQ_DEPTH;
  p: queue_t;
  store: boolean;
  truncate: boolean;
  stale: boolean;
  drain_now: boolean;
  d3_pop: boolean;
  d3_read: boolean;
  read_bank: bank_t;
  h: issue_t;
  found: boolean;
  chosen: bank_t;
  n: cell_t;
  give: boolean;
  given: cell_t;
  take: boolean;
  gift: boolean;
  empty_after: boolean;
  loaded: boolean;
  lw_valid: boolean;
  lw_append: boolean;
  lw_addr: cell_t;
  lw_entry: entry_t;
  entry: entry_t;
  s: cell_t;
  eop_now: boolean;
  eop_from_link: boolean;
  follow_valid: boolean;
  follow: cell_t;
  pushed: issue_t;
  room: boolean;
  cand_valid: boolean;
  cand: cell_t;
  cand_q: queue_t;
  cand_first: boolean;
  cand_from_slot: boolean;
  is_write: boolean;
  is_tail: boolean;
  src: source_t;
  granted: boolean;
  grant_q: queue_t;
begin
  for i: queue_t do
    pkts_was[i] := pkts[i];
  endfor;
  slot_was := slot_valid;
  tail_was := tail;
  pend_was := pend;
  drained_was := drained;
  iq_was := iq_count;
  lw_valid := false;
  lw_append := false;
  p := port;

  -- RELEASE
  -- The cell freed at D3 in the last cycle reaches the length and the free map.
  give := release_valid;
  if give then
    given := release_cell;
    len[release_q] := len[release_q] - 1;
    release_valid := false;
    undefine release_q;
    undefine release_cell;
  endif;

  -- FRAMING
  store := false;
  truncate := false;
  stale := false;
  switch kind
  case SOP:
    if open[p] then
      -- interrupting SOP: the open packet is truncated and the new one dropped
      truncate := storing[p];
      cover storing[p] "SOP interrupts a stored packet";
    else
      open[p] := true;
      store := admit;
    endif;
    seen[p] := 1;
  case BODY, EOP:
    stale := FAULT_BODY_TAKES_E4 & just_truncated[p] & !isundefined(first[p]);
    store := storing[p] | stale;
    if kind = BODY then
      seen[p] := seen[p] + 1;
    else
      open[p] := false;
      undefine seen[p];
    endif;
  endswitch;
  for i: queue_t do
    just_truncated[i] := false;
  endfor;

  -- D2 DRAIN
  drain_now := false;
  if d2_valid then
    drain_now := d2_src = FROM_PENDING;
  endif;

  -- D3 PLAN
  d3_pop := false;
  d3_read := false;
  if iq_count > 0 then
    h := iq[0];
    if h.discard then
      d3_pop := true;
    elsif credit then
      d3_read := true;
      read_bank := bank_of(h.cell);
    endif;
  endif;

  -- WRITE STEERING
  found := false;
  if store then
    for b: bank_t do
      if pf_valid[b] & !(d3_read & b = read_bank) then
        if !found | b = steer then
          chosen := b;
        endif;
        found := true;
      endif;
    endfor;
    if !found & d3_read then
      if pf_valid[read_bank] then
        -- only the read bank has room, so the write wins and the read waits
        chosen := read_bank;
        found := true;
        d3_read := false;
        cover true "read waits for the write";
      endif;
    endif;
    if !found then
      assert total_free() = 0 "cell truncated while a buffer cell is free";
      cover kind != SOP "no free cell truncates a packet";
      store := false;
      truncate := kind != SOP;
      if kind = SOP then
        forget_port(p);
      endif;
    endif;
  endif;

  -- D3 ISSUE
  if d3_pop | d3_read then
    cover d3_pop & h.eop "discarded packet freed";
    leave(h, d3_read);
    for i: iq_index_t do
      if i < iq_count - 1 then
        iq[i] := iq[i + 1];
      endif;
    endfor;
    undefine iq[iq_count - 1];
    iq_count := iq_count - 1;
    undefine data[h.cell];
    undefine link[h.cell];
    release_valid := true;
    release_q := h.q;
    release_cell := h.cell;
    if h.eop then
      renumber(h.q);
    endif;
  endif;

  -- FREE MAPS
  for b: bank_t do
    take := store & chosen = b;
    gift := give & bank_of(given) = b;
    cover take & gift & free_count[b] = 1 "last free cell of a bank taken and another freed";
    if take then
      n := cell_of(b, pf[b]);
    endif;
    if FAULT_FREE_BEHIND_TAKE then
      empty_after := !pf_valid[b];
    else
      empty_after := !pf_valid[b] | take;
    endif;
    loaded := false;
    if gift & empty_after then
      pf[b] := row_of(given);
      pf_valid[b] := true;
      loaded := true;
    elsif gift then
      bits[b][row_of(given)] := true;
    endif;
    if take & !loaded then
      pf_valid[b] := false;
      undefine pf[b];
    endif;
    -- find-first over the bitmap as it was before this cycle's free
    if !loaded & (take | !pf_valid[b]) then
      for r: row_t do
        if !loaded & bits[b][r] & !(gift & r = row_of(given)) then
          pf[b] := r;
          pf_valid[b] := true;
          bits[b][r] := false;
          loaded := true;
        endif;
      endfor;
    endif;
    if take then
      free_count[b] := free_count[b] - 1;
    endif;
    if gift then
      free_count[b] := free_count[b] + 1;
    endif;
  endfor;

  -- E5 STORE
  if store then
    assert !used(n) "cell handed out twice";
    if kind = SOP then
      storing[p] := true;
      first[p] := n;
      pid[p] := next_pid[p];
      sidx[p] := 0;
      next_pid[p] := next_pid[p] + 1;
      g_disc[p][pid[p]] := false;
    endif;
    data[n].q := p;
    data[n].pid := pid[p];
    data[n].idx := sidx[p];
    if !drained[p] | FAULT_WRITE_DRAINED_TAIL & !isundefined(tail[p]) then
      lw_valid := true;
      lw_append := true;
      lw_addr := tail[p];
      lw_entry := pend[p];
      lw_entry.next := n;
    endif;
    if drained[p] | drain_now & d2_q = p & !FAULT_DRAIN_IGNORES_ARRIVAL then
      cover drain_now & d2_q = p "arrival in the drain cycle becomes the head";
      head[p] := n;
    endif;
    drained[p] := false;
    tail[p] := n;
    undefine pend[p].next;
    pend[p].eop := kind = EOP;
    pend[p].discard := false;
    len[p] := len[p] + 1;
    if kind = EOP then
      pkts[p] := pkts[p] + 1;
      g_last[p][pid[p]] := sidx[p];
      forget_port(p);
    else
      sidx[p] := sidx[p] + 1;
    endif;
  endif;

  -- E5 TRUNCATION
  if truncate then
    s := first[p];
    if s = tail[p] then
      pend[p].discard := true;
      cover true "discard flag set in the pending entry";
    else
      -- masked write of the first cell's discard flag, on the free write port
      assert !lw_valid "two link writes in one cycle";
      cover true "discard flag set by a masked write";
      lw_valid := true;
      lw_addr := s;
      lw_entry := link[s];
      lw_entry.discard := true;
    endif;
    pend[p].eop := true;
    pkts[p] := pkts[p] + 1;
    g_disc[p][pid[p]] := true;
    g_last[p][pid[p]] := sidx[p] - 1;
    if FAULT_BODY_TAKES_E4 & kind = BODY then
      storing[p] := false;
      just_truncated[p] := true;
    else
      forget_port(p);
    endif;
  endif;
  if kind = EOP & !store then
    forget_port(p);
  endif;

  -- D2 RESOLVE
  -- The pending entry is read in this cycle, the link write and the macro
  -- output were taken at D1.
  eop_now := false;
  follow_valid := false;
  if d2_valid then
    if d2_src = FROM_PENDING then
      assert pend_was[d2_q].eop "chase reached a pending entry without EOP";
      entry := pend_was[d2_q];
    else
      entry := d2_entry;
    endif;
    if d2_first then
      pkt_discard := entry.discard;
    endif;
    pushed.cell := d2_cell;
    pushed.q := d2_q;
    pushed.sop := d2_first;
    pushed.eop := entry.eop;
    pushed.discard := pkt_discard;
    iq[iq_count] := pushed;
    iq_count := iq_count + 1;
    if entry.eop then
      eop_now := true;
      eop_from_link := !drain_now;
      if eop_from_link then
        head[d2_q] := entry.next;
      elsif !(store & p = d2_q) | FAULT_DRAIN_IGNORES_ARRIVAL then
        drained[d2_q] := true;
        if !(store & p = d2_q) & !FAULT_WRITE_DRAINED_TAIL then
          forget_queue(d2_q);
        endif;
      endif;
      undefine pkt_discard;
    else
      follow_valid := true;
      follow := entry.next;
    endif;
  endif;

  -- D1 CHASE
  room := iq_was + (d2_valid ? 1 : 0) < IQ_DEPTH;
  cand_valid := true;
  cand_first := false;
  cand_from_slot := false;
  if follow_valid then
    cand := follow;
    cand_q := d2_q;
  elsif held_valid then
    cand := held_cell;
    cand_q := held_q;
  elsif (!d2_valid | eop_now) & slot_valid then
    cand_q := slot;
    cand_first := true;
    cand_from_slot := true;
    if eop_now & d2_q = slot then
      assert eop_from_link "next packet of a drained queue";
      cand := entry.next;
      cover true "next packet starts at the EOP's next pointer";
    else
      cand := head[slot];
    endif;
  else
    cand_valid := false;
  endif;

  d2_valid := false;
  if cand_valid & room then
    is_write := lw_append & lw_addr = cand;
    is_tail := !drained_was[cand_q];
    if is_tail then
      is_tail := tail_was[cand_q] = cand;
    endif;
    if FAULT_PENDING_OVER_WRITE & is_tail then
      src := FROM_PENDING;
    elsif is_write then
      src := FROM_WRITE;
    elsif is_tail then
      src := FROM_PENDING;
    else
      src := FROM_MACRO;
    endif;
    switch src
    case FROM_WRITE:
      d2_entry := lw_entry;
      cover is_tail "chase takes the link write to the tail";
    case FROM_PENDING:
      undefine d2_entry;
      cover store & p != cand_q "chase reaches the tail of one queue while the other stores";
    case FROM_MACRO:
      assert !isundefined(link[cand].eop) "chase read an entry that was never written";
      d2_entry := link[cand];
    endswitch;
    d2_valid := true;
    d2_q := cand_q;
    d2_cell := cand;
    d2_first := cand_first;
    d2_src := src;
    held_valid := false;
    undefine held_q;
    undefine held_cell;
    if cand_from_slot then
      slot_valid := false;
      undefine slot;
    endif;
  elsif cand_valid & !cand_from_slot then
    cover true "full issue queue stalls the chase";
    held_valid := true;
    held_q := cand_q;
    held_cell := cand;
  endif;
  if !d2_valid then
    undefine d2_q;
    undefine d2_cell;
    undefine d2_first;
    undefine d2_src;
    undefine d2_entry;
  endif;

  -- LINK WRITE
  if lw_valid then
    link[lw_addr] := lw_entry;
  endif;

  -- D0 GRANT
  granted := false;
  if !slot_valid & (!slot_was | FAULT_REFILL_TAKEN_SLOT) then
    if elig[pick] then
      granted := true;
      grant_q := pick;
    elsif elig[1 - pick] then
      granted := true;
      grant_q := 1 - pick;
    endif;
  endif;
  if granted then
    assert pkts[grant_q] > 0 "grant without a complete packet";
    pkts[grant_q] := pkts[grant_q] - 1;
    g_granted[grant_q] := g_granted[grant_q] + 1;
    slot_valid := true;
    slot := grant_q;
  endif;
  for i: queue_t do
    elig[i] := pkts_was[i] > 0;
  endfor;
end;
end;

-- INVARIANTS

function prefetched(c: cell_t): boolean;
begin
  return pf_valid[bank_of(c)] & pf[bank_of(c)] = row_of(c);
end;

function mapped(b: bank_t): count_t;
var n: count_t;
begin
  n := 0;
  if pf_valid[b] then
    n := 1;
  endif;
  for r: row_t do
    if bits[b][r] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function cells_of(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for c: cell_t do
    if used(c) then
      if data[c].q = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function complete(q: queue_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: pid_t do
    if !isundefined(g_last[q][i]) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function releasing(c: cell_t): boolean;
begin
  return release_valid & release_cell = c;
end;

invariant "every cell is either free or used"
  forall c: cell_t do
    (used(c) ? 1 : 0) + (releasing(c) ? 1 : 0) + (prefetched(c) ? 1 : 0)
      + (bits[bank_of(c)][row_of(c)] ? 1 : 0) = 1
  endforall;

invariant "free count covers the bitmap and the prefetch register"
  forall b: bank_t do
    free_count[b] = mapped(b)
  endforall;

invariant "queue length counts the queue's cells"
  forall q: queue_t do
    len[q] = cells_of(q) + (release_valid & release_q = q ? 1 : 0)
  endforall;

invariant "link entry only for a used cell"
  forall c: cell_t do
    !isundefined(link[c].eop) -> used(c)
  endforall;

invariant "packet count matches the complete packets"
  forall q: queue_t do
    pkts[q] + g_granted[q] = complete(q)
  endforall;

cover "two packets sent back to back across queues"
  iq_count = 2 & iq[0].eop & !iq[0].discard & !iq[1].discard & iq[0].q != iq[1].q;

liveness "buffer drains"
  forall c: cell_t do !used(c) & !releasing(c) endforall;

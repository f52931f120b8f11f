const
  RESETS: 2;                         -- resets of each kind in one run

  -- FAULT SWITCHES
  -- All are false for the design as built. Each one, set true, breaks one rule
  -- of the design and brings back the counterexample that led to it.
  FAULT_KEEP_REQUEST: false;         -- the slave keeps its request toggle through a core reset
  FAULT_ANSWER_FIRST: false;         -- a waiting slave looks at the answer before the core reset
  FAULT_SHORT_HRST: false;           -- hrst_n may rise after one hclk cycle

type
  tag_t: 0..2;                       -- stands for the held address and write data
  kind_t: enum { RD, WR };
  hstate_t: enum { H_IDLE, H_ISSUE, H_WAIT, H_OKAY, H_ERR1, H_ERR2 };
  phase_t: enum { LIVE, ENDED, ABANDONED };
  budget_t: 0..RESETS;

var
  -- HCLK HALF
  hrst_n: boolean;
  hstate: hstate_t;
  req: boolean;
  in_flight: boolean;
  hkind: kind_t;                     -- held registers
  hold: tag_t;
  ack_s1: boolean;
  ack_s2: boolean;
  act_s1: boolean;                   -- core_rst_n at hclk
  act_s2: boolean;
  htag: tag_t;                       -- access in its data phase
  next_tag: tag_t;

  -- CORE HALF
  core_rst_n: boolean;
  rs1: boolean;                      -- reset synchroniser, set asynchronously
  rs2: boolean;
  rd1: boolean;                      -- two distribution stages
  rd2: boolean;
  hrst_s1: boolean;
  hrst_s2: boolean;
  req_s1: boolean;
  req_s2: boolean;
  seen: boolean;
  access: boolean;
  collect: boolean;
  ack: boolean;
  ckind: kind_t;
  ctag: tag_t;
  rdata: tag_t;

  -- TIMING
  -- hclk has two or three core_clk edges in each of its cycles. A signal that
  -- changed since the last edge of either clock can be captured either way.
  since_h: 0..3;
  req_fresh: boolean;
  hrst_fresh: boolean;
  ack_fresh: boolean;
  act_fresh: boolean;
  rs_fresh: boolean;

  -- CHECKER STATE
  g_phase: array [tag_t] of phase_t;
  g_applied: array [tag_t] of 0..2;
  g_wiped: array [tag_t] of boolean;
  g_quiet: array [tag_t] of boolean;
  stray: boolean;                    -- an answer toggle that no wait will take may come
  abandoned: boolean;                -- no access forwarded since one was abandoned
  h_low: 0..4;
  h_first: boolean;                  -- first hclk cycle after hrst_n rises
  h_core_low: 0..4;                  -- hclk edges since core_rst_n fell
  core_budget: budget_t;
  hrst_budget: budget_t;

function live(): boolean;
begin
  return hstate != H_IDLE & g_phase[htag] = LIVE;
end;

function core_quiet(): boolean;
begin
  return !core_rst_n | rs1 | rs2 | rd1 | rd2 | !act_s1 | !act_s2;
end;

function capture(src: boolean; fresh: boolean; pick: boolean): boolean;
begin
  if fresh then
    return pick;
  endif;
  return src;
end;

procedure forget(t: tag_t);
begin
  undefine g_phase[t];
  undefine g_applied[t];
  undefine g_wiped[t];
  undefine g_quiet[t];
end;

procedure end_access(okay: boolean);
begin
  assert g_phase[htag] = LIVE "access ended twice";
  if okay then
    assert g_applied[htag] = 1 "OKAY for an access not applied exactly once";
    cover g_wiped[htag] "OKAY for an access that a core reset then cleared";
  else
    assert g_quiet[htag] "ERROR without a core reset";
    assert g_applied[htag] = 0 | g_wiped[htag] "ERROR for an access that took effect";
    cover g_applied[htag] = 1 "ERROR for an access applied before the core reset";
  endif;
  forget(htag);
  g_phase[htag] := ENDED;
end;

procedure settle();
begin
  req_fresh := false;
  hrst_fresh := false;
  ack_fresh := false;
  act_fresh := false;
  rs_fresh := false;
end;

procedure set_ack(value: boolean);
begin
  if ack != value then
    ack := value;
    ack_fresh := true;
  endif;
end;

procedure set_req(value: boolean);
begin
  if req != value then
    req := value;
    req_fresh := true;
  endif;
end;

startstate
begin
  hrst_n := true;
  hstate := H_IDLE;
  req := false;
  in_flight := false;
  undefine hkind;
  undefine hold;
  ack_s1 := false;
  ack_s2 := false;
  act_s1 := true;
  act_s2 := true;
  undefine htag;
  next_tag := 0;

  core_rst_n := true;
  rs1 := false;
  rs2 := false;
  rd1 := false;
  rd2 := false;
  hrst_s1 := true;
  hrst_s2 := true;
  req_s1 := false;
  req_s2 := false;
  seen := false;
  access := false;
  collect := false;
  ack := false;
  undefine ckind;
  undefine ctag;
  undefine rdata;

  since_h := 2;
  req_fresh := false;
  hrst_fresh := false;
  ack_fresh := false;
  act_fresh := false;
  rs_fresh := false;

  for t: tag_t do
    forget(t);
  endfor;
  stray := false;
  abandoned := false;
  h_low := 0;
  h_first := false;
  h_core_low := 0;
  core_budget := RESETS;
  hrst_budget := RESETS;
end;

-- RESET PORTS

rule "core_rst_n falls"
  core_rst_n & core_budget > 0
==>
begin
  core_rst_n := false;
  act_fresh := true;
  rs1 := true;
  rs2 := true;
  h_core_low := 0;
  core_budget := core_budget - 1;
  if live() then
    g_quiet[htag] := true;
  endif;
end;

-- 32 ns covers the slave's synchroniser, a late capture and the edge that
-- acts on it, then the request level reaching the core half and the cleared
-- answer reaching the slave.
rule "core_rst_n rises"
  !core_rst_n & rd2 & h_core_low = 4 & !req_fresh & req_s1 = req & req_s2 = req
  & !ack & !ack_fresh & !ack_s1 & !ack_s2
==>
begin
  core_rst_n := true;
  act_fresh := true;
  rs_fresh := true;
end;

-- hrst_n changes just after an hclk edge.
rule "hrst_n falls"
  hrst_n & hrst_budget > 0 & since_h = 0
==>
begin
  hrst_n := false;
  hrst_fresh := true;
  hrst_budget := hrst_budget - 1;
  h_low := 0;
end;

rule "hrst_n rises"
  !hrst_n & since_h = 0 & (h_low = 4 | FAULT_SHORT_HRST & h_low >= 1)
==>
begin
  hrst_n := true;
  hrst_fresh := true;
  h_first := true;
end;

-- HCLK EDGE

ruleset start: boolean; kind: kind_t; pick_ack: boolean; pick_act: boolean do
rule "hclk edge"
  since_h >= 2
  & (start | kind = RD) & (hrst_n | !start)
  & (ack_fresh | !pick_ack) & (act_fresh | !pick_act)
==>
var
  ack_seen: boolean;
  act_seen: boolean;
  quiet: boolean;
  state_was: hstate_t;
  answer: boolean;
  request: boolean;
  first_cycle: boolean;
begin
  ack_seen := ack_s2;
  act_seen := act_s2;
  quiet := core_quiet();
  state_was := hstate;
  since_h := 0;

  -- synchronisers
  ack_s2 := ack_s1;
  ack_s1 := capture(ack, ack_fresh, pick_ack);
  act_s2 := act_s1;
  act_s1 := capture(core_rst_n, act_fresh, pick_act);
  settle();
  if !core_rst_n & h_core_low < 4 then
    h_core_low := h_core_low + 1;
  endif;

  -- slave reset
  if !hrst_n then
    if live() then
      cover hstate = H_WAIT "waiting access abandoned by hrst_n";
      g_phase[htag] := ABANDONED;
      abandoned := true;
      stray := true;
    endif;
    hstate := H_IDLE;
    undefine htag;
    set_req(false);
    in_flight := false;
    if h_low < 4 then
      h_low := h_low + 1;
    endif;
    return;
  endif;

  if live() & quiet then
    g_quiet[htag] := true;
  endif;

  -- answers and stray toggles
  answer := in_flight & ack_seen = req;
  if ack_s2 != ack_seen & !(in_flight & state_was = H_WAIT) then
    assert stray "acknowledge not expected";
    cover true "stray answer toggle reaches the slave";
  endif;
  if stray & ack_s2 = ack & ack_s1 = ack & !ack_fresh & !access & !collect & hrst_s2 & !rd2 then
    stray := false;
  endif;

  -- transfer state
  request := false;
  first_cycle := h_first;
  h_first := false;
  switch state_was
  case H_ISSUE, H_WAIT:
    if FAULT_ANSWER_FIRST & state_was = H_WAIT & answer then
      hstate := H_OKAY;
    elsif !act_seen then
      hstate := H_ERR1;
      stray := true;
    elsif state_was = H_ISSUE then
      request := true;
      hstate := H_WAIT;
    elsif answer then
      hstate := H_OKAY;
    endif;
    if hstate = H_OKAY & hkind = RD then
      assert rdata = htag "read data changed before it was taken";
      cover true "read ends with OKAY";
    endif;

  case H_ERR1:
    hstate := H_ERR2;

  else
    -- data phase ends
    if state_was = H_OKAY then
      end_access(true);
    elsif state_was = H_ERR2 then
      end_access(false);
    endif;

    -- next address phase
    if start then
      htag := next_tag;
      next_tag := (next_tag + 1) % 3;
      forget(next_tag);
      g_phase[htag] := LIVE;
      g_applied[htag] := 0;
      g_wiped[htag] := false;
      g_quiet[htag] := quiet;
      hkind := kind;
      cover first_cycle & act_seen "access forwarded in the first hclk cycle after hrst_n";
      if act_seen then
        hstate := H_ISSUE;
      else
        cover true "access refused while the core is in reset";
        hstate := H_ERR1;
      endif;
    else
      hstate := H_IDLE;
      undefine htag;
    endif;
  endswitch;

  -- request toggle
  if !act_seen & !FAULT_KEEP_REQUEST then
    set_req(false);
    in_flight := false;
  elsif request then
    assert !access & !collect & (seen = req & req_s1 = req & req_s2 = req | rd2 | !hrst_s2)
      "held registers changed while the core half could take them";
    hold := htag;
    set_req(!req);
    in_flight := true;
    abandoned := false;
  elsif answer then
    in_flight := false;
  endif;
end;
end;

-- CORE EDGE

ruleset pick_req: boolean; pick_hrst: boolean; pick_rs: boolean do
rule "core_clk edge"
  since_h < 3
  & (req_fresh | !pick_req) & (hrst_fresh | !pick_hrst) & (rs_fresh | !pick_rs)
==>
var
  req_seen: boolean;
  hrst_seen: boolean;
  in_reset: boolean;
  seen_was: boolean;
  access_was: boolean;
  collect_was: boolean;
  request_new: boolean;
begin
  req_seen := req_s2;
  hrst_seen := hrst_s2;
  in_reset := rd2;
  seen_was := seen;
  access_was := access;
  collect_was := collect;
  since_h := since_h + 1;

  -- synchronisers and reset tree
  req_s2 := req_s1;
  req_s1 := capture(req, req_fresh, pick_req);
  hrst_s2 := hrst_s1;
  hrst_s1 := capture(hrst_n, hrst_fresh, pick_hrst);
  rd2 := rd1;
  rd1 := rs2;
  if core_rst_n then
    rs2 := rs1;
    rs1 := rs_fresh & pick_rs;
  endif;
  settle();

  -- registers
  if in_reset then
    for t: tag_t do
      if !isundefined(g_applied[t]) then
        if g_applied[t] > 0 then
          g_wiped[t] := true;
        endif;
      endif;
    endfor;
  endif;
  if access_was & !in_reset then
    assert g_phase[ctag] = LIVE | g_phase[ctag] = ABANDONED & abandoned
      "request applied after its access ended";
    assert g_applied[ctag] = 0 "request applied twice";
    g_applied[ctag] := g_applied[ctag] + 1;
    cover g_phase[ctag] = ABANDONED "abandoned access applied";
  endif;

  -- request capture
  request_new := req_seen != seen_was;
  if request_new then
    ckind := hkind;
    ctag := hold;
  endif;

  -- bridge pipeline
  if in_reset | !hrst_seen then
    seen := false;
    access := false;
    collect := false;
    if ack then
      stray := true;
    endif;
    set_ack(false);
  else
    assert !request_new | !access_was & !collect_was "request while an access is under way";
    seen := req_seen;
    access := request_new;
    collect := access_was;
    if collect_was then
      if ckind = RD then
        rdata := ctag;
      endif;
      set_ack(seen_was);
    endif;
  endif;
end;
end;

-- PROPERTIES

liveness "every access ends"
  hstate = H_IDLE;

liveness "bridge settles"
  hstate = H_IDLE & !in_flight & req = seen & req_s1 = req & req_s2 = req & ack = req & ack_s2 = ack
  & hrst_n & core_rst_n & !rd2;

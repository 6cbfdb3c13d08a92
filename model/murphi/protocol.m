-- Parotia-WUE message protocol

const
  BANKS: 2;
  ROWS: 3;
  PAIRS: 2;
  WINDOW: 2;
  SLOTS: 4;
  STEPS: 3;
  STEP_BEATS: 2;
  DISP_CREDITS: 1;

  -- resets allowed in one run: 0 checks traffic alone, 1 adds one reset of either domain
  RESETS: 0;

  -- halts allowed in one run, each with row access
  HALTS: 0;

  -- commit n waits until every bank retired the marker of step n - LOAD_LAG
  LOAD_LAG: 2;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  pair_t: 0..ROWS;
  parity_t: 0..1;
  count_t: 0..STEPS;
  step_t: 0..STEPS-1;
  slot_t: 1..SLOTS;
  fill_t: 0..SLOTS;
  queue_t: 1..DISP_CREDITS;

  entry_t: record
    row: row_t;
    step: step_t;
    evicted: boolean;
    token_a: boolean;
    token_b: boolean;
  end;

  item_t: record
    marker: boolean;
    row: row_t;
    step: step_t;
    token_a: boolean;
    token_b: boolean;
  end;

  commit_state_t: enum { COMMIT_IDLE, COMMIT_WAIT_SET, COMMIT_LOAD, COMMIT_ACK };
  row_state_t: enum { ROW_IDLE, ROW_WAIT_DRAIN, ROW_ACTIVE, ROW_ACK };

var
  -- software and APB domain
  wait_for_done: boolean;
  core_resets_left: 0..1;
  apb_resets_left: 0..1;
  apb_in_reset: boolean;
  apb_clearing: boolean;
  next_commit: count_t;
  param_regs: count_t;
  commit_pending: boolean;
  commit_req: boolean;
  halt_reg: boolean;
  halts_left: 0..1;
  row_busy: boolean;
  row_req: boolean;
  seen_ack: boolean;
  seen_row_ack: boolean;
  seen_ready: boolean;
  seen_halted: boolean;
  seen_drained: boolean;
  seen_done: count_t;

  -- core crossings and parameter loader
  core_in_reset: boolean;
  core_commit_req: boolean;
  core_row_req: boolean;
  core_halt: boolean;
  commit_state: commit_state_t;
  commit_ack: boolean;
  captured: count_t;
  commits_loaded: count_t;
  bank_loaded: array[bank_t] of boolean;
  row_state: row_state_t;
  row_ack: boolean;

  -- ingress
  step: count_t;
  beats: 0..STEP_BEATS;
  sets_loaded: count_t;
  load_pulses: 0..2;
  halted: boolean;
  window: array[slot_t] of entry_t;
  entries: fill_t;
  markers_sent: array[bank_t] of count_t;
  disp_credits: array[bank_t] of 0..DISP_CREDITS;

  -- banks and egress
  queue: array[bank_t] of array[queue_t] of item_t;
  queued: array[bank_t] of 0..DISP_CREDITS;
  disp_returns: array[bank_t] of 0..DISP_CREDITS;
  params: array[bank_t] of array[parity_t] of count_t;
  pipe: array[bank_t] of item_t;
  pipe_full: array[bank_t] of boolean;
  bank_step: array[bank_t] of count_t;
  markers_retired: array[bank_t] of count_t;
  lane_step: array[bank_t] of count_t;

  -- tracked pairs: token b follows token a on the same row
  tokens: 0..2;
  token_row: row_t;
  applied_a: boolean;
  applied_b: boolean;

-- helpers

function bank_of(row: row_t): bank_t;
begin
  return row % BANKS;
end;

function leaving(i: slot_t): boolean;
begin
  return window[i].evicted | window[i].step < step;
end;

function steps_done(): count_t;
var lowest: count_t;
begin
  lowest := STEPS;
  for b: bank_t do
    if lane_step[b] < lowest then
      lowest := lane_step[b];
    endif;
  endfor;
  return lowest;
end;

function drained(): boolean;
begin
  if entries != 0 then
    return false;
  endif;
  for b: bank_t do
    if queued[b] != 0 | pipe_full[b] | markers_sent[b] != step then
      return false;
    endif;
  endfor;
  return true;
end;

function set_free(n: count_t): boolean;
begin
  if n < LOAD_LAG then
    return true;
  endif;
  for b: bank_t do
    if markers_retired[b] < n - LOAD_LAG + 1 then
      return false;
    endif;
  endfor;
  return true;
end;

function step_entries(s: count_t): boolean;
begin
  for i: slot_t do
    if i <= entries then
      if window[i].step = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function old_entries(): boolean;
begin
  for i: slot_t do
    if i <= entries then
      if window[i].step + 2 <= step then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure remove_entry(i: slot_t);
begin
  for j: slot_t do
    if j >= i & j < entries then
      window[j] := window[j + 1];
    endif;
  endfor;
  undefine window[entries];
  entries := entries - 1;
end;

procedure check_tokens(item: item_t);
begin
  if item.token_a then
    assert !applied_a "token a applied twice";
    applied_a := true;
  endif;
  if item.token_b then
    assert applied_a "token b applied before token a";
    assert !applied_b "token b applied twice";
    applied_b := true;
  endif;
end;

procedure reset_core();
begin
  core_in_reset := true;
  core_commit_req := false;
  core_row_req := false;
  core_halt := false;
  commit_state := COMMIT_IDLE;
  commit_ack := false;
  undefine captured;
  commits_loaded := 0;
  row_state := ROW_IDLE;
  row_ack := false;
  step := 0;
  beats := 0;
  sets_loaded := 0;
  load_pulses := 0;
  halted := false;
  undefine window;
  entries := 0;
  for b: bank_t do
    bank_loaded[b] := false;
    markers_sent[b] := 0;
    disp_credits[b] := DISP_CREDITS;
    undefine queue[b];
    queued[b] := 0;
    disp_returns[b] := 0;
    params[b][0] := STEPS;
    params[b][1] := STEPS;
    undefine pipe[b];
    pipe_full[b] := false;
    bank_step[b] := 0;
    markers_retired[b] := 0;
    lane_step[b] := 0;
  endfor;
  tokens := 0;
  undefine token_row;
  applied_a := false;
  applied_b := false;
end;

-- per-beat merge, eviction and allocation
procedure take_beat(p0: pair_t; p1: pair_t; last: boolean; tag: 0..1);
var
  group_row: array[0..1] of row_t;
  group_a: array[0..1] of boolean;
  group_b: array[0..1] of boolean;
  group_hit: array[0..1] of fill_t;
  groups: 0..2;
  misses: 0..2;
  live: fill_t;
  evict: fill_t;
  kept: array[slot_t] of entry_t;
  count: fill_t;
  touched: boolean;
begin
  undefine group_row;
  undefine kept;
  groups := 0;

  -- tag pair 0 as the next tracked pair
  if tag = 1 then
    if tokens = 0 then
      token_row := p0;
    endif;
    tokens := tokens + 1;
  endif;

  -- group equal rows of the beat
  for p: 0..1 do
    group_a[p] := false;
    group_b[p] := false;
  endfor;
  if p0 != ROWS then
    group_row[0] := p0;
    groups := 1;
    if tag = 1 then
      if tokens = 1 then group_a[0] := true; else group_b[0] := true; endif;
    endif;
  endif;
  if p1 != ROWS then
    if groups = 0 | p1 != p0 then
      group_row[groups] := p1;
      groups := groups + 1;
    endif;
  endif;

  -- match against the window as it stood before the beat
  misses := 0;
  for g: 0..1 do
    group_hit[g] := 0;
    if g < groups then
      for i: slot_t do
        if i <= entries then
          if !leaving(i) & window[i].row = group_row[g] then
            group_hit[g] := i;
          endif;
        endif;
      endfor;
      if group_hit[g] = 0 then
        misses := misses + 1;
      endif;
    endif;
  endfor;

  -- evict the least recent live entries that this beat did not hit
  live := 0;
  for i: slot_t do
    if i <= entries then
      if !leaving(i) then
        live := live + 1;
      endif;
    endif;
  endfor;
  evict := 0;
  if live + misses > WINDOW then
    evict := live + misses - WINDOW;
  endif;
  for i: slot_t do
    if evict > 0 & i <= entries then
      if !leaving(i) & group_hit[0] != i & group_hit[1] != i then
        window[i].evicted := true;
        evict := evict - 1;
      endif;
    endif;
  endfor;
  assert evict = 0 "eviction found no victim";

  -- keep untouched entries, then the groups in pair order
  count := 0;
  for i: slot_t do
    if i <= entries then
      touched := false;
      for g: 0..1 do
        if g < groups then
          if group_hit[g] = i then
            touched := true;
          endif;
        endif;
      endfor;
      if !touched then
        count := count + 1;
        kept[count] := window[i];
      endif;
    endif;
  endfor;
  for g: 0..1 do
    if g < groups then
      count := count + 1;
      if group_hit[g] = 0 then
        kept[count].row := group_row[g];
        kept[count].step := step;
        kept[count].evicted := false;
        kept[count].token_a := group_a[g];
        kept[count].token_b := group_b[g];
      else
        kept[count] := window[group_hit[g]];
        kept[count].token_a := kept[count].token_a | group_a[g];
        kept[count].token_b := kept[count].token_b | group_b[g];
      endif;
    endif;
  endfor;
  window := kept;
  entries := count;

  -- close the step
  if last then
    step := step + 1;
    beats := 0;
  else
    beats := beats + 1;
  endif;
end;

-- start

ruleset wait_done: boolean; resets: 0..RESETS * 2 do
startstate "reset"
begin
  wait_for_done := wait_done;
  core_resets_left := (resets = 1 ? 1 : 0);
  apb_resets_left := (resets = 2 ? 1 : 0);
  apb_in_reset := false;
  apb_clearing := false;
  next_commit := 0;
  param_regs := STEPS;
  commit_pending := false;
  commit_req := false;
  halt_reg := false;
  halts_left := HALTS;
  row_busy := false;
  row_req := false;
  seen_ack := false;
  seen_row_ack := false;
  seen_ready := true;
  seen_halted := false;
  seen_drained := true;
  seen_done := 0;
  reset_core();
  core_in_reset := false;
end;
endruleset;

-- software

rule "software commits"
  !apb_in_reset & seen_ready & !commit_pending & !seen_ack & next_commit < STEPS
  & (!wait_for_done | seen_done >= next_commit)
==>
begin
  param_regs := next_commit;
  commit_pending := true;
  commit_req := true;
end;

rule "software sets halt"
  !apb_in_reset & !halt_reg & halts_left > 0
==>
begin
  halts_left := 0;
  halt_reg := true;
end;

rule "software clears halt"
  !apb_in_reset & halt_reg & !row_busy
==>
begin
  halt_reg := false;
end;

rule "software starts row access"
  !apb_in_reset & seen_ready & halt_reg & seen_halted & seen_drained & !row_busy & !seen_row_ack
==>
begin
  row_busy := true;
  row_req := true;
end;

-- APB side of the crossings

rule "APB samples commit acknowledge"
  !apb_in_reset & seen_ack != commit_ack
==>
begin
  if commit_ack then
    assert commit_pending "acknowledge without a commit";
    commit_pending := false;
    commit_req := false;
    next_commit := next_commit + 1;
  endif;
  seen_ack := commit_ack;
end;

rule "APB samples row acknowledge"
  !apb_in_reset & seen_row_ack != row_ack
==>
begin
  if row_ack then
    assert row_busy "row acknowledge without a row access";
    row_busy := false;
    row_req := false;
  endif;
  seen_row_ack := row_ack;
end;

-- Sample HALTED and DRAINED only while HALT is set, and STEP_COUNT only for software that waits on it, to keep the state space small.
rule "APB samples halt status"
  !apb_in_reset & !core_in_reset & halt_reg
  & (seen_halted != halted | seen_drained != drained())
==>
begin
  seen_halted := halted;
  seen_drained := drained();
end;

rule "APB samples step count"
  !apb_in_reset & !core_in_reset & wait_for_done & seen_done != steps_done()
==>
begin
  seen_done := steps_done();
end;

rule "APB sees core reset"
  !apb_in_reset & core_in_reset & seen_ready
==>
begin
  seen_ready := false;
  commit_pending := false;
  commit_req := false;
  row_busy := false;
  row_req := false;
  next_commit := 0;
end;

-- Software reads the loaded commit count whenever CORE_READY rises, because a core reset during an APB reset raises no CORE_RESET.
rule "APB sees core ready"
  !apb_in_reset & !core_in_reset & !seen_ready
==>
begin
  seen_ready := true;
  next_commit := commits_loaded;
end;

-- resets

rule "core reset"
  core_resets_left > 0 & !core_in_reset
==>
begin
  core_resets_left := core_resets_left - 1;
  reset_core();
end;

-- The core stays in reset until the APB side has seen it, as the minimum rst_n length guarantees.
rule "core reset ends"
  core_in_reset & !seen_ready
==>
begin
  assert !commit_req & !row_req "request line high when the core leaves reset";
  core_in_reset := false;
end;

-- Request lines drop one pclk cycle ahead of the other registers, so the core never captures cleared values.
rule "APB reset"
  apb_resets_left > 0 & !apb_in_reset
==>
begin
  apb_resets_left := apb_resets_left - 1;
  apb_in_reset := true;
  apb_clearing := true;
  commit_req := false;
  row_req := false;
end;

rule "APB registers clear"
  apb_in_reset & apb_clearing & !core_commit_req & !core_row_req
==>
begin
  apb_clearing := false;
  param_regs := STEPS;
  commit_pending := false;
  halt_reg := false;
  row_busy := false;
  seen_ack := false;
  seen_row_ack := false;
  seen_ready := false;
  seen_halted := false;
  seen_drained := false;
  seen_done := 0;
end;

-- The APB reset lasts until the core side has closed both handshakes, as the minimum presetn length guarantees.
rule "APB reset ends"
  apb_in_reset & !apb_clearing & !commit_ack & !row_ack
  & commit_state = COMMIT_IDLE & row_state = ROW_IDLE
==>
begin
  apb_in_reset := false;
end;

-- core side of the crossings

rule "core samples commit request"
  !core_in_reset & core_commit_req != commit_req
==>
begin
  core_commit_req := commit_req;
end;

rule "core samples row request"
  !core_in_reset & core_row_req != row_req
==>
begin
  core_row_req := row_req;
end;

rule "core samples halt"
  !core_in_reset & core_halt != halt_reg
==>
begin
  core_halt := halt_reg;
end;

-- parameter loader

rule "loader sees request"
  !core_in_reset & core_commit_req & commit_state = COMMIT_IDLE
==>
begin
  commit_state := COMMIT_WAIT_SET;
end;

rule "loader sees request low"
  !core_in_reset & !core_commit_req & commit_state = COMMIT_WAIT_SET
==>
begin
  commit_state := COMMIT_IDLE;
end;

rule "loader captures commit"
  !core_in_reset & core_commit_req & commit_state = COMMIT_WAIT_SET
  & commits_loaded < STEPS & set_free(commits_loaded)
==>
begin
  assert param_regs = commits_loaded "commit carries another step's parameters";
  captured := param_regs;
  commit_state := COMMIT_LOAD;
end;

ruleset b: bank_t do
rule "loader writes bank set"
  !core_in_reset & commit_state = COMMIT_LOAD & !bank_loaded[b]
==>
begin
  params[b][captured % 2] := captured;
  bank_loaded[b] := true;
end;
endruleset;

rule "loader acknowledges"
  !core_in_reset & commit_state = COMMIT_LOAD
  & forall b: bank_t do bank_loaded[b] endforall
==>
begin
  for b: bank_t do
    bank_loaded[b] := false;
  endfor;
  undefine captured;
  commits_loaded := commits_loaded + 1;
  load_pulses := load_pulses + 1;
  commit_ack := true;
  commit_state := COMMIT_ACK;
end;

rule "loader drops acknowledge"
  !core_in_reset & commit_state = COMMIT_ACK & !core_commit_req
==>
begin
  commit_ack := false;
  commit_state := COMMIT_IDLE;
end;

-- row access

rule "row access sees request"
  !core_in_reset & core_row_req & row_state = ROW_IDLE
==>
begin
  row_state := ROW_WAIT_DRAIN;
end;

rule "row access sees request low"
  !core_in_reset & !core_row_req & row_state = ROW_WAIT_DRAIN
==>
begin
  row_state := ROW_IDLE;
end;

rule "row access starts"
  !core_in_reset & core_row_req & row_state = ROW_WAIT_DRAIN & halted & drained()
==>
begin
  row_state := ROW_ACTIVE;
end;

rule "row access completes"
  !core_in_reset & row_state = ROW_ACTIVE
==>
begin
  assert halted & drained() "row access while the block runs";
  row_ack := true;
  row_state := ROW_ACK;
end;

rule "row access drops acknowledge"
  !core_in_reset & row_state = ROW_ACK & !core_row_req
==>
begin
  row_ack := false;
  row_state := ROW_IDLE;
end;

-- ingress

rule "ingress takes load pulse"
  !core_in_reset & load_pulses > 0
==>
begin
  assert sets_loaded < step + 2 & sets_loaded < STEPS "set loaded over a set in use";
  sets_loaded := sets_loaded + 1;
  load_pulses := load_pulses - 1;
end;

rule "ingress halts"
  !core_in_reset & core_halt & !halted & beats = 0
==>
begin
  halted := true;
end;

rule "ingress resumes"
  !core_in_reset & !core_halt & halted & row_state != ROW_ACTIVE
==>
begin
  halted := false;
end;

ruleset p0: pair_t; p1: pair_t; last: boolean; tag: 0..1 do
rule "ingress accepts beat"
  !core_in_reset & step < STEPS & entries + PAIRS <= SLOTS
  & (beats + 1 < STEP_BEATS | last)
  & (beats != 0 | (sets_loaded > step & !core_halt & !halted & !old_entries()))
  & (tag != 1 | p0 != ROWS)
  & (tag = 0 | tokens = 0 | (tokens = 1 & p0 = token_row))
==>
begin
  assert row_state != ROW_ACTIVE "beat accepted during row access";
  assert !halted "beat accepted while halted";
  take_beat(p0, p1, last, tag);
end;
endruleset;

ruleset b: bank_t do

rule "window sends update"
  !core_in_reset & disp_credits[b] > 0
  & exists i: slot_t do
      i <= entries & bank_of(window[i].row) = b & leaving(i)
      & markers_sent[b] = window[i].step
      & forall j: slot_t do j >= i | bank_of(window[j].row) != b endforall
    endexists
==>
var oldest: slot_t;
begin
  oldest := SLOTS;
  for i: slot_t do
    if i <= entries then
      if bank_of(window[i].row) = b & i < oldest then
        oldest := i;
      endif;
    endif;
  endfor;
  assert queued[b] < DISP_CREDITS "dispatch queue overflow";
  queued[b] := queued[b] + 1;
  queue[b][queued[b]].marker := false;
  queue[b][queued[b]].row := window[oldest].row;
  queue[b][queued[b]].step := window[oldest].step;
  queue[b][queued[b]].token_a := window[oldest].token_a;
  queue[b][queued[b]].token_b := window[oldest].token_b;
  disp_credits[b] := disp_credits[b] - 1;
  remove_entry(oldest);
end;

rule "window sends marker"
  !core_in_reset & disp_credits[b] > 0 & markers_sent[b] < step
  & !step_entries(markers_sent[b])
==>
begin
  assert queued[b] < DISP_CREDITS "dispatch queue overflow";
  queued[b] := queued[b] + 1;
  queue[b][queued[b]].marker := true;
  queue[b][queued[b]].step := markers_sent[b];
  queue[b][queued[b]].token_a := false;
  queue[b][queued[b]].token_b := false;
  disp_credits[b] := disp_credits[b] - 1;
  markers_sent[b] := markers_sent[b] + 1;
end;

rule "ingress takes dispatch credit"
  !core_in_reset & disp_returns[b] > 0
==>
begin
  assert disp_credits[b] < DISP_CREDITS "dispatch credit beyond reset value";
  disp_credits[b] := disp_credits[b] + 1;
  disp_returns[b] := disp_returns[b] - 1;
end;

rule "bank issues"
  !core_in_reset & queued[b] > 0 & !pipe_full[b]
==>
var head: item_t;
begin
  head := queue[b][1];
  assert head.step = bank_step[b] "bank item out of step order";
  if head.marker then
    bank_step[b] := bank_step[b] + 1;
  else
    assert params[b][head.step % 2] = head.step "update issued without its step's parameters";
  endif;
  for k: queue_t do
    if k < queued[b] then
      queue[b][k] := queue[b][k + 1];
    endif;
  endfor;
  undefine queue[b][queued[b]];
  queued[b] := queued[b] - 1;
  disp_returns[b] := disp_returns[b] + 1;
  pipe[b] := head;
  pipe_full[b] := true;
end;

rule "bank writes state"
  !core_in_reset & pipe_full[b]
==>
begin
  assert pipe[b].step = lane_step[b] "lane item out of step order";
  if pipe[b].marker then
    markers_retired[b] := markers_retired[b] + 1;
    lane_step[b] := lane_step[b] + 1;
  else
    assert params[b][pipe[b].step % 2] = pipe[b].step "parameter set overwritten under an update";
    check_tokens(pipe[b]);
  endif;
  undefine pipe[b];
  pipe_full[b] := false;
end;

endruleset;

-- properties

invariant "dispatch credits conserved"
  forall b: bank_t do
    disp_credits[b] + queued[b] + disp_returns[b] = DISP_CREDITS
  endforall;

invariant "leaving entries are the oldest"
  forall i: slot_t do
    forall j: slot_t do
      (i < j & j <= entries) -> (leaving(j) -> leaving(i))
    endforall
  endforall;

invariant "at most two steps loaded ahead"
  core_in_reset | sets_loaded <= step + 2;

invariant "every tracked pair applied once drained"
  core_in_reset | !drained() | ((tokens < 1 | applied_a) & (tokens < 2 | applied_b));

liveness "block returns to quiescence"
  !core_in_reset & !apb_in_reset & drained() & beats = 0
  & !commit_pending & commit_state = COMMIT_IDLE & load_pulses = 0
  & !row_busy & row_state = ROW_IDLE;

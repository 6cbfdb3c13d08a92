-- Parotia-WUE bank pipeline

const
  ROWS: 2;
  QUEUE: 2;
  DEPTH: 4;
  OUT_FIFO: 2;
  DISP_CREDITS: 2;
  OUT_CREDITS: 2;
  STEPS: 3;

  -- last stage that the registered compare looks at before it shifts
  TRACK_LAST: DEPTH - 1;

type
  row_t: 0..ROWS-1;
  stage_t: 1..DEPTH;
  count_t: 0..STEPS;
  step_t: 0..STEPS-1;
  version_t: 0..3;
  parity_t: 0..1;
  send_t: 0..ROWS+1;

  item_t: record
    marker: boolean;
    row: row_t;
    step: step_t;
    seq: version_t;
    version: version_t;
  end;

var
  -- input register and queue
  in_valid: boolean;
  in_item: item_t;
  queue: array[1..QUEUE] of item_t;
  queued: 0..QUEUE;
  match: boolean;

  -- issue to state write
  pipe: array[stage_t] of item_t;
  pipe_valid: array[stage_t] of boolean;

  -- output FIFO and credits
  out_fifo: array[1..OUT_FIFO] of item_t;
  out_count: 0..OUT_FIFO;
  out_credits: 0..OUT_CREDITS;
  out_return: boolean;
  disp_credits: 0..DISP_CREDITS;
  disp_return: boolean;

  -- parameter sets and loader
  params: array[parity_t] of count_t;
  loaded: count_t;
  cfg_valid: boolean;
  cfg_value: step_t;
  marker_pulse: boolean;
  markers_retired: count_t;

  -- sender and ghost state
  send_step: count_t;
  send_seq: version_t;
  expect_seq: version_t;
  expect_step: count_t;
  row_version: array[row_t] of version_t;

function tracked(row: row_t): boolean;
begin
  for k: stage_t do
    if k <= TRACK_LAST then
      if pipe_valid[k] then
        if !pipe[k].marker & pipe[k].row = row then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function in_flight(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for k: stage_t do
    if pipe_valid[k] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

startstate "reset"
begin
  in_valid := false;
  undefine in_item;
  undefine queue;
  queued := 0;
  match := false;
  undefine pipe;
  for k: stage_t do
    pipe_valid[k] := false;
  endfor;
  undefine out_fifo;
  out_count := 0;
  out_credits := OUT_CREDITS;
  out_return := false;
  disp_credits := DISP_CREDITS;
  disp_return := false;
  params[0] := STEPS;
  params[1] := STEPS;
  loaded := 0;
  cfg_valid := false;
  undefine cfg_value;
  marker_pulse := false;
  markers_retired := 0;
  send_step := 0;
  send_seq := 0;
  expect_seq := 0;
  expect_step := 0;
  for r: row_t do
    row_version[r] := 0;
  endfor;
end;

ruleset send: send_t; ready: boolean; load: boolean do
rule "clock"
  (send = ROWS + 1 | (disp_credits > 0 & send_step < STEPS & loaded > send_step))
  & (!load | (!cfg_valid & loaded < STEPS & loaded <= markers_retired + 1))
==>
var
  head: item_t;
  issue: boolean;
  written: boolean;
  written_row: row_t;
  next_head: item_t;
  next_valid: boolean;
  next_match: boolean;
  leaving: item_t;
  popped: boolean;
  pulse: boolean;
begin
  undefine head;
  undefine written_row;
  undefine next_head;
  undefine leaving;

  -- write the row in the last stage
  written := false;
  if pipe_valid[DEPTH] then
    if !pipe[DEPTH].marker then
      written := true;
      written_row := pipe[DEPTH].row;
      assert row_version[written_row] = pipe[DEPTH].version "update lost: row read before its earlier update was written";
    endif;
  endif;

  -- check parameter reads along the pipeline
  for k: stage_t do
    if pipe_valid[k] then
      if !pipe[k].marker then
        assert params[pipe[k].step % 2] = pipe[k].step "parameter set changed under an update";
      endif;
    endif;
  endfor;

  -- decide issue from registered state only
  issue := queued > 0 & !match & out_credits > 0;
  if issue then
    head := queue[1];
    if !head.marker then
      assert !(written & written_row = head.row) "row read and written in one cycle";
      assert params[head.step % 2] = head.step "update issued without its step's parameters";
      head.version := row_version[head.row];
    endif;
  endif;

  -- compare the next head against the rows in flight next cycle
  next_valid := false;
  if issue then
    if queued >= 2 then
      next_head := queue[2];
      next_valid := true;
    elsif in_valid then
      next_head := in_item;
      next_valid := true;
    endif;
  else
    if queued >= 1 then
      next_head := queue[1];
      next_valid := true;
    elsif in_valid then
      next_head := in_item;
      next_valid := true;
    endif;
  endif;
  next_match := false;
  if next_valid then
    if !next_head.marker then
      next_match := tracked(next_head.row);
      if issue then
        if !head.marker & head.row = next_head.row then
          next_match := true;
        endif;
      endif;
    endif;
  endif;

  -- send one item to the egress
  popped := false;
  if ready & out_count > 0 then
    leaving := out_fifo[1];
    assert leaving.seq = expect_seq "item left out of order";
    assert leaving.step = expect_step "item left in another step";
    expect_seq := (expect_seq + 1) % 4;
    if leaving.marker then
      expect_step := expect_step + 1;
    endif;
    for k: 1..OUT_FIFO do
      if k < out_count then
        out_fifo[k] := out_fifo[k + 1];
      endif;
    endfor;
    undefine out_fifo[out_count];
    out_count := out_count - 1;
    popped := true;
  endif;

  -- retire the last stage into the output FIFO
  pulse := marker_pulse;
  marker_pulse := false;
  if pipe_valid[DEPTH] then
    assert out_count < OUT_FIFO "output FIFO overflow";
    out_count := out_count + 1;
    out_fifo[out_count] := pipe[DEPTH];
    if written then
      row_version[written_row] := (row_version[written_row] + 1) % 4;
    else
      marker_pulse := true;
    endif;
  endif;

  -- shift the pipeline
  for k := DEPTH to 2 by -1 do
    pipe[k] := pipe[k - 1];
    pipe_valid[k] := pipe_valid[k - 1];
  endfor;
  if issue then
    pipe[1] := head;
    pipe_valid[1] := true;
  else
    undefine pipe[1];
    pipe_valid[1] := false;
  endif;
  if !pipe_valid[DEPTH] then
    undefine pipe[DEPTH];
  endif;

  -- move the queue
  if issue then
    for k: 1..QUEUE do
      if k < queued then
        queue[k] := queue[k + 1];
      endif;
    endfor;
    undefine queue[queued];
    queued := queued - 1;
  endif;
  if in_valid then
    assert queued < QUEUE "bank queue overflow";
    queued := queued + 1;
    queue[queued] := in_item;
  endif;
  match := next_match;

  -- update credits
  if out_return then
    assert out_credits < OUT_CREDITS "egress credit beyond reset value";
  endif;
  out_credits := out_credits - (issue ? 1 : 0) + (out_return ? 1 : 0);
  out_return := popped;
  if disp_return then
    assert disp_credits < DISP_CREDITS "dispatch credit beyond reset value";
  endif;
  disp_credits := disp_credits + (disp_return ? 1 : 0);
  disp_return := issue;

  -- load a parameter set and count retired markers
  if cfg_valid then
    params[cfg_value % 2] := cfg_value;
    loaded := loaded + 1;
  endif;
  cfg_valid := false;
  undefine cfg_value;
  if load then
    cfg_valid := true;
    cfg_value := loaded;
  endif;
  if pulse then
    markers_retired := markers_retired + 1;
  endif;

  -- capture the next dispatch item
  in_valid := false;
  undefine in_item;
  if send != ROWS + 1 then
    in_valid := true;
    in_item.marker := (send = ROWS);
    if send != ROWS then
      in_item.row := send;
    endif;
    in_item.step := send_step;
    in_item.seq := send_seq;
    in_item.version := 0;
    send_seq := (send_seq + 1) % 4;
    disp_credits := disp_credits - 1;
    if send = ROWS then
      send_step := send_step + 1;
    endif;
  endif;
end;
endruleset;

invariant "dispatch credits conserved"
  disp_credits + (disp_return ? 1 : 0) + (in_valid ? 1 : 0) + queued = DISP_CREDITS;

invariant "egress credits conserved"
  out_credits + (out_return ? 1 : 0) + in_flight() + out_count = OUT_CREDITS;

liveness "bank empties"
  !in_valid & queued = 0 & in_flight() = 0 & out_count = 0;

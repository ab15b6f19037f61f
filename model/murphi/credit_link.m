-- vireo_fprf L2 credit link and load-return buffer, one rule per clk cycle

const
  DEPTH: 2;
  PATTERNS: 9;                 -- 3 ^ DEPTH ways to finish halves in one cycle
  SEEN_DOWN_RULE: true;
  TWO_CYCLE_DROP: true;
  OWED_COUNT: true;

type
  entry_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  halves_t: 0..2;
  sender_t: enum { SENDER_DOWN, SENDER_UP };
  request_t: enum { NO_REQUEST, FRESH, STALE };
  entry_r: record
    live: halves_t;
    stale: boolean;
  end;

var
  -- block side
  rst: boolean;
  ready: boolean;
  credit: boolean;
  seen_down: boolean;
  down_once: boolean;          -- l2_link_up was low in the last cycle, not reset
  owed: count_t;
  late_frees: count_t;         -- entries freed by a newer half's cancel, counted one cycle later
  lrb: array [entry_t] of entry_r;

  -- sender side
  sender: sender_t;
  sender_credits: count_t;
  sender_lag: boolean;

  -- returns in the sender that belong to a request made before the last reset of either end
  sender_old: boolean;

  -- One LOAD request on its way from the read stage to the sender, and its return held by the sender. It turns
  -- stale when l2_link_up falls or the block resets after the LOAD left the read stage, because the pending bit
  -- that its return would clear is gone by then.
  request_m: request_t;
  request_o: request_t;
  sender_request: request_t;

function digit(pattern: 0..PATTERNS-1; index: entry_t): halves_t;
var
  rest: 0..PATTERNS-1;
begin
  rest := pattern;
  for i: entry_t do
    if i < index then
      rest := rest / 3;
    end;
  end;
  return rest % 3;
end;

function pattern_fits(pattern: 0..PATTERNS-1): boolean;
begin
  for i: entry_t do
    if digit(pattern, i) > lrb[i].live then
      return false;
    end;
  end;
  return true;
end;

function occupied(): count_t;
var
  count: count_t;
begin
  count := 0;
  for i: entry_t do
    if lrb[i].live > 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_entry(i: entry_t);
begin
  lrb[i].live := 0;
  undefine lrb[i].stale;
end;

startstate "both ends in reset"
begin
  rst := true;
  ready := false;
  credit := false;
  seen_down := false;
  down_once := true;
  owed := 0;
  late_frees := 0;
  for i: entry_t do
    clear_entry(i);
  end;
  request_m := NO_REQUEST;
  request_o := NO_REQUEST;
  sender_request := NO_REQUEST;
  sender := SENDER_DOWN;
  sender_credits := 0;
  sender_lag := false;
  sender_old := true;
end;

-- One clk cycle. The parameters are the environment's choices in that cycle: the next value of
-- the block's synchronized reset, a sender reset, what the sender puts on the link, whether the
-- sender raises or drops l2_link_up now, how many halves of each entry are written or cancelled, and
-- whether those frees come from the cancels of an accepted transfer's halves, which count one cycle later, whether
-- a LOAD leaves the read stage, whether its request skips a stage on the way, and whether the transfer carries the
-- held return.
ruleset next_rst: boolean; sender_reset: boolean; send: 0..2; go_up: boolean; drop_now: boolean;
        pattern: 0..PATTERNS-1; by_arrival: boolean; load: boolean; early: boolean; with_return: boolean do
rule "cycle"
  pattern_fits(pattern)
  & (!by_arrival | send > 0)
  & (send = 0 | (sender = SENDER_UP & sender_credits > 0) | (sender = SENDER_DOWN & sender_old))
  & (!load | (request_m = NO_REQUEST & request_o = NO_REQUEST & sender_request = NO_REQUEST))
  & (!early | request_m != NO_REQUEST)
  & (!with_return | (send > 0 & sender = SENDER_UP & sender_request != NO_REQUEST))
  & (!go_up | (sender = SENDER_DOWN & ready & !sender_reset))
  & (!drop_now | (sender = SENDER_UP & (!ready | sender_lag)))
  & (!(sender = SENDER_UP & sender_lag) | drop_now | sender_reset)
==>
var
  ready_now: boolean;
  credit_now: boolean;
  link_out: boolean;
  wire_stale: boolean;
  link: boolean;
  accepted: boolean;
  was_free: array [entry_t] of boolean;
  frees: count_t;
  late_next: count_t;
  placed: boolean;
  total: 0..3*DEPTH;
begin
  ready_now := ready;
  credit_now := credit;

  -- Sender outputs
  link_out := sender = SENDER_UP;
  wire_stale := sender_old;

  -- Acceptance
  link := ready & link_out & (seen_down | !SEEN_DOWN_RULE);
  accepted := send > 0 & link & !rst;
  if accepted & with_return then
    assert sender_request != STALE "a return for a request made before the last drop was accepted";
  end;

  -- Halves written or cancelled
  frees := 0;
  for i: entry_t do
    was_free[i] := lrb[i].live = 0;
    if !was_free[i] then
      lrb[i].live := lrb[i].live - digit(pattern, i);
      if lrb[i].live = 0 then
        frees := frees + 1;
        undefine lrb[i].stale;
      end;
    end;
  end;

  -- New entry
  if accepted then
    assert !wire_stale "a transfer made before a reset was accepted";
    placed := false;
    for i: entry_t do
      if !placed & was_free[i] then
        lrb[i].live := send;
        lrb[i].stale := wire_stale;
        placed := true;
      end;
    end;
    assert placed "transfer overruns the LRB";
  end;

  -- Frees by an arrival cancel wait one cycle, and only an accepted transfer cancels
  late_next := 0;
  if by_arrival & accepted then
    late_next := frees;
    frees := 0;
  end;

  -- Owed credits and l2_credit
  if link & !rst then
    if OWED_COUNT then
      total := owed + frees + late_frees;
      credit := total > 0;
      if credit then
        owed := total - 1;
      else
        owed := total;
      end;
    else
      credit := frees + late_frees > 0;
      owed := 0;
    end;
    late_frees := late_next;
  else
    credit := false;
    owed := DEPTH - occupied();
    late_frees := 0;
  end;
  -- A drop arms the link at its second low cycle in a row with l2_ready high, and a drop of one cycle disarms it
  if !link_out then
    if TWO_CYCLE_DROP then
      seen_down := ready_now & down_once;
    else
      seen_down := seen_down | ready_now;
    end;
  end;
  down_once := !link_out;
  ready := !rst;

  -- Block reset
  if rst then
    for i: entry_t do
      clear_entry(i);
    end;
    owed := 0;
    late_frees := 0;
    credit := false;
    seen_down := false;
  end;

  -- LOAD requests
  -- A request reaches the sender one or two cycles after its LOAD leaves the read stage, and the sender keeps it
  -- only while l2_link_up is high. A LOAD leaves only while the link is up.
  if with_return then
    sender_request := NO_REQUEST;
  end;
  if early then
    if link_out then
      sender_request := request_m;
    end;
    request_m := NO_REQUEST;
  end;
  if request_o != NO_REQUEST & link_out then
    sender_request := request_o;
  end;
  request_o := request_m;
  request_m := NO_REQUEST;
  if load & link & !rst then
    request_m := FRESH;
  end;
  if !link_out | rst then
    if request_m != NO_REQUEST then
      request_m := STALE;
    end;
    if request_o != NO_REQUEST then
      request_o := STALE;
    end;
  end;
  if rst & sender_request != NO_REQUEST then
    sender_request := STALE;
  end;

  -- Sender
  if sender_reset then
    sender := SENDER_DOWN;
    sender_credits := 0;
    sender_lag := false;
    sender_old := true;
    sender_request := NO_REQUEST;
  elsif sender = SENDER_UP then
    if send > 0 then
      sender_credits := sender_credits - 1;
    end;
    if credit_now then
      assert sender_credits < DEPTH "credit beyond the LRB depth";
      sender_credits := sender_credits + 1;
    end;
    if drop_now then
      sender := SENDER_DOWN;
      sender_credits := 0;
      sender_lag := false;
      sender_request := NO_REQUEST;
    elsif !ready_now then
      sender_lag := true;
    end;
  else
    sender_credits := 0;
    if go_up then
      sender := SENDER_UP;
      sender_old := false;
    end;
  end;
  if rst then
    sender_old := true;
  end;
  rst := next_rst;
end;
end;

invariant "credits conserved while the link is up"
  (ready & sender = SENDER_UP & seen_down & !rst)
  -> sender_credits + (credit ? 1 : 0) + owed + late_frees + occupied() = DEPTH;

liveness "every credit returns to the sender"
  ready & sender = SENDER_UP & seen_down & !rst & sender_credits = DEPTH;

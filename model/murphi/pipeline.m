-- vireo_fprf read pipeline, pending table, skid register, LRB, write ports and bypass, one edge per cycle

const
  REGS: 2;
  DEPTH: 2;
  BYPASS_WRITE_PORTS: true;
  LRB_COMPARE_IN_R: true;
  BUBBLE_RULE: true;

type
  reg_t: 0..REGS-1;
  value_t: 0..1;
  port_t: 0..1;
  entry_t: 0..DEPTH-1;
  op_t: enum { FMA, LOAD };
  phase_t: enum { PICK_ISSUE, PICK_RESULTS, PICK_LINK, EDGE };

  write_r: record
    valid: boolean;
    target: reg_t;
    data: value_t;
  end;

  group_r: record
    valid: boolean;
    op: op_t;
    register: reg_t;           -- source of an FMA, target of a LOAD
    age: 0..2;                 -- taken cycles since this group was taken
  end;

  entry_r: record
    valid: boolean;
    half: array [port_t] of write_r;
  end;

var
  phase: phase_t;

  -- inputs of the current cycle
  in_group: group_r;
  in_result: array [port_t] of write_r;
  in_half: array [port_t] of write_r;
  in_link: boolean;

  -- block state
  array_data: array [reg_t] of value_t;
  pending: array [reg_t] of boolean;
  lrb: array [entry_t] of entry_r;
  write_stage: array [port_t] of write_r;
  read_stage: group_r;
  skid_full: boolean;
  skid: group_r;
  stall: boolean;

  -- reference ghosts
  reference: array [reg_t] of value_t;
  marked: boolean;

procedure clear_write(var w: write_r);
begin
  w.valid := false;
  undefine w.target;
  undefine w.data;
end;

procedure clear_group(var g: group_r);
begin
  g.valid := false;
  undefine g.op;
  undefine g.register;
  undefine g.age;
end;

procedure clear_inputs();
begin
  clear_group(in_group);
  for p: port_t do
    clear_write(in_result[p]);
    clear_write(in_half[p]);
  end;
  undefine in_link;
end;

function blocked(g: group_r; link: boolean): boolean;
begin
  if !g.valid then
    return false;
  end;
  if pending[g.register] then
    return true;
  end;
  return g.op = LOAD & !link;
end;

function free_entry_count(): 0..DEPTH;
var
  count: 0..DEPTH;
begin
  count := 0;
  for e: entry_t do
    if !lrb[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function live_halves(r: reg_t): 0..2*DEPTH;
var
  count: 0..2*DEPTH;
begin
  count := 0;
  for e: entry_t do
    if lrb[e].valid then
      for h: port_t do
        if lrb[e].half[h].valid & lrb[e].half[h].target = r then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- n-th oldest half of one parity that may drain this cycle, DEPTH when there is none
function candidate(h: port_t; n: 0..1): 0..DEPTH;
var
  seen: 0..DEPTH;
begin
  seen := 0;
  for e: entry_t do
    if lrb[e].valid & lrb[e].half[h].valid
       & !(write_stage[0].valid & write_stage[0].target = lrb[e].half[h].target)
       & !(write_stage[1].valid & write_stage[1].target = lrb[e].half[h].target) then
      if seen = n then
        return e;
      end;
      seen := seen + 1;
    end;
  end;
  return DEPTH;
end;

startstate "after reset"
begin
  phase := PICK_ISSUE;
  clear_inputs();
  for r: reg_t do
    array_data[r] := 0;
    reference[r] := 0;
    pending[r] := false;
  end;
  for e: entry_t do
    lrb[e].valid := false;
    for h: port_t do
      clear_write(lrb[e].half[h]);
    end;
  end;
  for p: port_t do
    clear_write(write_stage[p]);
  end;
  clear_group(read_stage);
  skid_full := false;
  clear_group(skid);
  stall := false;
  marked := false;
end;

-- Inputs are picked in three steps so that the branching of one cycle adds instead of multiplying.
-- Data is one bit, and at most one write in a run carries a 1, which is enough to show that a read
-- returns a value other than the last one written.

ruleset kind: 0..2; register: reg_t do
rule "issue"
  phase = PICK_ISSUE & (kind != 0 | register = 0)
==>
begin
  if kind = 0 then
    clear_group(in_group);
  else
    in_group.valid := true;
    in_group.register := register;
    in_group.op := (kind = 1 ? FMA : LOAD);
  end;
  phase := PICK_RESULTS;
end;
end;

-- Two results in one cycle name one register, which keeps the model under five minutes
ruleset valid0: boolean; target0: reg_t; data0: value_t; valid1: boolean; target1: reg_t; data1: value_t do
rule "results"
  phase = PICK_RESULTS
  & (valid0 | (target0 = 0 & data0 = 0)) & (valid1 | (target1 = 0 & data1 = 0))
  & data0 + data1 <= (marked ? 0 : 1)
  & !(valid0 & valid1 & target0 != target1)
==>
begin
  if data0 + data1 = 1 then
    marked := true;
  end;
  in_result[0].valid := valid0;
  in_result[1].valid := valid1;
  if valid0 then
    in_result[0].target := target0;
    in_result[0].data := data0;
  end;
  if valid1 then
    in_result[1].target := target1;
    in_result[1].data := data1;
  end;
  phase := PICK_LINK;
end;
end;

-- Half 0 targets an even register and half 1 an odd one
ruleset link: boolean; valid0: boolean; target0: reg_t; data0: value_t; valid1: boolean; target1: reg_t;
        data1: value_t do
rule "link"
  phase = PICK_LINK
  & (valid0 | (target0 = 0 & data0 = 0)) & (valid1 | (target1 = 1 & data1 = 0))
  & target0 % 2 = 0 & target1 % 2 = 1
  & ((!valid0 & !valid1) | (link & free_entry_count() > 0))
  & data0 + data1 <= (marked ? 0 : 1)
==>
begin
  if data0 + data1 = 1 then
    marked := true;
  end;
  in_link := link;
  in_half[0].valid := valid0;
  in_half[1].valid := valid1;
  if valid0 then
    in_half[0].target := target0;
    in_half[0].data := data0;
  end;
  if valid1 then
    in_half[1].target := target1;
    in_half[1].data := data1;
  end;
  phase := EDGE;
end;
end;

rule "clock edge"
  phase = EDGE
==>
var
  is_blocked: boolean;
  taken: boolean;
  reads: boolean;
  source: reg_t;
  operand: value_t;
  expected: value_t;
  drain_entry: array [port_t] of 0..DEPTH;
  drain_half: array [port_t] of port_t;
  writes: array [port_t] of write_r;
  accepted: boolean;
  next_lrb: array [entry_t] of entry_r;
  fill: 0..DEPTH;
begin
  is_blocked := blocked(read_stage, in_link);
  taken := !stall;
  assert !(taken & skid_full) "group taken while the skid register is full";

  -- Dispatch counts latency in taken cycles, so each group must leave R one taken cycle after its own
  if taken then
    if read_stage.valid & read_stage.age < 2 then
      read_stage.age := read_stage.age + 1;
    end;
    if skid.valid & skid.age < 2 then
      skid.age := skid.age + 1;
    end;
  end;

  -- Stage R: the group that leaves compares the LRB and reads the array as they are this cycle
  reads := false;
  if read_stage.valid & !is_blocked then
    assert read_stage.age = 1 "a group leaves R other than one taken cycle after it was taken";
    if read_stage.op = FMA then
      reads := true;
      source := read_stage.register;
      assert live_halves(source) <= 1 "two live LRB halves for one register";
      operand := array_data[source];
      if LRB_COMPARE_IN_R then
        for e: entry_t do
          if lrb[e].valid then
            for h: port_t do
              if lrb[e].half[h].valid & lrb[e].half[h].target = source then
                operand := lrb[e].half[h].data;
              end;
            end;
          end;
        end;
      end;
      if !isundefined(reference[source]) then
        expected := reference[source];
      end;
    end;
  end;

  -- Write ports: results first, a free port drains the oldest half, its own parity preferred
  for p: port_t do
    drain_entry[p] := DEPTH;
    undefine drain_half[p];
  end;
  if !write_stage[0].valid & !write_stage[1].valid then
    if candidate(0, 0) < DEPTH & candidate(1, 0) < DEPTH then
      drain_entry[0] := candidate(0, 0);
      drain_half[0] := 0;
      drain_entry[1] := candidate(1, 0);
      drain_half[1] := 1;
    elsif candidate(0, 0) < DEPTH then
      drain_entry[0] := candidate(0, 0);
      drain_half[0] := 0;
      drain_entry[1] := candidate(0, 1);
      drain_half[1] := 0;
    elsif candidate(1, 0) < DEPTH then
      drain_entry[1] := candidate(1, 0);
      drain_half[1] := 1;
      drain_entry[0] := candidate(1, 1);
      drain_half[0] := 1;
    end;
  else
    for p: port_t do
      if !write_stage[p].valid then
        if candidate(p, 0) < DEPTH then
          drain_entry[p] := candidate(p, 0);
          drain_half[p] := p;
        elsif candidate(1 - p, 0) < DEPTH then
          drain_entry[p] := candidate(1 - p, 0);
          drain_half[p] := 1 - p;
        end;
      end;
    end;
  end;
  for p: port_t do
    if write_stage[p].valid then
      writes[p] := write_stage[p];
    elsif drain_entry[p] < DEPTH then
      writes[p] := lrb[drain_entry[p]].half[drain_half[p]];
      lrb[drain_entry[p]].half[drain_half[p]].valid := false;
    else
      clear_write(writes[p]);
    end;
  end;
  if writes[0].valid & writes[1].valid & writes[0].target = writes[1].target then
    assert write_stage[0].valid & write_stage[1].valid "a drain and another write to one register at one edge";
  end;
  for p: port_t do
    if writes[p].valid then
      array_data[writes[p].target] := writes[p].data;
    end;
  end;

  -- Stage M: the write register of this edge has priority over the LRB and array values
  if reads then
    if BYPASS_WRITE_PORTS then
      for p: port_t do
        if writes[p].valid & writes[p].target = source then
          operand := writes[p].data;
        end;
      end;
    end;
    if !isundefined(expected) then
      assert operand = expected "operand is not the last value written before its read";
    end;
  end;

  -- Cancels by the results just written
  for e: entry_t do
    if lrb[e].valid then
      for h: port_t do
        if lrb[e].half[h].valid
           & ((write_stage[0].valid & write_stage[0].target = lrb[e].half[h].target)
              | (write_stage[1].valid & write_stage[1].target = lrb[e].half[h].target)) then
          lrb[e].half[h].valid := false;
        end;
      end;
    end;
  end;

  -- New transfer cancels older halves to its targets
  accepted := (in_half[0].valid | in_half[1].valid) & in_link;
  if accepted then
    for e: entry_t do
      if lrb[e].valid then
        for h: port_t do
          if lrb[e].half[h].valid & in_half[h].valid & lrb[e].half[h].target = in_half[h].target then
            lrb[e].half[h].valid := false;
          end;
        end;
      end;
    end;
  end;

  -- Free finished entries and keep the rest in age order
  fill := 0;
  for e: entry_t do
    next_lrb[e].valid := false;
    for h: port_t do
      clear_write(next_lrb[e].half[h]);
    end;
  end;
  for e: entry_t do
    if lrb[e].valid & (lrb[e].half[0].valid | lrb[e].half[1].valid) then
      next_lrb[fill] := lrb[e];
      fill := fill + 1;
    end;
  end;
  if accepted then
    assert fill < DEPTH "transfer overruns the LRB";
    next_lrb[fill].valid := true;
    for h: port_t do
      if in_half[h].valid then
        next_lrb[fill].half[h] := in_half[h];
      end;
    end;
  end;
  for e: entry_t do
    for h: port_t do
      if !next_lrb[e].half[h].valid then
        clear_write(next_lrb[e].half[h]);
      end;
    end;
  end;
  lrb := next_lrb;

  -- Pending table: accepted halves clear, a leaving load sets, a dropped link clears every bit
  if accepted then
    for h: port_t do
      if in_half[h].valid then
        pending[in_half[h].target] := false;
      end;
    end;
  end;
  if read_stage.valid & !is_blocked & read_stage.op = LOAD then
    pending[read_stage.register] := true;
  end;
  if !in_link then
    for r: reg_t do
      if pending[r] then
        undefine reference[r];
        pending[r] := false;
      end;
    end;
  end;

  -- Reference in presentation order: halves, then results
  if accepted then
    for h: port_t do
      if in_half[h].valid then
        reference[in_half[h].target] := in_half[h].data;
      end;
    end;
  end;
  for p: port_t do
    if in_result[p].valid then
      reference[in_result[p].target] := in_result[p].data;
    end;
  end;
  write_stage := in_result;

  -- Read stage and skid register; an empty group taken behind a blocked one still fills the skid register
  if is_blocked then
    if !skid_full & taken & (in_group.valid | BUBBLE_RULE) then
      skid_full := true;
      skid := in_group;
      if in_group.valid then
        skid.age := 0;
      end;
    end;
  else
    if skid_full then
      read_stage := skid;
      skid_full := false;
      clear_group(skid);
    elsif taken & in_group.valid then
      read_stage := in_group;
      read_stage.age := 0;
    else
      clear_group(read_stage);
    end;
  end;
  if BUBBLE_RULE then
    stall := is_blocked;
  else
    stall := skid_full;
  end;

  clear_inputs();
  phase := PICK_ISSUE;
end;

invariant "at most one live LRB half per register"
  forall r: reg_t do live_halves(r) <= 1 end;


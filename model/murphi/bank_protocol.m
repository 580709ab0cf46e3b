-- Quetzal-MUX lane-to-bank protocol
--
-- Left out: data, rows and list reads, resets, priorities beyond two levels,
-- and more than two lanes and two banks. The two banks form one facing pair,
-- so a DMA claim takes both. The credit loop is replaced by a lane that may
-- hold its next request in any cycle, and a lane may take a grant whenever it
-- is idle. Words carry a one-bit label, which shows a lost, repeated or
-- swapped word but not a swap of two words of equal label.

const
  LANES: 2;
  BANKS: 2;
  DEPTH: 5;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  label_t: 0..1;
  count_t: 0..DEPTH;
  priority_t: 0..1;
  input_t: 0..4;
  kind_t: enum {EMPTY, READ, WRITE};

  lane_state: record
    busy: boolean;
    priority: priority_t;
    closed: boolean;
    request: boolean;
    bank: bank_t;
    next_label: label_t;
    expected_label: label_t;
    outstanding: count_t;
    equal_losses: 0..2;
  end;

  issue_slot: record
    kind: kind_t;
    lane: lane_t;
    label: label_t;
  end;

  read_slot: record
    valid: boolean;
    lane: lane_t;
    label: label_t;
  end;

  bank_state: record
    favoured: lane_t;
    issue: issue_slot;
    macro: read_slot;
    read: read_slot;
  end;

  word_slot: record
    valid: boolean;
    label: label_t;
  end;

var
  lanes: array [lane_t] of lane_state;
  banks: array [bank_t] of bank_state;
  crossbar: array [lane_t] of word_slot;
  claim: boolean;

procedure idle_lane(var lane: lane_state);
begin
  lane.busy := false;
  undefine lane.priority;
  undefine lane.closed;
  lane.request := false;
  undefine lane.bank;
  undefine lane.next_label;
  undefine lane.expected_label;
  undefine lane.outstanding;
  undefine lane.equal_losses;
end;

procedure empty_read(var slot: read_slot);
begin
  slot.valid := false;
  undefine slot.lane;
  undefine slot.label;
end;

function in_flight(l: lane_t): count_t;
var
  count: count_t;
begin
  count := 0;
  if crossbar[l].valid then
    count := count + 1;
  end;
  for b: bank_t do
    if banks[b].issue.kind = READ & banks[b].issue.lane = l then
      count := count + 1;
    end;
    if banks[b].macro.valid & banks[b].macro.lane = l then
      count := count + 1;
    end;
    if banks[b].read.valid & banks[b].read.lane = l then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate "reset"
begin
  claim := false;
  for l: lane_t do
    idle_lane(lanes[l]);
    crossbar[l].valid := false;
    undefine crossbar[l].label;
  end;
  for b: bank_t do
    banks[b].favoured := 0;
    banks[b].issue.kind := EMPTY;
    undefine banks[b].issue.lane;
    undefine banks[b].issue.label;
    empty_read(banks[b].macro);
    empty_read(banks[b].read);
  end;
end;

-- One firing is one core_clk cycle. An idle lane's input 1 or 2 dispatches
-- a grant at priority 0 or 1. A busy lane's input is 0 to hold, 1 or 2 to
-- form a request to bank 0 or 1, and 3 or 4 to form the grant's last request.
ruleset input0: input_t; input1: input_t; next_claim: boolean do
rule "core_clk"
  (lanes[0].busy | input0 <= 2) & (lanes[1].busy | input1 <= 2) &
  (!lanes[0].busy | !lanes[0].closed | input0 = 0) &
  (!lanes[1].busy | !lanes[1].closed | input1 = 0)
==>
var
  input: array [lane_t] of input_t;
  next_lanes: array [lane_t] of lane_state;
  next_banks: array [bank_t] of bank_state;
  next_crossbar: array [lane_t] of word_slot;
  granted: array [lane_t] of boolean;
  found: boolean;
  winner: lane_t;
  matches: 0..BANKS;
begin
  input[0] := input0;
  input[1] := input1;
  next_lanes := lanes;
  next_banks := banks;

  -- take returned words
  for l: lane_t do
    granted[l] := false;
    if crossbar[l].valid then
      if !lanes[l].busy then
        error "word returned to an idle lane";
      end;
      if crossbar[l].label != lanes[l].expected_label then
        error "word returned out of order";
      end;
      next_lanes[l].expected_label := 1 - lanes[l].expected_label;
      next_lanes[l].outstanding := lanes[l].outstanding - 1;
    end;
  end;

  -- select read registers by valid and lane tag
  for l: lane_t do
    matches := 0;
    next_crossbar[l].valid := false;
    undefine next_crossbar[l].label;
    for b: bank_t do
      if banks[b].read.valid & banks[b].read.lane = l then
        matches := matches + 1;
        next_crossbar[l].valid := true;
        next_crossbar[l].label := banks[b].read.label;
      end;
    end;
    if matches > 1 then
      error "two banks return to one lane in a cycle";
    end;
  end;

  -- advance the read pipeline
  for b: bank_t do
    next_banks[b].read := banks[b].macro;
    if banks[b].issue.kind = READ then
      next_banks[b].macro.valid := true;
      next_banks[b].macro.lane := banks[b].issue.lane;
      next_banks[b].macro.label := banks[b].issue.label;
    else
      empty_read(next_banks[b].macro);
    end;
  end;

  -- arbitrate each bank
  for b: bank_t do
    found := false;
    undefine winner;
    if !claim then
      for l: lane_t do
        if lanes[l].request & lanes[l].bank = b then
          if !found then
            winner := l;
            found := true;
          elsif lanes[l].priority > lanes[winner].priority then
            winner := l;
          elsif lanes[l].priority = lanes[winner].priority & l = banks[b].favoured then
            winner := l;
          end;
        end;
      end;
    end;

    undefine next_banks[b].issue.lane;
    undefine next_banks[b].issue.label;
    if claim then
      next_banks[b].issue.kind := WRITE;
    elsif found then
      next_banks[b].issue.kind := READ;
      next_banks[b].issue.lane := winner;
      next_banks[b].issue.label := 1 - lanes[winner].next_label;
      next_banks[b].favoured := (winner + 1) % LANES;
      granted[winner] := true;
    else
      next_banks[b].issue.kind := EMPTY;
    end;

    -- check why a request was refused
    for l: lane_t do
      if lanes[l].request & lanes[l].bank = b & !granted[l] then
        if !claim & !found then
          error "request refused with the bank free";
        end;
        if found & lanes[l].priority = lanes[winner].priority then
          next_lanes[l].equal_losses := lanes[l].equal_losses + 1;
          if next_lanes[l].equal_losses > 1 then
            error "a lane lost twice running to an equal-priority lane";
          end;
        end;
      end;
    end;
  end;

  -- form the next request or take a new grant
  for l: lane_t do
    if lanes[l].busy then
      if granted[l] then
        next_lanes[l].equal_losses := 0;
      end;
      if !lanes[l].request | granted[l] then
        if !lanes[l].closed & input[l] != 0 then
          next_lanes[l].request := true;
          next_lanes[l].bank := (input[l] - 1) % BANKS;
          next_lanes[l].next_label := 1 - lanes[l].next_label;
          next_lanes[l].outstanding := next_lanes[l].outstanding + 1;
          next_lanes[l].closed := input[l] >= 3;
        else
          next_lanes[l].request := false;
          undefine next_lanes[l].bank;
        end;
      end;
      if next_lanes[l].closed & next_lanes[l].outstanding = 0 then
        idle_lane(next_lanes[l]);
      end;
    elsif input[l] != 0 then
      next_lanes[l].busy := true;
      next_lanes[l].priority := input[l] - 1;
      next_lanes[l].closed := false;
      next_lanes[l].request := false;
      next_lanes[l].next_label := 0;
      next_lanes[l].expected_label := 0;
      next_lanes[l].outstanding := 0;
      next_lanes[l].equal_losses := 0;
    end;
  end;

  lanes := next_lanes;
  banks := next_banks;
  crossbar := next_crossbar;
  claim := next_claim;
end;
end;

invariant "every word formed is requested, in flight or returned"
  forall l: lane_t do
    lanes[l].busy -> lanes[l].outstanding = in_flight(l) + (lanes[l].request ? 1 : 0)
  end;

invariant "an idle lane has nothing in flight"
  forall l: lane_t do
    !lanes[l].busy -> in_flight(l) = 0
  end;

-- Quetzal-MUX walker-to-packer credit loop
--
-- Left out: data, subheader contents, tags, resets, bank conflicts and late
-- list entries. The walker issues a step in every cycle in which it is not
-- stopped, and it may idle only between blocks. Each start state draws its
-- SDUs from one family: 1-byte, aligned 16-byte, 8-byte at byte offset 12,
-- aligned 17-byte, or blocks of either 1-byte or aligned 16-byte SDUs. Padding
-- is one step up to the next beat boundary, and the read pipeline has no
-- repeater stage.

const
  BUFFER_BEATS: 12;
  STEP_DEPTH: 8;
  LATENCY: 4;

type
  byte_t: 0..19;
  residue_t: 0..15;
  credit_t: 0..BUFFER_BEATS;
  depth_t: 0..STEP_DEPTH;
  choice_t: 0..9;
  kind_t: enum {ONE_BYTE, ALIGNED_16, OFFSET_12, ALIGNED_17, PADDING};
  family_t: enum {ONE_BYTE_ONLY, ALIGNED_16_ONLY, OFFSET_12_ONLY, ALIGNED_17_ONLY,
                  ONE_BYTE_AND_ALIGNED_16};

  step_t: record
    bytes: byte_t;
    word: boolean;
    last: boolean;
  end;

var
  threshold: 2..3;
  family: family_t;

  in_block: boolean;
  block_kind: kind_t;
  position: residue_t;
  kind: kind_t;
  index: 0..1;
  closing: boolean;
  credits: credit_t;
  outstanding: depth_t;
  stop: boolean;
  step_valid: boolean;
  step: step_t;

  word_pipe: array [0..LATENCY-1] of boolean;

  queue: array [0..STEP_DEPTH-1] of step_t;
  queued: depth_t;
  words: depth_t;
  residue: residue_t;
  extra_beats: 0..2;
  buffered: credit_t;
  output_valid: boolean;
  step_pulse: boolean;
  beat_pulse: boolean;

function ceil16(bytes: 0..34): 0..3;
begin
  return (bytes + 15) / 16;
end;

function to_boundary(): byte_t;
begin
  return 16 - position;
end;

function step_bytes(k: kind_t; i: 0..1): byte_t;
begin
  switch k
    case ONE_BYTE: return 3;
    case ALIGNED_16: return 18;
    case OFFSET_12: return (i = 0 ? 6 : 4);
    case ALIGNED_17: return (i = 0 ? 18 : 1);
    case PADDING: return to_boundary();
  end;
end;

function final_index(k: kind_t): 0..1;
begin
  return (k = OFFSET_12 | k = ALIGNED_17 ? 1 : 0);
end;

function drained(): boolean;
begin
  return !step_valid & queued = 0 & words = 0 & extra_beats = 0 & buffered = 0 &
         !output_valid & !step_pulse & !beat_pulse &
         forall s: 0..LATENCY-1 do !word_pipe[s] end;
end;

function words_in_flight(): 0..STEP_DEPTH + LATENCY;
var
  count: 0..STEP_DEPTH + LATENCY;
begin
  count := words;
  for s: 0..LATENCY-1 do
    if word_pipe[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function word_steps(): 0..STEP_DEPTH + 1;
var
  count: 0..STEP_DEPTH + 1;
begin
  count := (step_valid & step.word ? 1 : 0);
  for s: 0..STEP_DEPTH-1 do
    if s < queued & queue[s].word then
      count := count + 1;
    end;
  end;
  return count;
end;

function choice_kind(c: choice_t): kind_t;
begin
  switch c
    case 1, 5: return ONE_BYTE;
    case 2, 6: return ALIGNED_16;
    case 3, 7: return OFFSET_12;
    case 4, 8: return ALIGNED_17;
  else
    return PADDING;
  end;
end;

function in_family(k: kind_t): boolean;
begin
  switch family
    case ONE_BYTE_ONLY: return k = ONE_BYTE;
    case ALIGNED_16_ONLY: return k = ALIGNED_16;
    case OFFSET_12_ONLY: return k = OFFSET_12;
    case ALIGNED_17_ONLY: return k = ALIGNED_17;
    case ONE_BYTE_AND_ALIGNED_16:
      return (in_block ? k = block_kind : k = ONE_BYTE | k = ALIGNED_16);
  end;
end;

function choice_allowed(c: choice_t): boolean;
begin
  if c = 0 then
    return stop | !in_block;
  elsif stop then
    return false;
  elsif isundefined(kind) then
    return c >= 9 | in_family(choice_kind(c));
  else
    return c = 1;
  end;
end;

ruleset first_threshold: 2..3; first_family: family_t do
startstate "reset"
begin
  threshold := first_threshold;
  family := first_family;
  in_block := false;
  undefine block_kind;
  position := 0;
  undefine kind;
  undefine index;
  undefine closing;
  credits := BUFFER_BEATS;
  outstanding := 0;
  stop := false;
  step_valid := false;
  undefine step;
  for s: 0..LATENCY-1 do
    word_pipe[s] := false;
  end;
  undefine queue;
  queued := 0;
  words := 0;
  residue := 0;
  extra_beats := 0;
  buffered := 0;
  output_valid := false;
  step_pulse := false;
  beat_pulse := false;
end;
end;

-- One firing is one core_clk cycle. Choice 0 holds the walker. At an SDU
-- boundary, 1 to 4 start an SDU (1-byte, aligned 16, offset 12, aligned 17),
-- 5 to 8 start the block's last SDU, and 9 ends the block with padding up to
-- the beat boundary. Inside an SDU, 1 issues its next step.
ruleset choice: choice_t; encoder_ready: boolean do
rule "core_clk"
  choice_allowed(choice)
==>
var
  issue: boolean;
  new_step: step_t;
  taken: boolean;
  head: step_t;
  total: 0..34;
  beats: 0..3;
  write: boolean;
  read: boolean;
  next_credits: -2..BUFFER_BEATS + 1;
  next_outstanding: 0..STEP_DEPTH + 1;
begin
  -- check the queues have room
  if step_valid & queued = STEP_DEPTH then
    error "step queue overflow";
  end;
  if word_pipe[LATENCY - 1] & words = STEP_DEPTH then
    error "word queue overflow";
  end;

  -- move a beat to the output register
  read := buffered > 0 & (!output_valid | encoder_ready);
  if read then
    output_valid := true;
  elsif encoder_ready then
    output_valid := false;
  end;

  -- write a pending beat or take the head step
  write := false;
  taken := false;
  if extra_beats > 0 then
    write := true;
    extra_beats := extra_beats - 1;
  elsif queued > 0 & (!queue[0].word | words > 0) then
    taken := true;
    head := queue[0];
    for s: 0..STEP_DEPTH-2 do
      queue[s] := queue[s + 1];
    end;
    undefine queue[STEP_DEPTH - 1];
    queued := queued - 1;
    if head.word then
      words := words - 1;
    end;
    total := residue + head.bytes;
    beats := total / 16;
    if head.last & total % 16 > 0 then
      beats := beats + 1;
    end;
    residue := (head.last ? 0 : total % 16);
    if beats > 0 then
      write := true;
      extra_beats := beats - 1;
    end;
  end;
  if write & buffered = BUFFER_BEATS then
    error "output buffer overflow";
  end;
  buffered := buffered + (write ? 1 : 0) - (read ? 1 : 0);

  -- deliver the word at the crossbar register
  if word_pipe[LATENCY - 1] then
    words := words + 1;
  end;

  -- deliver the walker's step register
  if step_valid then
    queue[queued] := step;
    queued := queued + 1;
  end;

  -- issue the next step
  issue := choice != 0;
  undefine new_step;
  if issue then
    if isundefined(kind) then
      kind := choice_kind(choice);
      closing := choice >= 5;
      index := 0;
    end;
    new_step.bytes := step_bytes(kind, index);
    new_step.word := kind != PADDING;
    new_step.last := closing & index = final_index(kind);
    next_credits := credits - (ceil16(position + new_step.bytes) - (position > 0 ? 1 : 0));
    if new_step.last then
      in_block := false;
      undefine block_kind;
      position := 0;
    else
      if !in_block & family = ONE_BYTE_AND_ALIGNED_16 then
        block_kind := kind;
      end;
      in_block := true;
      position := (position + new_step.bytes) % 16;
    end;
    if index = final_index(kind) then
      undefine kind;
      undefine index;
      undefine closing;
    else
      index := index + 1;
    end;
  else
    next_credits := credits;
  end;

  -- count credits and outstanding steps
  if beat_pulse then
    next_credits := next_credits + 1;
  end;
  next_outstanding := outstanding + (issue ? 1 : 0) - (step_pulse ? 1 : 0);
  if next_credits < 0 then
    error "credit count below zero";
  end;
  if next_credits > BUFFER_BEATS then
    error "credit count above the buffer depth";
  end;
  if next_outstanding > STEP_DEPTH then
    error "more steps outstanding than the queue holds";
  end;
  credits := next_credits;
  outstanding := next_outstanding;
  stop := next_credits <= threshold | next_outstanding >= STEP_DEPTH;

  -- shift the read pipeline and the registered outputs
  for s := LATENCY - 1 to 1 by -1 do
    word_pipe[s] := word_pipe[s - 1];
  end;
  word_pipe[0] := issue & new_step.word;
  step_valid := issue;
  if issue then
    step := new_step;
  else
    undefine step;
  end;
  step_pulse := taken;
  beat_pulse := read;
end;
end;

invariant "an idle lane holds full credit and no outstanding step"
  !in_block & drained() -> credits = BUFFER_BEATS & outstanding = 0 & !stop;

invariant "a stopped walker has beats or steps in flight"
  stop -> !drained();

invariant "every step that reads a word has its word queued or in flight"
  words_in_flight() = word_steps();

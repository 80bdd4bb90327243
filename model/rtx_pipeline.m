-- Cycle model of the two pipelines that read state and write it later: the
-- window slots of one link in ack and replay, and one state bank's
-- read-modify-write pipeline with the sweep's slot.
--
-- Left out, to keep the run under five minutes:
--   * window: three slots and sequence numbers modulo 8; acks, NACKs and the
--     timer's verdict take any legal value; the timer keeps one flag in
--     flight; of the meta word only the entry that wrote it last is kept; the
--     TX port never refuses a replayed cell
--   * bank: three queues, counters modulo 4, every live update adds one, and
--     the sweep's slot comes every 4 cycles instead of every 16, which keeps
--     its alternation between read and write cycles

const
  SEQ_MOD : 8;
  WINDOW : 3;
  MAP_BITS : 2;
  START_SEQ : 6;
  START_SLOT : 2;
  QUEUES : 3;
  VALUE_MOD : 4;
  SWEEP_PERIOD : 4;

  -- rule changes found with this model; false gives the rule before the change
  REPLAY_FIRST : true;
  TIMER_FLAG_SEQ : true;
  SWEEP_SEES_SLIPPED_WRITE : true;

type
  part_t : enum { WINDOW_PART, BANK_PART };
  seq_t : 0..SEQ_MOD-1;
  offset_t : 0..WINDOW-1;
  fill_t : 0..WINDOW;
  event_t : enum { NO_EVENT, ACK_EVENT, NACK_EVENT };
  queue_t : scalarset(QUEUES);
  value_t : 0..VALUE_MOD-1;
  phase_t : enum { READ_PHASE, WRITE_PHASE };
  tick_t : 0..SWEEP_PERIOD-1;

  event_register_t : record
    kind : event_t;
    seq : seq_t;
    map : array [0..MAP_BITS-1] of boolean;
  end;

  access_t : record
    valid : boolean;
    slot : offset_t;
    seq : seq_t;
  end;

  window_t : record
    head : seq_t;
    fill : fill_t;
    head_slot : offset_t;
    acked : array [offset_t] of boolean;
    replay : array [offset_t] of boolean;
    wanted : array [offset_t] of boolean;
    cell_ram : array [offset_t] of seq_t;
    meta_owner : array [offset_t] of seq_t;
    event : event_register_t;
    timer : access_t;
    decision : access_t;
    meta_write : access_t;
    transmit : access_t;
    transmit_tag : seq_t;
  end;

  stage_t : record
    valid : boolean;
    queue : queue_t;
    data : value_t;
    expected : value_t;
  end;

  bank_t : record
    tick : tick_t;
    phase : phase_t;
    ram : array [queue_t] of value_t;
    truth : array [queue_t] of value_t;
    read_stage : stage_t;
    data_stage : stage_t;
    write_register : stage_t;
    last_result : stage_t;
    sweep_read : stage_t;
    sweep_data : stage_t;
  end;

var
  part : part_t;
  window : window_t;
  bank : bank_t;

function distance(to_seq : seq_t; from_seq : seq_t) : seq_t;
begin
  return (to_seq + SEQ_MOD - from_seq) % SEQ_MOD;
end;

function advance(base : seq_t; count : 0..SEQ_MOD) : seq_t;
begin
  return (base + count) % SEQ_MOD;
end;

function unacked(seq : seq_t) : boolean;
begin
  return distance(seq, window.head) < window.fill
         & !window.acked[distance(seq, window.head)];
end;

function slot_offset(slot : offset_t) : offset_t;
begin
  return (slot + WINDOW - window.head_slot) % WINDOW;
end;

procedure clear_access(var a : access_t);
begin
  undefine a;
  a.valid := false;
end;

procedure retire();
begin
  while window.fill > 0 & window.acked[0] do
    for i : 0..WINDOW-2 do
      window.acked[i] := window.acked[i+1];
      window.replay[i] := window.replay[i+1];
      window.wanted[i] := window.wanted[i+1];
    endfor;
    window.acked[WINDOW-1] := false;
    window.replay[WINDOW-1] := false;
    window.wanted[WINDOW-1] := false;
    window.head := advance(window.head, 1);
    window.head_slot := (window.head_slot + 1) % WINDOW;
    window.fill := window.fill - 1;
  endwhile;
end;

-- window slots, one cycle
procedure window_cycle(new_cell : boolean; timer_slot : 0..WINDOW; next_event : event_register_t);
var offset : 0..SEQ_MOD;
var slot : offset_t;
var event : event_register_t;
var flag : access_t;
begin
  event := window.event;
  flag := window.timer;
  clear_access(window.timer);

  -- transmit register
  if window.transmit.valid then
    if window.transmit_tag != window.transmit.seq then
      error "replay read a slot that holds another entry's cell";
    endif;
    offset := distance(window.transmit.seq, window.head);
    if offset < window.fill then
      window.wanted[offset] := false;
    endif;
  endif;
  clear_access(window.transmit);
  undefine window.transmit_tag;

  -- ram ports: the sequencer's write takes both
  if new_cell then
    slot := (window.head_slot + window.fill) % WINDOW;
    window.cell_ram[slot] := advance(window.head, window.fill);
    window.meta_owner[slot] := advance(window.head, window.fill);
    window.acked[window.fill] := false;
    window.replay[window.fill] := false;
    window.wanted[window.fill] := false;
    window.fill := window.fill + 1;
  else
    if window.decision.valid then
      window.transmit := window.decision;
      window.transmit_tag := window.cell_ram[window.decision.slot];
      clear_access(window.decision);
    endif;
    if window.meta_write.valid then
      if window.meta_owner[window.meta_write.slot] != window.meta_write.seq then
        error "retry update written into another entry's meta word";
      endif;
      clear_access(window.meta_write);
    elsif timer_slot < WINDOW then
      window.timer.valid := true;
      window.timer.slot := timer_slot;
      window.timer.seq := window.meta_owner[timer_slot];
    endif;
  endif;

  -- ack and replay: the event register, then the timer's flag
  switch event.kind
    case ACK_EVENT:
      offset := distance(event.seq, window.head);
      if offset <= window.fill then
        for i : offset_t do
          if i < offset then
            window.acked[i] := true;
          endif;
        endfor;
        for i : 0..MAP_BITS-1 do
          if event.map[i] & offset + 1 + i < window.fill then
            window.acked[offset + 1 + i] := true;
          endif;
        endfor;
      endif;
    case NACK_EVENT:
      if unacked(event.seq) then
        offset := distance(event.seq, window.head);
        window.replay[offset] := true;
        window.wanted[offset] := true;
      endif;
  else
  endswitch;
  if flag.valid then
    if TIMER_FLAG_SEQ then
      offset := distance(flag.seq, window.head);
      if !unacked(flag.seq) then
        offset := SEQ_MOD;
      endif;
    else
      offset := slot_offset(flag.slot);
      if offset >= window.fill | window.acked[offset] then
        offset := SEQ_MOD;
      endif;
    endif;
    if offset < SEQ_MOD then
      if advance(window.head, offset) != flag.seq then
        error "timeout charged to the entry that reused the slot";
      endif;
      if window.meta_write.valid then
        error "retry update overwritten before its write";
      endif;
      window.replay[offset] := true;
      window.wanted[offset] := true;
      window.meta_write.valid := true;
      window.meta_write.slot := flag.slot;
      window.meta_write.seq := flag.seq;
    endif;
  endif;
  retire();

  -- replay decision register
  if !window.decision.valid then
    for i : offset_t do
      if !window.decision.valid & i < window.fill & window.replay[i] then
        window.replay[i] := false;
        window.decision.valid := true;
        window.decision.slot := (window.head_slot + i) % WINDOW;
        window.decision.seq := advance(window.head, i);
      endif;
    endfor;
  endif;

  window.event := next_event;
end;

function window_inputs(new_cell : boolean; timer_slot : 0..WINDOW) : boolean;
begin
  if part != WINDOW_PART then
    return false;
  endif;
  if new_cell then
    if window.fill = WINDOW | timer_slot < WINDOW then
      return false;
    endif;
    if REPLAY_FIRST & (window.decision.valid | window.meta_write.valid) then
      return false;
    endif;
  endif;
  if timer_slot < WINDOW then
    return !window.timer.valid & !window.meta_write.valid
           & slot_offset(timer_slot) < window.fill;
  endif;
  return true;
end;

-- bank, one cycle
procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

function in_flight(q : queue_t) : value_t;
var count : value_t;
begin
  count := 0;
  if bank.read_stage.valid & bank.read_stage.queue = q then count := count + 1; endif;
  if bank.data_stage.valid & bank.data_stage.queue = q then count := count + 1; endif;
  return count;
end;

procedure bank_cycle(update : stage_t; sweep : stage_t);
var next_read : stage_t;
var next_sweep : stage_t;
var input : value_t;
begin
  clear_stage(next_read);
  clear_stage(next_sweep);

  -- sram port: the sweep's read holds the phase, so the next access slips
  if sweep.valid then
    next_sweep := sweep;
    next_sweep.data := bank.ram[sweep.queue];
    if SWEEP_SEES_SLIPPED_WRITE & bank.write_register.valid
       & bank.write_register.queue = sweep.queue then
      next_sweep.data := bank.write_register.data;
    endif;
    next_sweep.expected := (bank.truth[sweep.queue] + in_flight(sweep.queue)) % VALUE_MOD;
  elsif bank.phase = WRITE_PHASE then
    if bank.write_register.valid then
      bank.ram[bank.write_register.queue] := bank.write_register.data;
      clear_stage(bank.write_register);
    endif;
    bank.phase := READ_PHASE;
  else
    if update.valid then
      next_read := update;
      next_read.data := bank.ram[update.queue];
    endif;
    bank.phase := WRITE_PHASE;
  endif;

  -- sweep select
  if bank.sweep_data.valid then
    input := bank.sweep_data.data;
    if bank.last_result.valid & bank.last_result.queue = bank.sweep_data.queue then
      input := bank.last_result.data;
    endif;
    if input != bank.sweep_data.expected then
      error "sweep read missed an earlier update";
    endif;
  endif;

  -- bypass, select and add
  if bank.data_stage.valid then
    input := bank.data_stage.data;
    if bank.last_result.valid & bank.last_result.queue = bank.data_stage.queue then
      input := bank.last_result.data;
    endif;
    if input != bank.truth[bank.data_stage.queue] then
      error "live read missed an earlier update";
    endif;
    if bank.write_register.valid then
      error "write register overwritten before its write";
    endif;
    bank.truth[bank.data_stage.queue] := (input + 1) % VALUE_MOD;
    bank.write_register := bank.data_stage;
    bank.write_register.data := (input + 1) % VALUE_MOD;
    bank.last_result := bank.write_register;
  endif;

  bank.data_stage := bank.read_stage;
  bank.read_stage := next_read;
  bank.sweep_data := bank.sweep_read;
  bank.sweep_read := next_sweep;
  bank.tick := (bank.tick + 1) % SWEEP_PERIOD;
end;

ruleset which : part_t do
  startstate
  begin
    part := which;
    undefine window;
    undefine bank;
    if which = WINDOW_PART then
      window.head := START_SEQ;
      window.fill := 0;
      window.head_slot := START_SLOT;
      for i : offset_t do
        window.acked[i] := false;
        window.replay[i] := false;
        window.wanted[i] := false;
      endfor;
      window.event.kind := NO_EVENT;
      clear_access(window.timer);
      clear_access(window.decision);
      clear_access(window.meta_write);
      clear_access(window.transmit);
    else
      bank.tick := 0;
      bank.phase := READ_PHASE;
      for q : queue_t do
        bank.ram[q] := 0;
        bank.truth[q] := 0;
      endfor;
      clear_stage(bank.read_stage);
      clear_stage(bank.data_stage);
      clear_stage(bank.write_register);
      clear_stage(bank.last_result);
      clear_stage(bank.sweep_read);
      clear_stage(bank.sweep_data);
    endif;
  end;
endruleset;

-- window inputs: a new cell, a timer read of one slot, one ack or NACK
ruleset new_cell : boolean; timer_slot : 0..WINDOW do

  rule "window cycle"
    window_inputs(new_cell, timer_slot)
  ==>
  var e : event_register_t;
  begin
    undefine e;
    e.kind := NO_EVENT;
    window_cycle(new_cell, timer_slot, e);
  end;

  ruleset base : fill_t; map0 : boolean; map1 : boolean do
    rule "window cycle, ack"
      window_inputs(new_cell, timer_slot)
      & base <= window.fill
      & (!map0 | base + 1 < window.fill)
      & (!map1 | base + 2 < window.fill)
    ==>
    var e : event_register_t;
    begin
      undefine e;
      e.kind := ACK_EVENT;
      e.seq := advance(window.head, base);
      e.map[0] := map0;
      e.map[1] := map1;
      window_cycle(new_cell, timer_slot, e);
    end;
  endruleset;

  ruleset target : offset_t do
    rule "window cycle, nack"
      window_inputs(new_cell, timer_slot) & target < window.fill
    ==>
    var e : event_register_t;
    begin
      undefine e;
      e.kind := NACK_EVENT;
      e.seq := advance(window.head, target);
      window_cycle(new_cell, timer_slot, e);
    end;
  endruleset;

endruleset;

-- bank inputs: one live update, or the sweep's read
rule "bank cycle"
  part = BANK_PART
==>
var none : stage_t;
begin
  clear_stage(none);
  bank_cycle(none, none);
end;

ruleset q : queue_t do

  rule "bank cycle, update"
    part = BANK_PART & bank.phase = READ_PHASE
  ==>
  var update : stage_t;
  var none : stage_t;
  begin
    clear_stage(update);
    update.valid := true;
    update.queue := q;
    clear_stage(none);
    bank_cycle(update, none);
  end;

  rule "bank cycle, sweep read"
    part = BANK_PART & bank.tick = 0
  ==>
  var sweep : stage_t;
  var none : stage_t;
  begin
    clear_stage(sweep);
    sweep.valid := true;
    sweep.queue := q;
    clear_stage(none);
    bank_cycle(none, sweep);
  end;

endruleset;

invariant "bank: no write lost"
  part != BANK_PART
  | forall q : queue_t do
      (bank.write_register.valid & bank.write_register.queue = q)
      | bank.ram[q] = bank.truth[q]
    endforall;

invariant "window: no replay request lost"
  part != WINDOW_PART
  | forall i : offset_t do
      i >= window.fill | !window.wanted[i] | window.acked[i] | window.replay[i]
      | (window.decision.valid & window.decision.seq = advance(window.head, i))
      | (window.transmit.valid & window.transmit.seq = advance(window.head, i))
    endforall;

-- Message model of one link: two ends, each with its TX window, RX checker,
-- queues to and from its bank, and the state word of one queue.
--
-- Left out, to keep the run under five minutes:
--   * one queue, requested at end 0 and granted at end 1, with two requests
--     and one queue-manager credit, so sequence numbers wrap once and the
--     window never fills
--   * the run has four start states: traffic with one sweep read at each
--     end and no reset over channels two cells deep, one reset of either end
--     with no sweep read over channels one cell deep, counts that differ at
--     the two ends with one sweep read at each end and no other update, and a
--     link back from failure over channels one cell deep, with the requesting
--     end's count one above the far end's after a discarded request, that
--     request listed for its repair, one sweep read at the requesting end, one
--     new request and one credit at the granting end; the role bit lets only
--     the requesting end's read send a resync
--   * a timeout fires only while no copy of its cell is in flight; the retry
--     limit is not modelled, since reaching it changes no protocol state
--   * a link is marked failed only in the reset run, while the reset end waits
--     for its init reply, at any moment that stands for the bounded wait
--   * no framer credits, no sweep epoch test and no parity; a received
--     request may find no reply credit, and a sweep read of the granting end
--     that finds a grant owed is a rule of its own
--   * the RX-to-bank queue and the bank-to-TX queue hold one entry each, the
--     busy NACK queue one number, and the ack map has two bits
--   * the period of the gap NACK's repeat: the repeat may go at any time after
--     the first gap NACK while the expected number keeps its value

const
  SEQ_MOD : 8;
  WINDOW : 3;
  MAP_BITS : 2;
  START_SEQ : 7;
  START_SLOT : 2;
  CHANNEL_DEPTH : 2;
  RESET_CHANNEL_DEPTH : 1;
  QUEUE_DEPTH : 1;
  BANK_DEPTH : 1;
  VALUE_MOD : 4;
  REQUESTS : 2;
  CREDITS : 1;
  CELLS : 2;
  RESYNCS : 1;
  RESETS : 1;
  DRAIN_STEPS : 64;

  -- rule changes found with this model or in the design review; false gives the
  -- rule before the change
  SENDER_FENCE : true;
  READ_FENCE : true;
  RECEIVER_FENCE : true;
  INIT_REPLAYS_ALL : true;
  DEAD_LINK_FAILS : true;
  ROLE_BIT : true;
  SWEEP_GRANTS : true;
  SWEEP_SKIPS_LISTED : true;

  -- start counts of the crossing run, requesting end first
  CROSS_OUT_0 : 2;
  CROSS_OUT_1 : 1;

type
  side_t : 0..1;
  seq_t : 0..SEQ_MOD-1;
  offset_t : 0..WINDOW-1;
  fill_t : 0..WINDOW;
  value_t : 0..VALUE_MOD-1;
  id_t : 0..CELLS-1;
  count_t : 0..CELLS;
  kind_t : enum { REQUEST, GRANT, RESYNC, ACK, NACK, INIT };

  cell_t : record
    kind : kind_t;
    seq : seq_t;
    map : array [0..MAP_BITS-1] of boolean;
    flag : boolean;
    value : value_t;
    peer : seq_t;
    id : id_t;
    before : count_t;
  end;

  channel_t : record
    cell : array [0..CHANNEL_DEPTH-1] of cell_t;
    fill : 0..CHANNEL_DEPTH;
  end;

  entry_t : record
    kind : kind_t;
    value : value_t;
    peer : seq_t;
    void : boolean;
    id : id_t;
  end;

  slot_t : record
    kind : kind_t;
    value : value_t;
    seq : seq_t;
    id : id_t;
  end;

  node_t : record
    head : seq_t;
    fill : fill_t;
    head_slot : offset_t;
    slot : array [offset_t] of slot_t;
    acked : array [offset_t] of boolean;
    replay : array [offset_t] of boolean;
    queue : array [0..QUEUE_DEPTH-1] of entry_t;
    queue_fill : 0..QUEUE_DEPTH;
    expected : seq_t;
    received : array [offset_t] of boolean;
    ack_pending : boolean;
    nack_pending : boolean;
    nack_sent : boolean;
    busy_nack : seq_t;
    init_wait : boolean;
    failed : boolean;
    reply_pending : boolean;
    reply_seq : seq_t;
    bank : array [0..BANK_DEPTH-1] of entry_t;
    bank_fill : 0..BANK_DEPTH;
    outstanding : value_t;
    credit : value_t;
    role : boolean;
  end;

  ghost_t : record
    sent : array [side_t] of count_t;
    accepted : array [side_t] of array [id_t] of boolean;
    delivered : array [side_t] of array [id_t] of 0..2;
    may_lose : array [side_t] of array [id_t] of boolean;
    may_repeat : array [side_t] of array [id_t] of boolean;
    disturbed : boolean;
    granted : value_t;
    grant_applied : value_t;
  end;

var
  node : array [side_t] of node_t;
  channel : array [side_t] of channel_t;
  ghost : ghost_t;
  requests_left : 0..REQUESTS;
  credits_left : 0..CREDITS;
  resyncs_left : array [side_t] of 0..RESYNCS;
  resets_left : 0..RESETS;
  listed : boolean;
  listed_amount : value_t;
  return_run : boolean;
  reset_run : boolean;
  crossing_run : boolean;
  draining : boolean;
  faulted : boolean;

function distance(to_seq : seq_t; from_seq : seq_t) : seq_t;
begin
  return (to_seq + SEQ_MOD - from_seq) % SEQ_MOD;
end;

function advance(base : seq_t; count : 0..SEQ_MOD) : seq_t;
begin
  return (base + count) % SEQ_MOD;
end;

function add(a : value_t; b : value_t) : value_t;
begin
  return (a + b) % VALUE_MOD;
end;

function subtract(a : value_t; b : value_t) : value_t;
begin
  return (a + VALUE_MOD - b) % VALUE_MOD;
end;

function minimum(a : value_t; b : value_t) : value_t;
begin
  if a < b then return a; else return b; endif;
end;

function next_seq(s : side_t) : seq_t;
begin
  return advance(node[s].head, node[s].fill);
end;

function slot_of(s : side_t; o : offset_t) : offset_t;
begin
  return (node[s].head_slot + o) % WINDOW;
end;

-- cells numbered or still to be numbered on the link
function issued(s : side_t) : seq_t;
var count : 0..QUEUE_DEPTH;
begin
  count := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if i < node[s].queue_fill & node[s].queue[i].kind != RESYNC then
      count := count + 1;
    endif;
  endfor;
  return advance(next_seq(s), count);
end;

function in_flight(s : side_t; seq : seq_t) : boolean;
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i < channel[s].fill & channel[s].cell[i].seq = seq
       & (channel[s].cell[i].kind = REQUEST | channel[s].cell[i].kind = GRANT) then
      return true;
    endif;
  endfor;
  return false;
end;

function requests_applied() : value_t;
var count : value_t;
begin
  count := 0;
  for i : id_t do
    count := add(count, ghost.delivered[0][i]);
  endfor;
  return count;
end;

function init_in_flight(s : side_t) : boolean;
begin
  for i : 0..CHANNEL_DEPTH-1 do
    if i < channel[s].fill & channel[s].cell[i].kind = INIT then
      return true;
    endif;
  endfor;
  return false;
end;

-- a grant that the granting end owes and could send
function grant_owed() : boolean;
begin
  return !node[1].failed & !node[1].role
         & minimum(node[1].outstanding, node[1].credit) != 0;
end;

function quiet() : boolean;
begin
  if grant_owed() | listed then
    return false;
  endif;
  for s : side_t do
    if channel[s].fill != 0 | node[s].fill != 0 | node[s].queue_fill != 0
       | node[s].bank_fill != 0 | node[s].init_wait | node[s].reply_pending
       | node[s].ack_pending | node[s].nack_pending
       | !isundefined(node[s].busy_nack) then
      return false;
    endif;
  endfor;
  return true;
end;

function room(s : side_t) : boolean;
begin
  if reset_run | return_run then
    return channel[s].fill < RESET_CHANNEL_DEPTH;
  else
    return channel[s].fill < CHANNEL_DEPTH;
  endif;
end;

-- queues
procedure send(s : side_t; c : cell_t);
begin
  channel[s].cell[channel[s].fill] := c;
  channel[s].fill := channel[s].fill + 1;
end;

procedure pop_channel(s : side_t);
var i : 0..CHANNEL_DEPTH;
begin
  i := 0;
  while i + 1 < CHANNEL_DEPTH do
    channel[s].cell[i] := channel[s].cell[i+1];
    i := i + 1;
  endwhile;
  undefine channel[s].cell[CHANNEL_DEPTH-1];
  channel[s].fill := channel[s].fill - 1;
end;

procedure push_queue(s : side_t; kind : kind_t; value : value_t);
var e : entry_t;
begin
  undefine e;
  e.kind := kind;
  e.value := value;
  if kind = RESYNC then
    e.peer := node[s].expected;
    e.void := READ_FENCE & node[s].bank_fill != 0;
  endif;
  node[s].queue[node[s].queue_fill] := e;
  node[s].queue_fill := node[s].queue_fill + 1;
end;

procedure pop_queue(s : side_t);
var i : 0..QUEUE_DEPTH;
begin
  i := 0;
  while i + 1 < QUEUE_DEPTH do
    node[s].queue[i] := node[s].queue[i+1];
    i := i + 1;
  endwhile;
  undefine node[s].queue[QUEUE_DEPTH-1];
  node[s].queue_fill := node[s].queue_fill - 1;
end;

procedure push_bank(s : side_t; e : entry_t);
begin
  node[s].bank[node[s].bank_fill] := e;
  node[s].bank_fill := node[s].bank_fill + 1;
end;

procedure pop_bank(s : side_t);
var i : 0..BANK_DEPTH;
begin
  i := 0;
  while i + 1 < BANK_DEPTH do
    node[s].bank[i] := node[s].bank[i+1];
    i := i + 1;
  endwhile;
  undefine node[s].bank[BANK_DEPTH-1];
  node[s].bank_fill := node[s].bank_fill - 1;
end;

-- a resync read before the receive side moved no longer matches its stamp
procedure void_resyncs(s : side_t);
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < node[s].queue_fill & node[s].queue[i].kind = RESYNC then
      node[s].queue[i].void := true;
    endif;
  endfor;
end;

-- queue manager and sweep
procedure manager_request();
begin
  requests_left := requests_left - 1;
  node[0].outstanding := add(node[0].outstanding, 1);
  node[0].role := true;
  if !node[0].failed then
    push_queue(0, REQUEST, 1);
  endif;
end;

procedure manager_credit();
var available : value_t;
var grant : value_t;
begin
  credits_left := credits_left - 1;
  node[1].role := false;
  available := add(node[1].credit, 1);
  grant := minimum(node[1].outstanding, available);
  if node[1].failed then
    grant := 0;
  endif;
  node[1].outstanding := subtract(node[1].outstanding, grant);
  node[1].credit := subtract(available, grant);
  if grant != 0 then
    ghost.granted := add(ghost.granted, grant);
    push_queue(1, GRANT, grant);
  endif;
end;

procedure sweep_read(s : side_t);
begin
  resyncs_left[s] := resyncs_left[s] - 1;
  push_queue(s, RESYNC, node[s].outstanding);
end;

-- the sweep's read found a grant owed: credit(q, L, 0) at the granting end
procedure sweep_grant();
var grant : value_t;
begin
  grant := minimum(node[1].outstanding, node[1].credit);
  node[1].outstanding := subtract(node[1].outstanding, grant);
  node[1].credit := subtract(node[1].credit, grant);
  ghost.granted := add(ghost.granted, grant);
  push_queue(1, GRANT, grant);
end;

-- the repair of a returned link: a request of the discarded amounts
procedure repair();
begin
  push_queue(0, REQUEST, listed_amount);
  listed := false;
end;

-- transmit side
function can_send_in_order(s : side_t) : boolean;
begin
  return node[s].queue_fill > 0 & !node[s].init_wait & node[s].fill < WINDOW & room(s);
end;

procedure send_in_order(s : side_t);
var e : entry_t;
var c : cell_t;
var slot : offset_t;
begin
  e := node[s].queue[0];
  pop_queue(s);
  undefine c;
  c.kind := e.kind;
  c.value := e.value;
  c.seq := next_seq(s);
  if e.kind = RESYNC then
    c.before := ghost.sent[s];
    if SENDER_FENCE then
      c.peer := e.peer;
    else
      c.peer := node[s].expected;
    endif;
    if !e.void then
      send(s, c);
    endif;
  else
    c.id := ghost.sent[s];
    ghost.sent[s] := ghost.sent[s] + 1;
    slot := slot_of(s, node[s].fill);
    node[s].slot[slot].kind := c.kind;
    node[s].slot[slot].value := c.value;
    node[s].slot[slot].seq := c.seq;
    node[s].slot[slot].id := c.id;
    node[s].acked[node[s].fill] := false;
    node[s].replay[node[s].fill] := false;
    node[s].fill := node[s].fill + 1;
    send(s, c);
  endif;
end;

function can_replay(s : side_t; o : offset_t) : boolean;
begin
  return o < node[s].fill & node[s].replay[o] & room(s);
end;

procedure replay(s : side_t; o : offset_t);
var c : cell_t;
var slot : offset_t;
begin
  node[s].replay[o] := false;
  if !node[s].acked[o] then
    slot := slot_of(s, o);
    if node[s].slot[slot].seq != advance(node[s].head, o) then
      if draining then
        faulted := true;
      else
        error "window slot holds another sequence number";
      endif;
    endif;
    undefine c;
    c.kind := node[s].slot[slot].kind;
    c.value := node[s].slot[slot].value;
    c.seq := node[s].slot[slot].seq;
    c.id := node[s].slot[slot].id;
    send(s, c);
  endif;
end;

function can_time_out(s : side_t; o : offset_t) : boolean;
begin
  return o < node[s].fill & !node[s].acked[o] & !node[s].replay[o]
         & !in_flight(s, advance(node[s].head, o));
end;

procedure time_out(s : side_t; o : offset_t);
begin
  node[s].replay[o] := true;
end;

procedure retire(s : side_t);
var slot : offset_t;
begin
  while node[s].fill > 0 & node[s].acked[0] do
    slot := node[s].head_slot;
    if !ghost.accepted[s][node[s].slot[slot].id] then
      if draining then
        faulted := true;
      else
        error "ownership: entry retired before the receiver accepted it";
      endif;
    endif;
    undefine node[s].slot[slot];
    for i : 0..WINDOW-2 do
      node[s].acked[i] := node[s].acked[i+1];
      node[s].replay[i] := node[s].replay[i+1];
    endfor;
    node[s].acked[WINDOW-1] := false;
    node[s].replay[WINDOW-1] := false;
    node[s].head := advance(node[s].head, 1);
    node[s].head_slot := (slot + 1) % WINDOW;
    node[s].fill := node[s].fill - 1;
  endwhile;
end;

-- control cells
function can_send_ack(s : side_t) : boolean;
begin
  return node[s].ack_pending & !node[s].init_wait & room(s);
end;

procedure send_ack(s : side_t);
var c : cell_t;
begin
  undefine c;
  c.kind := ACK;
  c.seq := node[s].expected;
  for i : 0..MAP_BITS-1 do
    c.map[i] := node[s].received[i+1];
  endfor;
  node[s].ack_pending := false;
  send(s, c);
end;

function can_send_gap_nack(s : side_t) : boolean;
begin
  return node[s].nack_pending & !node[s].init_wait & room(s);
end;

procedure send_gap_nack(s : side_t);
var c : cell_t;
begin
  undefine c;
  c.kind := NACK;
  c.seq := node[s].expected;
  c.flag := false;
  node[s].nack_pending := false;
  send(s, c);
end;

function gap_open(s : side_t) : boolean;
begin
  for i : 1..WINDOW-1 do
    if node[s].received[i] then
      return true;
    endif;
  endfor;
  return false;
end;

function can_repeat_gap_nack(s : side_t) : boolean;
begin
  return node[s].nack_sent & !node[s].nack_pending & !node[s].init_wait
         & gap_open(s) & room(s);
end;

function can_send_busy_nack(s : side_t) : boolean;
begin
  return !isundefined(node[s].busy_nack) & room(s);
end;

procedure send_busy_nack(s : side_t);
var c : cell_t;
begin
  undefine c;
  c.kind := NACK;
  c.seq := node[s].busy_nack;
  c.flag := true;
  undefine node[s].busy_nack;
  send(s, c);
end;

function can_send_init(s : side_t) : boolean;
begin
  return node[s].init_wait & room(s);
end;

procedure send_init(s : side_t);
var c : cell_t;
begin
  undefine c;
  c.kind := INIT;
  c.flag := false;
  c.seq := next_seq(s);
  send(s, c);
end;

function can_send_init_reply(s : side_t) : boolean;
begin
  return node[s].reply_pending & room(s);
end;

procedure send_init_reply(s : side_t);
var c : cell_t;
begin
  undefine c;
  c.kind := INIT;
  c.flag := true;
  c.seq := node[s].reply_seq;
  node[s].reply_pending := false;
  undefine node[s].reply_seq;
  send(s, c);
end;

-- receive side
procedure receive_data(r : side_t; c : cell_t);
var d : seq_t;
var e : entry_t;
begin
  if node[r].init_wait then
    return;
  endif;
  d := distance(c.seq, node[r].expected);
  if d < WINDOW then
    if node[r].received[d] then
      node[r].ack_pending := true;
    elsif node[r].bank_fill = BANK_DEPTH then
      if isundefined(node[r].busy_nack) then
        node[r].busy_nack := c.seq;
      endif;
    else
      undefine e;
      e.kind := c.kind;
      e.value := c.value;
      e.id := c.id;
      push_bank(r, e);
      ghost.accepted[1 - r][c.id] := true;
      if SENDER_FENCE then
        void_resyncs(r);
      endif;
      node[r].received[d] := true;
      node[r].ack_pending := true;
      if d > 0 & !node[r].nack_sent then
        node[r].nack_pending := true;
        node[r].nack_sent := true;
      endif;
      while node[r].received[0] do
        for i : 0..WINDOW-2 do
          node[r].received[i] := node[r].received[i+1];
        endfor;
        node[r].received[WINDOW-1] := false;
        node[r].expected := advance(node[r].expected, 1);
        node[r].nack_sent := false;
      endwhile;
    endif;
  elsif d >= SEQ_MOD - WINDOW then
    node[r].ack_pending := true;
  else
    if draining then
      faulted := true;
    else
      error "sequenced cell beyond the receive window";
    endif;
  endif;
end;

procedure receive_resync(r : side_t; c : cell_t);
var apply : boolean;
var e : entry_t;
begin
  apply := !node[r].init_wait & c.seq = node[r].expected
           & c.peer = next_seq(r) & node[r].fill = 0;
  for i : offset_t do
    if node[r].received[i] then
      apply := false;
    endif;
  endfor;
  if apply & node[r].bank_fill < BANK_DEPTH then
    for i : id_t do
      if i < c.before & !ghost.accepted[1 - r][i] then
        if draining then
          faulted := true;
        else
          error "order: resync applied before an earlier cell of its sender";
        endif;
      endif;
    endfor;
    undefine e;
    e.kind := RESYNC;
    e.value := c.value;
    e.peer := c.peer;
    push_bank(r, e);
  endif;
end;

procedure receive_ack(r : side_t; c : cell_t);
var offset : seq_t;
begin
  offset := distance(c.seq, node[r].head);
  if offset > node[r].fill then
    if !node[r].init_wait then
      if draining then
        faulted := true;
      else
        error "ack base outside the send window";
      endif;
    endif;
    return;
  endif;
  for i : offset_t do
    if i < offset then
      node[r].acked[i] := true;
    endif;
  endfor;
  for i : 0..MAP_BITS-1 do
    if c.map[i] then
      if offset + 1 + i < node[r].fill then
        node[r].acked[offset + 1 + i] := true;
      else
        if draining then
          faulted := true;
        else
          error "ack map names a cell that was never sent";
        endif;
      endif;
    endif;
  endfor;
  retire(r);
end;

procedure receive_nack(r : side_t; c : cell_t);
var offset : seq_t;
begin
  offset := distance(c.seq, node[r].head);

  -- the next number is allowed because a flagged gap NACK leaves with the expected number as
  -- it then stands, even after its gap has closed or a link-init has loaded the number
  if !c.flag & !node[r].init_wait
     & (offset > node[r].fill | (offset < node[r].fill & node[r].acked[offset])) then
    if draining then
      faulted := true;
    else
      error "gap NACK names an acknowledged entry or one past the next number";
    endif;
  endif;

  if offset < node[r].fill then
    if !node[r].acked[offset] then
      node[r].replay[offset] := true;
    endif;
  endif;
end;

procedure restart_receive(r : side_t; seq : seq_t);
begin
  node[r].expected := seq;
  for i : offset_t do
    node[r].received[i] := false;
  endfor;
  node[r].init_wait := false;
  node[r].failed := false;
  node[r].nack_sent := false;
  if SENDER_FENCE then
    void_resyncs(r);
  endif;
end;

procedure receive_init(r : side_t; c : cell_t);
begin
  if !c.flag then
    restart_receive(r, c.seq);
    node[r].reply_pending := true;
    node[r].reply_seq := node[r].head;
    for i : offset_t do
      if INIT_REPLAYS_ALL then
        node[r].acked[i] := false;
      endif;
      if i < node[r].fill & !node[r].acked[i] then
        node[r].replay[i] := true;
      endif;
    endfor;
  elsif node[r].init_wait then
    restart_receive(r, c.seq);
  endif;
end;

function can_arrive(s : side_t) : boolean;
begin
  return channel[s].fill > 0;
end;

procedure arrive(s : side_t);
var c : cell_t;
var r : side_t;
begin
  c := channel[s].cell[0];
  pop_channel(s);
  r := 1 - s;
  switch c.kind
    case REQUEST, GRANT: receive_data(r, c);
    case RESYNC: receive_resync(r, c);
    case ACK: receive_ack(r, c);
    case NACK: receive_nack(r, c);
    case INIT: receive_init(r, c);
  endswitch;
end;

-- bank
procedure deliver(s : side_t; id : id_t);
begin
  ghost.delivered[s][id] := ghost.delivered[s][id] + 1;
  if ghost.delivered[s][id] > 1 & !ghost.may_repeat[s][id] then
    if draining then
      faulted := true;
    else
      error "data: cell delivered to the bank twice";
    endif;
  endif;
end;

function can_apply(s : side_t) : boolean;
begin
  return node[s].bank_fill > 0;
end;

procedure bank_apply(s : side_t; reply : boolean);
var e : entry_t;
var pending : value_t;
var grant : value_t;
begin
  e := node[s].bank[0];
  pop_bank(s);
  switch e.kind
    case REQUEST:
      if s != 1 then
        if draining then
          faulted := true;
        else
          error "request cell at the requesting end";
        endif;
      endif;
      deliver(0, e.id);
      pending := add(node[1].outstanding, e.value);
      grant := 0;
      if reply & node[1].queue_fill < QUEUE_DEPTH then
        grant := minimum(pending, node[1].credit);
      endif;
      node[1].outstanding := subtract(pending, grant);
      node[1].credit := subtract(node[1].credit, grant);
      if grant != 0 then
        ghost.granted := add(ghost.granted, grant);
        push_queue(1, GRANT, grant);
      endif;
    case GRANT:
      if s != 0 then
        if draining then
          faulted := true;
        else
          error "grant cell at the granting end";
        endif;
      endif;
      deliver(1, e.id);
      ghost.grant_applied := add(ghost.grant_applied, e.value);
      node[0].outstanding := subtract(node[0].outstanding, minimum(node[0].outstanding, e.value));
    case RESYNC:
      if ROLE_BIT & node[s].role then
        -- dropped: the requesting end's count is the reference
      elsif !RECEIVER_FENCE | e.peer = issued(s) then
        if !ghost.disturbed & node[s].outstanding != e.value then
          if draining then
            faulted := true;
          else
            error "order: resync overwrote the outstanding count with a stale value";
          endif;
        endif;
        node[s].outstanding := e.value;
      endif;
  else
    if draining then
      faulted := true;
    else
      error "unexpected entry at the bank";
    endif;
  endswitch;
end;

-- reset of one end
procedure clear_node(s : side_t; seq : seq_t; slot : offset_t);
begin
  undefine node[s];
  node[s].head := seq;
  node[s].fill := 0;
  node[s].head_slot := slot;
  for i : offset_t do
    node[s].acked[i] := false;
    node[s].replay[i] := false;
    node[s].received[i] := false;
  endfor;
  node[s].queue_fill := 0;
  node[s].expected := seq;
  node[s].ack_pending := false;
  node[s].nack_pending := false;
  node[s].nack_sent := false;
  node[s].init_wait := false;
  node[s].failed := false;
  node[s].reply_pending := false;
  node[s].bank_fill := 0;
  node[s].outstanding := 0;
  node[s].credit := 0;
  node[s].role := false;
end;

procedure reset(s : side_t);
var p : side_t;
begin
  resets_left := resets_left - 1;
  ghost.disturbed := true;
  p := 1 - s;
  for i : offset_t do
    if i < node[s].fill & !node[s].acked[i] then
      ghost.may_lose[s][node[s].slot[slot_of(s, i)].id] := true;
    endif;
    if i < node[p].fill then
      ghost.may_repeat[p][node[p].slot[slot_of(p, i)].id] := true;
    endif;
  endfor;
  for i : 0..BANK_DEPTH-1 do
    if i < node[s].bank_fill & node[s].bank[i].kind != RESYNC then
      ghost.may_lose[p][node[s].bank[i].id] := true;
    endif;
  endfor;
  clear_node(s, 0, 0);
  node[s].init_wait := true;
end;

-- fair channel, no new work: the link must drain
procedure drain();
var steps : 0..DRAIN_STEPS;
var moved : boolean;
begin
  steps := 0;
  while !quiet() & !faulted & steps < DRAIN_STEPS do
    steps := steps + 1;
    moved := false;
    for s : side_t do
      if !moved & can_arrive(s) then arrive(s); moved := true; endif;
    endfor;
    for s : side_t do
      if !moved & can_apply(s) then bank_apply(s, true); moved := true; endif;
    endfor;
    if !moved & SWEEP_GRANTS & grant_owed() & node[1].queue_fill < QUEUE_DEPTH then
      sweep_grant();
      moved := true;
    endif;
    if !moved & listed & node[0].queue_fill < QUEUE_DEPTH then
      repair();
      moved := true;
    endif;
    for s : side_t do
      if !moved & can_send_init_reply(s) then send_init_reply(s); moved := true; endif;
      if !moved & can_send_init(s) & !node[1 - s].reply_pending & !init_in_flight(s) then
        send_init(s);
        moved := true;
      endif;
      if !moved & can_send_ack(s) then send_ack(s); moved := true; endif;
      if !moved & can_send_gap_nack(s) then send_gap_nack(s); moved := true; endif;
      if !moved & can_send_busy_nack(s) then send_busy_nack(s); moved := true; endif;
      for o : offset_t do
        if !moved & can_replay(s, o) then replay(s, o); moved := true; endif;
      endfor;
      if !moved & can_send_in_order(s) then send_in_order(s); moved := true; endif;
    endfor;
    for s : side_t do
      for o : offset_t do
        if !moved & can_time_out(s, o) then time_out(s, o); moved := true; endif;
      endfor;
    endfor;
    if !moved & !faulted then
      error "deadlock: nothing can move and the link is not quiet";
    endif;
  endwhile;
  if !quiet() & !faulted then
    error "deadlock: the link does not drain over a fair channel";
  endif;
end;

ruleset run : 0..3 do
startstate
begin
  reset_run := run = 1;
  crossing_run := run = 2;
  return_run := run = 3;
  listed := false;
  listed_amount := 0;
  draining := false;
  faulted := false;
  undefine channel;
  undefine ghost;
  for s : side_t do
    clear_node(s, START_SEQ, START_SLOT);
    channel[s].fill := 0;
    ghost.sent[s] := 0;
    for i : id_t do
      ghost.accepted[s][i] := false;
      ghost.delivered[s][i] := 0;
      ghost.may_lose[s][i] := false;
      ghost.may_repeat[s][i] := false;
    endfor;
  endfor;
  ghost.disturbed := false;
  ghost.granted := 0;
  ghost.grant_applied := 0;
  requests_left := REQUESTS;
  credits_left := CREDITS;
  if run = 1 then
    for s : side_t do resyncs_left[s] := 0; endfor;
    resets_left := RESETS;
  else
    for s : side_t do resyncs_left[s] := RESYNCS; endfor;
    resets_left := 0;
  endif;

  -- diverged counts, as after requests discarded on a failed link
  if run = 2 then
    requests_left := 0;
    credits_left := 0;
    ghost.disturbed := true;
    node[0].outstanding := CROSS_OUT_0;
    node[0].role := true;
    node[1].outstanding := CROSS_OUT_1;
  endif;

  -- a link back from failure: a discarded request left the requesting end's
  -- count one above the far end's and is listed for its repair
  if run = 3 then
    resyncs_left[1] := 0;
    requests_left := 1;
    ghost.disturbed := true;
    node[0].outstanding := CROSS_OUT_0;
    node[0].role := true;
    node[1].outstanding := CROSS_OUT_0 - 1;
    listed := true;
    listed_amount := 1;
  endif;
end;
endruleset;

-- a failed end applies the update and discards its cell, so it never waits
rule "manager request"
  requests_left > 0 & !listed & (node[0].queue_fill < QUEUE_DEPTH | node[0].failed)
==>
begin
  manager_request();
end;

rule "manager credit"
  credits_left > 0 & (node[1].queue_fill < QUEUE_DEPTH | node[1].failed)
==>
begin
  manager_credit();
end;

ruleset s : side_t do

  rule "sweep read"
    resyncs_left[s] > 0 & node[s].queue_fill < QUEUE_DEPTH & (!ROLE_BIT | node[s].role)
    & !(SWEEP_SKIPS_LISTED & s = 0 & listed)
  ==>
  begin
    sweep_read(s);
  end;

  rule "send in order"
    can_send_in_order(s)
  ==>
  begin
    send_in_order(s);
  end;

  ruleset o : offset_t do

    rule "replay"
      can_replay(s, o)
    ==>
    begin
      replay(s, o);
    end;

    rule "timeout"
      can_time_out(s, o)
    ==>
    begin
      time_out(s, o);
    end;

  endruleset;

  rule "send ack"
    can_send_ack(s)
  ==>
  begin
    send_ack(s);
  end;

  rule "send gap nack"
    can_send_gap_nack(s)
  ==>
  begin
    send_gap_nack(s);
  end;

  rule "repeat gap nack"
    can_repeat_gap_nack(s)
  ==>
  begin
    send_gap_nack(s);
  end;

  rule "send busy nack"
    can_send_busy_nack(s)
  ==>
  begin
    send_busy_nack(s);
  end;

  rule "send init"
    can_send_init(s)
  ==>
  begin
    send_init(s);
  end;

  rule "send init reply"
    can_send_init_reply(s)
  ==>
  begin
    send_init_reply(s);
  end;

  rule "lose"
    can_arrive(s)
  ==>
  begin
    pop_channel(s);
  end;

  rule "arrive"
    can_arrive(s)
  ==>
  begin
    arrive(s);
  end;

  rule "bank apply"
    can_apply(s)
  ==>
  begin
    bank_apply(s, true);
  end;

  rule "reset"
    resets_left > 0
  ==>
  begin
    reset(s);
  end;

  -- the wait for an init reply has run out
  rule "mark failed"
    DEAD_LINK_FAILS & node[s].init_wait & !node[s].failed
  ==>
  begin
    node[s].failed := true;
  end;

endruleset;

-- a received request that finds no reply credit defers its grant
rule "bank apply without a reply credit"
  can_apply(1) & node[1].bank[0].kind = REQUEST
==>
begin
  bank_apply(1, false);
end;

-- the banks take no new cell of the link until its repair has been taken
rule "repair"
  listed & node[0].queue_fill < QUEUE_DEPTH
==>
begin
  repair();
end;

rule "sweep grant"
  SWEEP_GRANTS & grant_owed() & node[1].queue_fill < QUEUE_DEPTH
==>
begin
  sweep_grant();
end;

-- the state is put back after the check, so this rule adds no states
rule "drain check"
  !quiet()
==>
var saved_node : array [side_t] of node_t;
var saved_channel : array [side_t] of channel_t;
var saved_ghost : ghost_t;
var saved_listed : boolean;
begin
  saved_listed := listed;
  saved_node := node;
  saved_channel := channel;
  saved_ghost := ghost;
  draining := true;
  drain();
  draining := false;
  faulted := false;
  node := saved_node;
  channel := saved_channel;
  ghost := saved_ghost;
  listed := saved_listed;
end;

rule "rest"
  quiet()
==>
begin
end;

invariant "data: outstanding counts agree with the cells in flight"
  ghost.disturbed
  | node[0].outstanding
    = add(add(node[1].outstanding, subtract(REQUESTS - requests_left, requests_applied())),
          subtract(ghost.granted, ghost.grant_applied));

invariant "data: every cell delivered once the link is quiet"
  !quiet()
  | forall s : side_t do
      forall i : id_t do
        i >= ghost.sent[s] | ghost.delivered[s][i] >= 1 | ghost.may_lose[s][i]
      endforall
    endforall;

-- only the requesting end's count is sent, so a resync never undoes it
invariant "resync: the requesting end's count is never overwritten"
  !crossing_run | node[0].outstanding = CROSS_OUT_0;

invariant "return: the counts agree once the returned link is quiet"
  !return_run | !quiet() | node[0].outstanding = node[1].outstanding;

invariant "resync: crossing resyncs never swap the counts"
  !crossing_run | !quiet()
  | node[0].outstanding = node[1].outstanding
  | (node[0].outstanding = CROSS_OUT_0 & node[1].outstanding = CROSS_OUT_1);

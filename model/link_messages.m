-- Retry and credit messages between two link partners

const
  SEQS: 8;
  ENTRIES: 4;
  HEADERS: 10;
  CREDITS_0: 2;
  CREDITS_1: 1;
  CAPACITY: 4;
  FAULTS: 3;
  BOTH_WAYS: false;

type
  Side: 0..1;
  Seq: 0..SEQS - 1;
  Entry: 0..ENTRIES - 1;
  Count: 0..ENTRIES;
  Number: 0..HEADERS;
  Class: 0..1;
  Index: 0..3;
  Credit: 0..3;
  Slot: 0..CAPACITY - 1;
  Fill: 0..CAPACITY;
  Kind: enum { HEADER, LRTY, LGOOD, LBAD, LCRD };

  Message: record
    kind: Kind;
    seq: Seq;
    number: Number;
    class: Class;
    index: Index;
    bad: boolean;
    delayed: boolean;
  end;

  Channel: record
    fill: Fill;
    slot: array [Slot] of Message;
  end;

  RetryEntry: record
    valid: boolean;
    number: Number;
  end;

  Transmitter: record
    next_seq: Seq;
    ack_seq: Seq;
    unacked: Count;
    sent: Number;
    entry: array [Entry] of RetryEntry;
    credits: array [Class] of Credit;
    lcrd_last: array [Class] of Index;
    lrty_pending: boolean;
    replay_left: Count;
  end;

  Receiver: record
    expected_seq: Seq;
    delivered: Number;
    waiting: boolean;
    held: array [Class] of Credit;
    lcrd_last: array [Class] of Index;
  end;

var
  tx: array [Side] of Transmitter;
  rx: array [Side] of Receiver;
  link: array [Side] of Channel;
  faults_left: 0..FAULTS;
  stalls: array [Side] of 0..FAULTS + 1;

-- tx[s] sends on link[s]; rx[s] takes the headers of tx[1 - s] from link[1 - s]

function limit(c: Class): Credit;
begin
  if c = 0 then return CREDITS_0; else return CREDITS_1; endif;
end;

-- every third header is a data packet header with payload
function class_of(n: Number): Class;
begin
  if n % 3 = 1 then return 1; else return 0; endif;
end;

function seq_distance(older: Seq; newer: Seq): Seq;
begin
  return (newer + SEQS - older) % SEQS;
end;

function sends_headers(s: Side): boolean;
begin
  return s = 0 | BOTH_WAYS;
end;

procedure push(var ch: Channel; m: Message);
begin
  assert ch.fill < CAPACITY "channel capacity of the model exceeded";
  ch.slot[ch.fill] := m;
  ch.fill := ch.fill + 1;
end;

procedure remove(var ch: Channel; p: Slot);
begin
  for i: Slot do
    if i >= p & i < CAPACITY - 1 then
      ch.slot[i] := ch.slot[i + 1];
    endif;
  endfor;
  undefine ch.slot[CAPACITY - 1];
  ch.fill := ch.fill - 1;
end;

procedure send_command(var ch: Channel; k: Kind; seq: Seq; c: Class; i: Index);
var m: Message;
begin
  undefine m;
  m.kind := k;
  if k = LGOOD then m.seq := seq; endif;
  if k = LCRD then m.class := c; m.index := i; endif;
  push(ch, m);
end;

procedure send_header(var ch: Channel; seq: Seq; n: Number; delayed: boolean);
var m: Message;
begin
  undefine m;
  m.kind := HEADER;
  m.seq := seq;
  m.number := n;
  m.class := class_of(n);
  m.bad := false;
  m.delayed := delayed;
  push(ch, m);
end;

-- nothing of this direction is in flight and the receiver's top holds nothing
function direction_quiet(s: Side): boolean;
begin
  for i: Slot do
    if i < link[s].fill then
      if link[s].slot[i].kind = HEADER | link[s].slot[i].kind = LRTY then
        return false;
      endif;
    endif;
    if i < link[1 - s].fill then
      if link[1 - s].slot[i].kind != HEADER & link[1 - s].slot[i].kind != LRTY then
        return false;
      endif;
    endif;
  endfor;
  return !tx[s].lrty_pending & tx[s].replay_left = 0 &
         rx[1 - s].held[0] = 0 & rx[1 - s].held[1] = 0;
end;

function can_send_new(s: Side): boolean;
begin
  return sends_headers(s) & tx[s].sent < HEADERS &
         !tx[s].lrty_pending & tx[s].replay_left = 0 &
         tx[s].unacked < ENTRIES & tx[s].credits[class_of(tx[s].sent)] > 0;
end;

function finished(s: Side): boolean;
begin
  return !sends_headers(s) |
         (tx[s].sent = HEADERS & tx[s].unacked = 0 &
          rx[1 - s].delivered = HEADERS & direction_quiet(s) &
          tx[s].credits[0] = CREDITS_0 & tx[s].credits[1] = CREDITS_1);
end;

procedure start_replay(s: Side);
begin
  tx[s].lrty_pending := true;
  tx[s].replay_left := tx[s].unacked;
end;

startstate
begin
  for s: Side do
    tx[s].next_seq := 0;
    tx[s].ack_seq := 0;
    tx[s].unacked := 0;
    tx[s].sent := 0;
    for e: Entry do
      tx[s].entry[e].valid := false;
      undefine tx[s].entry[e].number;
    endfor;
    for c: Class do
      tx[s].credits[c] := 0;
      tx[s].lcrd_last[c] := 3;
      -- every buffer starts held, so the first LCRDs are the advertisement
      if sends_headers(1 - s) then
        rx[s].held[c] := limit(c);
      else
        rx[s].held[c] := 0;
      endif;
      rx[s].lcrd_last[c] := 3;
    endfor;
    tx[s].lrty_pending := false;
    tx[s].replay_left := 0;
    rx[s].expected_seq := 0;
    rx[s].delivered := 0;
    rx[s].waiting := false;
    link[s].fill := 0;
    undefine link[s].slot;
    stalls[s] := 0;
  endfor;
  faults_left := FAULTS;
end;

ruleset s: Side do
  rule "send new header"
    can_send_new(s) & link[s].fill < CAPACITY
  ==>
  var e: Entry;
      c: Class;
  begin
    e := tx[s].next_seq % ENTRIES;
    c := class_of(tx[s].sent);
    assert !tx[s].entry[e].valid "retry entry written while still owned";
    tx[s].entry[e].valid := true;
    tx[s].entry[e].number := tx[s].sent;
    send_header(link[s], tx[s].next_seq, tx[s].sent, false);
    tx[s].next_seq := (tx[s].next_seq + 1) % SEQS;
    tx[s].sent := tx[s].sent + 1;
    tx[s].unacked := tx[s].unacked + 1;
    tx[s].credits[c] := tx[s].credits[c] - 1;
  end;

  rule "send LRTY"
    tx[s].lrty_pending & link[s].fill < CAPACITY
  ==>
  begin
    send_command(link[s], LRTY, 0, 0, 0);
    tx[s].lrty_pending := false;
  end;

  rule "replay one header"
    !tx[s].lrty_pending & tx[s].replay_left > 0 & link[s].fill < CAPACITY
  ==>
  var seq: Seq;
  begin
    seq := (tx[s].next_seq + SEQS - tx[s].replay_left) % SEQS;
    assert tx[s].entry[seq % ENTRIES].valid "replay of a free retry entry";
    send_header(link[s], seq, tx[s].entry[seq % ENTRIES].number, true);
    tx[s].replay_left := tx[s].replay_left - 1;
  end;

  -- timers are longer than the round trip, so they expire only once the
  -- direction has gone quiet; an early expiry is one of the faults
  rule "timeout starts a replay"
    sends_headers(s) & direction_quiet(s) &
    (tx[s].unacked > 0 |
     tx[s].credits[0] < CREDITS_0 | tx[s].credits[1] < CREDITS_1)
  ==>
  begin
    assert stalls[s] <= FAULTS "replays repeat without progress";
    stalls[s] := stalls[s] + 1;
    start_replay(s);
  end;

  rule "timeout expires early"
    faults_left > 0 & sends_headers(s) & tx[s].unacked > 0 &
    !tx[s].lrty_pending & tx[s].replay_left = 0
  ==>
  begin
    faults_left := faults_left - 1;
    start_replay(s);
  end;

  rule "receive"
    link[1 - s].fill > 0
  ==>
  var m: Message;
      d: Seq;
      e: Entry;
      gain: Index;
  begin
    m := link[1 - s].slot[0];
    switch m.kind
    case HEADER:
      if rx[s].waiting then
        -- ignored until LRTY
        remove(link[1 - s], 0);
      elsif m.bad then
        if link[s].fill < CAPACITY then
          remove(link[1 - s], 0);
          send_command(link[s], LBAD, 0, 0, 0);
          rx[s].waiting := true;
        endif;
      elsif link[s].fill < CAPACITY then
        remove(link[1 - s], 0);
        d := seq_distance(m.seq, rx[s].expected_seq);
        if d = 0 then
          assert m.number = rx[s].delivered "header delivered out of order or twice";
          assert rx[s].held[m.class] < limit(m.class) "header arrived without a free buffer";
          rx[s].held[m.class] := rx[s].held[m.class] + 1;
          rx[s].delivered := rx[s].delivered + 1;
          rx[s].expected_seq := (rx[s].expected_seq + 1) % SEQS;
          stalls[1 - s] := 0;
          send_command(link[s], LGOOD, m.seq, 0, 0);
        elsif d <= ENTRIES then
          assert m.delayed "a first sending arrived as a duplicate";
          assert m.number + d = rx[s].delivered "replayed header differs from the first sending";
          send_command(link[s], LGOOD, m.seq, 0, 0);
        else
          send_command(link[s], LBAD, 0, 0, 0);
          rx[s].waiting := true;
        endif;
      endif;

    case LRTY:
      if link[s].fill + 2 <= CAPACITY then
        remove(link[1 - s], 0);
        rx[s].waiting := false;
        for c: Class do
          send_command(link[s], LCRD, 0, c, rx[s].lcrd_last[c]);
        endfor;
      endif;

    case LGOOD:
      remove(link[1 - s], 0);
      if tx[s].unacked > 0 & m.seq = tx[s].ack_seq then
        e := m.seq % ENTRIES;
        assert tx[s].entry[e].valid "LGOOD for a free retry entry";
        assert tx[s].entry[e].number < rx[1 - s].delivered "retry entry freed before its header was delivered";
        tx[s].entry[e].valid := false;
        undefine tx[s].entry[e].number;
        tx[s].ack_seq := (tx[s].ack_seq + 1) % SEQS;
        tx[s].unacked := tx[s].unacked - 1;
        if tx[s].replay_left > tx[s].unacked then
          tx[s].replay_left := tx[s].unacked;
        endif;
        stalls[s] := 0;
      else
        -- a repeat for a freed entry, or a later one after a lost LGOOD
        d := seq_distance(m.seq, tx[s].ack_seq);
        assert (d >= 1 & d <= ENTRIES) | (d > 0 & SEQS - d < tx[s].unacked)
               "LGOOD for a header that was never sent";
      endif;

    case LBAD:
      remove(link[1 - s], 0);
      start_replay(s);

    case LCRD:
      remove(link[1 - s], 0);
      gain := (m.index + 4 - tx[s].lcrd_last[m.class]) % 4;
      assert tx[s].credits[m.class] + gain <= limit(m.class) "credit count above the receiver's buffers";
      tx[s].credits[m.class] := tx[s].credits[m.class] + gain;
      tx[s].lcrd_last[m.class] := m.index;
      if gain > 0 then stalls[s] := 0; endif;
    endswitch;
  end;
endruleset;

ruleset s: Side; c: Class do
  rule "top frees a receive buffer"
    rx[s].held[c] > 0 & link[s].fill < CAPACITY
  ==>
  begin
    rx[s].held[c] := rx[s].held[c] - 1;
    rx[s].lcrd_last[c] := (rx[s].lcrd_last[c] + 1) % 4;
    send_command(link[s], LCRD, 0, c, rx[s].lcrd_last[c]);
  end;
endruleset;

ruleset s: Side; p: Slot do
  rule "lose a packet"
    faults_left > 0 & p < link[s].fill
  ==>
  begin
    remove(link[s], p);
    faults_left := faults_left - 1;
  end;

  rule "corrupt a header"
    faults_left > 0 & p < link[s].fill & link[s].slot[p].kind = HEADER &
    !link[s].slot[p].bad
  ==>
  begin
    link[s].slot[p].bad := true;
    undefine link[s].slot[p].seq;
    undefine link[s].slot[p].number;
    undefine link[s].slot[p].class;
    undefine link[s].slot[p].delayed;
    faults_left := faults_left - 1;
  end;
endruleset;

-- the end state stutters; any other state without a move is a deadlock
rule "all headers delivered"
  finished(0) & finished(1)
==>
begin
end;

invariant "unacknowledged headers fit the retry entries"
  forall s: Side do
    tx[s].unacked = seq_distance(tx[s].ack_seq, tx[s].next_seq) &
    tx[s].replay_left <= tx[s].unacked
  endforall;

invariant "credits within the receiver's buffers"
  forall s: Side do forall c: Class do
    tx[s].credits[c] <= limit(c) & rx[s].held[c] <= limit(c)
  endforall endforall;

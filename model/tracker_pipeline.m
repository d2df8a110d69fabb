-- Retry and credit tracker pipeline, cycle by cycle

const
  SEQS: 8;
  ENTRIES: 4;
  HEADERS_OUT: 9;
  HEADERS_IN: 2;
  CREDITS_0: 2;
  CREDITS_1: 1;
  CAPACITY: 4;
  FAULTS: 1;
  LATENCY: 7;
  EXTRA: 1;
  HEADER_CYCLES: 4;
  QUEUE: 2;

type
  Seq: 0..SEQS - 1;
  Entry: 0..ENTRIES - 1;
  Count: 0..ENTRIES;
  Number: 0..HEADERS_OUT + HEADERS_IN;
  Class: 0..1;
  Index: 0..3;
  Credit: 0..3;
  Word: 0..HEADER_CYCLES;
  Slot: 0..CAPACITY - 1;
  Fill: 0..CAPACITY;
  Kind: enum { HEADER, LRTY, LGOOD, LBAD, LCRD };
  Replay: enum { R_IDLE, R_LRTY, R_ISSUE, R_WAIT };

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
    words: Word;
  end;

  Answer: record
    bad: boolean;
    seq: Seq;
  end;

  -- the port's tracker, framer slot and retry store, all on the core clock
  Port: record
    next_seq: Seq;
    ack_seq: Seq;
    unacked: Count;
    sent: Number;
    entry: array [Entry] of RetryEntry;
    credits: array [Class] of Credit;
    lcrd_seen: array [Class] of Index;

    busy: 0..HEADER_CYCLES - 1;
    writing: Entry;
    out_seq: Seq;
    out_number: Number;
    out_delayed: boolean;

    replay: Replay;
    replay_seq: Seq;
    replay_again: boolean;
    return_wait: 0..LATENCY;
    return_extra: 0..EXTRA;
    return_seq: Seq;
    return_number: Number;

    command_valid: boolean;
    command: Message;

    rx_gap: 0..HEADER_CYCLES - 1;
    expected_seq: Seq;
    delivered: Number;
    waiting: boolean;
    held: array [Class] of Credit;
    lcrd_sent: array [Class] of Index;
    lcrd_owed: array [Class] of Credit;
    lcrd_repeat: array [Class] of boolean;
    answers: 0..QUEUE;
    answer: array [0..QUEUE - 1] of Answer;
  end;

  -- the link partner, as in the message model
  Partner: record
    expected_seq: Seq;
    delivered: Number;
    waiting: boolean;
    held: array [Class] of Credit;
    lcrd_sent: array [Class] of Index;

    next_seq: Seq;
    ack_seq: Seq;
    unacked: Count;
    sent: Number;
    credits: array [Class] of Credit;
    lcrd_seen: array [Class] of Index;
    lrty_pending: boolean;
    replay_left: Count;
  end;

var
  port: Port;
  partner: Partner;
  outbound: Channel;
  inbound: Channel;
  faults_left: 0..FAULTS;
  stalls: array [0..1] of 0..FAULTS + 1;

function limit(c: Class): Credit;
begin
  if c = 0 then return CREDITS_0; else return CREDITS_1; endif;
end;

function class_of(n: Number): Class;
begin
  if n % 3 = 1 then return 1; else return 0; endif;
end;

function seq_distance(older: Seq; newer: Seq): Seq;
begin
  return (newer + SEQS - older) % SEQS;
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

function holds(ch: Channel; headers: boolean): boolean;
begin
  for i: Slot do
    if i < ch.fill then
      if (ch.slot[i].kind = HEADER | ch.slot[i].kind = LRTY) = headers then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- nothing of the port's transmit direction is in flight or pending
function port_quiet(): boolean;
begin
  return !holds(outbound, true) & !holds(inbound, false) &
         !(port.command_valid & port.command.kind != HEADER & port.command.kind != LRTY) &
         port.replay = R_IDLE & port.busy = 0 &
         partner.held[0] = 0 & partner.held[1] = 0;
end;

-- nothing of the partner's transmit direction is in flight or pending
function partner_quiet(): boolean;
begin
  return !holds(inbound, true) & !holds(outbound, false) &
         !(port.command_valid & (port.command.kind = HEADER | port.command.kind = LRTY)) &
         port.answers = 0 &
         port.lcrd_owed[0] = 0 & port.lcrd_owed[1] = 0 &
         !port.lcrd_repeat[0] & !port.lcrd_repeat[1] &
         !partner.lrty_pending & partner.replay_left = 0 &
         port.held[0] = 0 & port.held[1] = 0;
end;

function port_wants_replay(): boolean;
begin
  return port.unacked > 0 | port.credits[0] < CREDITS_0 | port.credits[1] < CREDITS_1;
end;

function partner_wants_replay(): boolean;
begin
  return partner.unacked > 0 |
         partner.credits[0] < CREDITS_0 | partner.credits[1] < CREDITS_1;
end;

procedure request_replay(var p: Port);
begin
  if p.replay = R_IDLE then
    p.replay := R_LRTY;
  else
    p.replay_again := true;
  endif;
end;

procedure partner_start_replay();
begin
  partner.lrty_pending := true;
  partner.replay_left := partner.unacked;
end;

startstate
begin
  undefine port;
  port.next_seq := 0;
  port.ack_seq := 0;
  port.unacked := 0;
  port.sent := 0;
  for e: Entry do
    port.entry[e].valid := false;
  endfor;
  port.busy := 0;
  port.replay := R_IDLE;
  port.replay_again := false;
  port.command_valid := false;
  port.rx_gap := 0;
  port.expected_seq := 0;
  port.delivered := 0;
  port.waiting := false;
  port.answers := 0;
  for c: Class do
    port.credits[c] := 0;
    port.lcrd_seen[c] := 3;
    port.held[c] := limit(c);
    port.lcrd_sent[c] := 3;
    port.lcrd_owed[c] := 0;
    port.lcrd_repeat[c] := false;
  endfor;

  partner.expected_seq := 0;
  partner.delivered := 0;
  partner.waiting := false;
  partner.next_seq := 0;
  partner.ack_seq := 0;
  partner.unacked := 0;
  partner.sent := 0;
  partner.lrty_pending := false;
  partner.replay_left := 0;
  for c: Class do
    partner.held[c] := limit(c);
    partner.lcrd_sent[c] := 3;
    partner.credits[c] := 0;
    partner.lcrd_seen[c] := 3;
  endfor;

  outbound.fill := 0;
  undefine outbound.slot;
  inbound.fill := 0;
  undefine inbound.slot;
  faults_left := FAULTS;
  stalls[0] := 0;
  stalls[1] := 0;
end;

-- One core cycle of the port. The engine offers its next header at once and
-- the receive framer takes every packet as it arrives; the inputs of the
-- cycle are a credit return, contention at the retry store and the timers.
ruleset give: 0..2; contention: boolean; timer: 0..2 do
  rule "core cycle"

    (give > 0 -> port.held[give - 1] > 0) &
    (contention -> (port.replay = R_WAIT & port.return_wait > 0 & port.return_extra > 0)) &
    (timer = 1 -> (port_quiet() & port_wants_replay())) &
    (timer = 2 -> (faults_left > 0 & port.unacked > 0)) &
    outbound.fill + 1 < CAPACITY
  ==>
  var old: Port;
      m: Message;
      c: Class;
      e: Entry;
      d: Seq;
      gain: Index;
      offer: boolean;
      take: boolean;
      framer_free: boolean;
      sent_lrty: boolean;
  begin
    old := port;
    offer := old.sent < HEADERS_OUT;
    take := inbound.fill > 0 & old.rx_gap = 0;

    -- header words leave the framer, new ones written to the retry entry
    if old.busy > 0 then
      port.busy := old.busy - 1;
      if !old.out_delayed then
        port.entry[old.writing].words := old.entry[old.writing].words + 1;
      endif;
      if old.busy = 1 then
        send_header(outbound, old.out_seq, old.out_number, old.out_delayed);
        undefine port.writing;
        undefine port.out_seq;
        undefine port.out_number;
        undefine port.out_delayed;
      endif;
    endif;
    framer_free := old.busy = 0;

    -- received link command, registered last cycle
    port.command_valid := false;
    undefine port.command;
    if old.command_valid then
      m := old.command;
      switch m.kind
      case LGOOD:
        if old.unacked > 0 & m.seq = old.ack_seq then
          e := m.seq % ENTRIES;
          assert old.entry[e].valid & old.entry[e].words = HEADER_CYCLES
                 "LGOOD for an entry not written";
          assert old.entry[e].number < partner.delivered
                 "retry entry freed before its header was delivered";
          port.entry[e].valid := false;
          undefine port.entry[e].number;
          undefine port.entry[e].words;
          port.ack_seq := (old.ack_seq + 1) % SEQS;
          port.unacked := old.unacked - 1;
          stalls[0] := 0;
        else
          d := seq_distance(m.seq, old.ack_seq);
          assert (d >= 1 & d <= ENTRIES) | (d > 0 & SEQS - d < old.unacked)
                 "LGOOD for a header that was never sent";
        endif;
      case LBAD:
        request_replay(port);
      case LCRD:
        gain := (m.index + 4 - old.lcrd_seen[m.class]) % 4;
        port.credits[m.class] := old.credits[m.class] + gain;
        port.lcrd_seen[m.class] := m.index;
        if gain > 0 then stalls[0] := 0; endif;
      case LRTY:
        port.waiting := false;
        for k: Class do port.lcrd_repeat[k] := true; endfor;
      case HEADER:
        if old.waiting then
          -- ignored until LRTY
        elsif m.bad then
          assert old.answers < QUEUE "answer queue overflow";
          port.answer[old.answers].bad := true;
          port.answers := old.answers + 1;
          port.waiting := true;
        else
          d := seq_distance(m.seq, old.expected_seq);
          assert old.answers < QUEUE "answer queue overflow";
          if d = 0 then
            assert m.number = old.delivered "header delivered out of order or twice";
            assert old.held[m.class] < limit(m.class) "header arrived without a free buffer";
            port.held[m.class] := old.held[m.class] + 1;
            port.delivered := old.delivered + 1;
            port.expected_seq := (old.expected_seq + 1) % SEQS;
            stalls[1] := 0;
            port.answer[old.answers].bad := false;
            port.answer[old.answers].seq := m.seq;
            port.answers := old.answers + 1;
          elsif d <= ENTRIES then
            assert m.delayed "a first sending arrived as a duplicate";
            assert m.number + d = old.delivered "replayed header differs from the first sending";
            port.answer[old.answers].bad := false;
            port.answer[old.answers].seq := m.seq;
            port.answers := old.answers + 1;
          else
            port.answer[old.answers].bad := true;
            port.answers := old.answers + 1;
            port.waiting := true;
          endif;
        endif;
      endswitch;
    endif;

    -- receive framer registers the next packet
    if port.rx_gap > 0 then port.rx_gap := port.rx_gap - 1; endif;
    if take then
      port.command_valid := true;
      port.command := inbound.slot[0];
      if inbound.slot[0].kind = HEADER then port.rx_gap := HEADER_CYCLES - 1; endif;
      remove(inbound, 0);
    endif;

    -- credit return from the engine
    if give > 0 then
      c := give - 1;
      port.held[c] := port.held[c] - 1;
      port.lcrd_owed[c] := port.lcrd_owed[c] + 1;
    endif;

    -- timers
    if timer = 1 then
      assert stalls[0] <= FAULTS "replays repeat without progress";
      stalls[0] := stalls[0] + 1;
      request_replay(port);
    elsif timer = 2 then
      faults_left := faults_left - 1;
      request_replay(port);
    endif;

    -- retry store return
    if old.replay = R_WAIT & old.return_wait > 0 then
      if contention then
        port.return_extra := old.return_extra - 1;
      else
        port.return_wait := old.return_wait - 1;
      endif;
    endif;

    -- transmit framer, one packet start a cycle, link commands first
    sent_lrty := false;
    if framer_free then
      if old.answers > 0 then
        if old.answer[0].bad then
          send_command(outbound, LBAD, 0, 0, 0);
        else
          send_command(outbound, LGOOD, old.answer[0].seq, 0, 0);
        endif;
        port.answer[0] := port.answer[1];
        undefine port.answer[QUEUE - 1];
        port.answers := port.answers - 1;
      elsif old.lcrd_owed[0] > 0 | old.lcrd_repeat[0] then
        if old.lcrd_owed[0] > 0 then
          port.lcrd_sent[0] := (old.lcrd_sent[0] + 1) % 4;
          port.lcrd_owed[0] := port.lcrd_owed[0] - 1;
        else
          port.lcrd_repeat[0] := false;
        endif;
        send_command(outbound, LCRD, 0, 0, port.lcrd_sent[0]);
      elsif old.lcrd_owed[1] > 0 | old.lcrd_repeat[1] then
        if old.lcrd_owed[1] > 0 then
          port.lcrd_sent[1] := (old.lcrd_sent[1] + 1) % 4;
          port.lcrd_owed[1] := port.lcrd_owed[1] - 1;
        else
          port.lcrd_repeat[1] := false;
        endif;
        send_command(outbound, LCRD, 0, 1, port.lcrd_sent[1]);
      elsif old.replay = R_LRTY then
        send_command(outbound, LRTY, 0, 0, 0);
        sent_lrty := true;
      elsif old.replay = R_WAIT & old.return_wait = 0 then
        -- the returned entry is sent as a delayed header
        port.out_seq := old.return_seq;
        port.out_number := old.return_number;
        port.out_delayed := true;
        port.busy := HEADER_CYCLES - 1;
        port.replay := R_ISSUE;
        port.replay_seq := (old.return_seq + 1) % SEQS;
        undefine port.return_seq;
        undefine port.return_number;
        undefine port.return_wait;
        undefine port.return_extra;
      elsif offer & old.replay = R_IDLE & old.unacked < ENTRIES &
            old.credits[class_of(old.sent)] > 0 then
        -- a new header takes a credit and an entry with its first word
        e := old.next_seq % ENTRIES;
        c := class_of(old.sent);
        assert !old.entry[e].valid "retry entry written while still owned";
        port.entry[e].valid := true;
        port.entry[e].number := old.sent;
        port.entry[e].words := 1;
        port.writing := e;
        port.busy := HEADER_CYCLES - 1;
        port.out_seq := old.next_seq;
        port.out_number := old.sent;
        port.out_delayed := false;
        port.next_seq := (old.next_seq + 1) % SEQS;
        port.sent := old.sent + 1;
        port.unacked := port.unacked + 1;
        port.credits[c] := port.credits[c] - 1;
      endif;
    endif;

    -- replay sequencing
    if sent_lrty then
      port.replay := R_ISSUE;
      port.replay_seq := old.ack_seq;
    elsif old.replay = R_ISSUE then
      -- skip entries freed since the replay started
      if seq_distance(old.replay_seq, old.ack_seq) >= 1 &
         seq_distance(old.replay_seq, old.ack_seq) <= ENTRIES then
        port.replay_seq := old.ack_seq;
      endif;
      if port.replay_seq = old.next_seq then
        if port.replay_again then
          port.replay := R_LRTY;
          port.replay_again := false;
        else
          port.replay := R_IDLE;
        endif;
        undefine port.replay_seq;
      else
        e := port.replay_seq % ENTRIES;
        assert old.entry[e].valid & old.entry[e].words = HEADER_CYCLES
               "replay read of an entry not completely written";
        port.replay := R_WAIT;
        port.return_seq := port.replay_seq;
        port.return_number := old.entry[e].number;
        port.return_wait := LATENCY;
        port.return_extra := EXTRA;
        undefine port.replay_seq;
      endif;
    endif;

    assert port.credits[0] <= CREDITS_0 & port.credits[1] <= CREDITS_1
           "credit count above the receiver's buffers";
  end;
endruleset;

-- the link partner
rule "partner sends a new header"
  partner.sent < HEADERS_IN & !partner.lrty_pending & partner.replay_left = 0 &
  partner.unacked < ENTRIES & partner.credits[class_of(partner.sent)] > 0 &
  inbound.fill < CAPACITY
==>
var c: Class;
begin
  c := class_of(partner.sent);
  send_header(inbound, partner.next_seq, partner.sent, false);
  partner.next_seq := (partner.next_seq + 1) % SEQS;
  partner.sent := partner.sent + 1;
  partner.unacked := partner.unacked + 1;
  partner.credits[c] := partner.credits[c] - 1;
end;

rule "partner sends LRTY"
  partner.lrty_pending & inbound.fill < CAPACITY
==>
begin
  send_command(inbound, LRTY, 0, 0, 0);
  partner.lrty_pending := false;
end;

rule "partner replays one header"
  !partner.lrty_pending & partner.replay_left > 0 & inbound.fill < CAPACITY
==>
var seq: Seq;
begin
  seq := (partner.next_seq + SEQS - partner.replay_left) % SEQS;
  send_header(inbound, seq, partner.sent - partner.replay_left, true);
  partner.replay_left := partner.replay_left - 1;
end;

rule "partner timeout"
  partner_quiet() & partner_wants_replay()
==>
begin
  assert stalls[1] <= FAULTS "partner replays repeat without progress";
  stalls[1] := stalls[1] + 1;
  partner_start_replay();
end;

ruleset c: Class do
  rule "partner frees a receive buffer"
    partner.held[c] > 0 & inbound.fill < CAPACITY
  ==>
  begin
    partner.held[c] := partner.held[c] - 1;
    partner.lcrd_sent[c] := (partner.lcrd_sent[c] + 1) % 4;
    send_command(inbound, LCRD, 0, c, partner.lcrd_sent[c]);
  end;
endruleset;

rule "partner receives"
  outbound.fill > 0
==>
var m: Message;
    d: Seq;
    gain: Index;
begin
  m := outbound.slot[0];
  switch m.kind
  case HEADER:
    if partner.waiting then
      remove(outbound, 0);
    elsif m.bad then
      if inbound.fill < CAPACITY then
        remove(outbound, 0);
        send_command(inbound, LBAD, 0, 0, 0);
        partner.waiting := true;
      endif;
    elsif inbound.fill < CAPACITY then
      remove(outbound, 0);
      d := seq_distance(m.seq, partner.expected_seq);
      if d = 0 then
        assert m.number = partner.delivered "header delivered out of order or twice";
        assert partner.held[m.class] < limit(m.class) "header arrived without a free buffer";
        partner.held[m.class] := partner.held[m.class] + 1;
        partner.delivered := partner.delivered + 1;
        partner.expected_seq := (partner.expected_seq + 1) % SEQS;
        stalls[0] := 0;
        send_command(inbound, LGOOD, m.seq, 0, 0);
      elsif d <= ENTRIES then
        assert m.delayed "a first sending arrived as a duplicate";
        assert m.number + d = partner.delivered "replayed header differs from the first sending";
        send_command(inbound, LGOOD, m.seq, 0, 0);
      else
        send_command(inbound, LBAD, 0, 0, 0);
        partner.waiting := true;
      endif;
    endif;

  case LRTY:
    if inbound.fill + 2 <= CAPACITY then
      remove(outbound, 0);
      partner.waiting := false;
      for c: Class do
        send_command(inbound, LCRD, 0, c, partner.lcrd_sent[c]);
      endfor;
    endif;

  case LGOOD:
    remove(outbound, 0);
    if partner.unacked > 0 & m.seq = partner.ack_seq then
      assert partner.sent - partner.unacked < port.delivered
             "partner freed an entry before its header was delivered";
      partner.ack_seq := (partner.ack_seq + 1) % SEQS;
      partner.unacked := partner.unacked - 1;
      if partner.replay_left > partner.unacked then
        partner.replay_left := partner.unacked;
      endif;
      stalls[1] := 0;
    else
      d := seq_distance(m.seq, partner.ack_seq);
      assert (d >= 1 & d <= ENTRIES) | (d > 0 & SEQS - d < partner.unacked)
             "LGOOD for a header that the partner never sent";
    endif;

  case LBAD:
    remove(outbound, 0);
    partner_start_replay();

  case LCRD:
    remove(outbound, 0);
    gain := (m.index + 4 - partner.lcrd_seen[m.class]) % 4;
    assert partner.credits[m.class] + gain <= limit(m.class)
           "partner's credit count above the port's buffers";
    partner.credits[m.class] := partner.credits[m.class] + gain;
    partner.lcrd_seen[m.class] := m.index;
    if gain > 0 then stalls[1] := 0; endif;
  endswitch;
end;

-- faults on the wire
ruleset p: Slot; way: boolean do
  rule "lose a packet"
    faults_left > 0 & (way -> p < outbound.fill) & (!way -> p < inbound.fill)
  ==>
  begin
    if way then remove(outbound, p); else remove(inbound, p); endif;
    faults_left := faults_left - 1;
  end;

  rule "corrupt a header"
    faults_left > 0 &
    (way -> (p < outbound.fill & outbound.slot[p].kind = HEADER & !outbound.slot[p].bad)) &
    (!way -> (p < inbound.fill & inbound.slot[p].kind = HEADER & !inbound.slot[p].bad))
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := HEADER;
    m.bad := true;
    if way then outbound.slot[p] := m; else inbound.slot[p] := m; endif;
    faults_left := faults_left - 1;
  end;
endruleset;

rule "all headers delivered"
  port.sent = HEADERS_OUT & port.unacked = 0 & partner.delivered = HEADERS_OUT &
  partner.sent = HEADERS_IN & partner.unacked = 0 & port.delivered = HEADERS_IN &
  port_quiet() & partner_quiet() & !port.command_valid &
  port.credits[0] = CREDITS_0 & port.credits[1] = CREDITS_1 &
  partner.credits[0] = CREDITS_0 & partner.credits[1] = CREDITS_1
==>
begin
end;

invariant "unacknowledged headers fit the retry entries"
  port.unacked = seq_distance(port.ack_seq, port.next_seq) &
  partner.unacked = seq_distance(partner.ack_seq, partner.next_seq) &
  partner.replay_left <= partner.unacked;

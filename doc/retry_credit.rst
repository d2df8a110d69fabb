Retry and credit tracker
========================

The tracker (``link_tracker``) makes the header packets of one port
reliable. It numbers every header it sends, keeps it in one of the port's
four retry entries at the top until the partner acknowledges it with
``LGOOD``, and resends the unacknowledged headers after ``LBAD`` or a
timeout. It also counts the partner's receive credits in two classes and
advertises the port's own receive buffers with ``LCRD``. Payload is not
retried by the link: a replayed data packet header carries no payload, and
the protocol layer above the fabric repeats the transfer.

The formats of the link commands and of the link control word are in
`Link protocol as implemented`, section "Link command". This page gives the
rules. They were checked in two models (see `What the models checked`_).
The tracker's first RTL was written alongside the models and then brought in
line with these rules. You can build the tracker from this page and the
partition ports in `Interface`.

Counters
--------

All counters are on the gated core clock and take their reset value while
the port is in link reset.

.. list-table::
   :header-rows: 1

   * - counter
     - width
     - reset
     - meaning
   * - ``next_seq``
     - 3
     - 0
     - sequence number of the next new header
   * - ``ack_seq``
     - 3
     - 0
     - oldest unacknowledged sequence number
   * - ``unacked``
     - 3
     - 0
     - headers sent and not acknowledged, 0 to 4; always
       ``next_seq - ack_seq`` modulo 8
   * - ``credits[0]``, ``credits[1]``
     - 4, 2
     - 0
     - the partner's free buffers of class 0 (0 to 14) and class 1 (0 to 2)
   * - ``lcrd_seen[c]``
     - 2
     - 3
     - index of the last ``LCRD`` of class *c* received
   * - ``repeat_due``
     - 3
     - 0
     - class 0 repeats that the partner still owes for the port's ``LRTY``,
       0 to 7
   * - ``repeat_age``
     - 13
     - 0
     - active core cycles since the port's last ``LRTY`` was sent, counted
       while ``repeat_due`` > 0 (see `Timers`_)
   * - ``expected_seq``
     - 3
     - 0
     - sequence number of the next header to accept
   * - ``waiting``
     - 1
     - 0
     - ``LBAD`` sent; received headers are ignored until ``LRTY``
   * - ``lcrd_sent[c]``
     - 2
     - 3
     - index of the last ``LCRD`` of class *c* sent
   * - ``lcrd_owed[c]``
     - 4, 2
     - 0
     - buffers of class *c* freed by the engine and not yet advertised
   * - ``lcrd_repeat[c]``
     - 1
     - 0
     - the current index of class *c* must be sent again
   * - answer queue
     - 4 x 4
     - empty
     - ``LGOOD`` (with its sequence number) and ``LBAD`` in the order of
       the received headers, never written when full

Retry entry *e* holds the header whose sequence number is *e* modulo 4.
An entry is owned from the cycle its header takes a sequence number until
the cycle its ``LGOOD`` is accepted. The tracker needs no valid bit per
entry, because the owned entries are exactly ``ack_seq`` to
``next_seq - 1``.

The class of a header is 1 for a data packet header (type 5'b01000) with a
non-zero length, and 0 for every other header, on both sides of the link
and whether the header is delayed or not.

Sending a new header
--------------------

``tx_word_ready`` is high for the first word of a header only when all of
these hold in the registered state of the cycle:

- ``link_active`` is high,
- no replay is running and no ``LRTY`` is pending,
- ``unacked`` is below 4,
- ``credits`` of the header's class is above zero.

In the cycle the first word is taken, the header gets ``next_seq``, one
credit of its class is taken, its entry becomes owned, and ``next_seq`` and
``unacked`` count up. Each header word is written to the entry
(``retry_write_*``) in the cycle it is sent, and the fourth word (CRC-16 and
LCW) in the cycle it leaves the framer, so the entry is complete when the
last word of the header is on the link. An ``LGOOD`` or ``LCRD`` received
in a cycle changes the decision from the next cycle on; there is no bypass
from a received command to ``tx_word_ready``.

Received link commands
----------------------

.. list-table::
   :header-rows: 1

   * - command
     - condition
     - action
   * - ``LGOOD`` *n*
     - ``unacked`` > 0 and *n* = ``ack_seq``
     - free the entry, ``ack_seq`` + 1, ``unacked`` - 1, restart the
       pending timer
   * - ``LGOOD`` *n*
     - any other *n*
     - ignore. It repeats an acknowledgement for a freed entry, or it follows
       a lost ``LGOOD``; the pending timer recovers the second case
   * - ``LBAD``
     - no replay running
     - start a replay
   * - ``LBAD``
     - replay running
     - set ``replay_again``; the running replay completes first
   * - ``LCRD`` class *c*, index *i*
     - always
     - ``credits[c]`` += (*i* - ``lcrd_seen[c]``) modulo 4, then
       ``lcrd_seen[c]`` = *i*. A gain of 2 or 3 makes up for lost ``LCRD``.
       In class 0 an index equal to ``lcrd_seen[0]`` is the partner's
       repeat while ``repeat_due`` > 0. It gives 0 and ``repeat_due`` - 1.
       With ``repeat_due`` = 0 it gives 4, for three lost ``LCRD`` and this
       one. A new index leaves ``repeat_due`` unchanged
   * - ``LRTY``
     - always
     - ``waiting`` = 0, ``lcrd_repeat[0]`` = ``lcrd_repeat[1]`` = 1

A command received during link reset is dropped. ``LGO_U``, ``LAU``,
``LXU`` and ``LUP`` go to ``link_power`` and do not change the tracker.

Received headers
----------------

The receive framer reports each header with its CRC-16 and CRC-5 result
and its sequence number *s*. The tracker decides in this order:

.. list-table::
   :header-rows: 1

   * - case
     - header
     - answer
   * - ``waiting`` is 1, or four answers are queued
     - dropped
     - none
   * - CRC-16 or CRC-5 failed
     - dropped
     - ``LBAD``, then ``waiting`` = 1
   * - a data packet header, not delayed, with a length over 1,024
     - dropped with its payload
     - ``LBAD``, then ``waiting`` = 1
   * - *s* = ``expected_seq``
     - passed to the top
     - ``LGOOD`` *s*, ``expected_seq`` + 1
   * - ``expected_seq`` - *s* modulo 8 is 1 to 4 (a duplicate from a
       replay)
     - dropped
     - ``LGOOD`` *s*
   * - *s* is 1 to 3 ahead of ``expected_seq`` (a header was lost)
     - dropped
     - ``LBAD``, then ``waiting`` = 1

The payload that follows a dropped data packet header is dropped as well.
A header dropped without an answer is treated exactly as a header lost on
the wire: it is not passed to the top, ``expected_seq`` does not move and no
``LBAD`` is sent. The partner's pending timer, or the ``LBAD`` that answers
its next header, makes it send the header again. The receive framer takes
``header_accept``, which is low in the table's first case, with the last
word of the header, before any word of it is passed on. Both conditions
are registers, and header verdicts come at least five cycles apart, so each
verdict sees the answer of the header before it.
A header is passed on only if the engine has a free buffer of its class,
which the credits guarantee; the models check that this always holds.

Sending link commands
---------------------

Link commands are never sent inside a packet, so they wait for the end of
a payload. When the framer can start a packet it takes the first of:

#. the head of the answer queue (``LGOOD`` or ``LBAD``),
#. ``LCRD`` of class 0, then of class 1,
#. ``LRTY`` of a replay,
#. the replayed header in the return register,
#. a new header,
#. ``LUP``, when the alive timer has expired.

Each ``credit_return_valid`` pulse adds one to ``lcrd_owed`` of its class.
An ``LCRD`` of class *c* is sent while ``lcrd_owed[c]`` > 0 or
``lcrd_repeat[c]`` is 1. With one owed, ``lcrd_sent[c]`` counts up and the
``LCRD`` carries the new value, which also serves as the repeat. With none
owed, the ``LCRD`` carries ``lcrd_sent[c]`` unchanged. Both clear
``lcrd_repeat[c]``. The index is therefore the number of buffers of the
class freed since link reset, modulo 4.

The answer queue holds four entries. In U0 that is enough, because the
partner keeps at most four headers unacknowledged, the answers wait at most
for one packet in progress, and after ``LBAD`` the tracker answers nothing
until ``LRTY``. It is not enough while the port's own ``LGO_U`` waits for
its answer, for up to 4,096 core cycles, since the port then sends no
answer and the partner's 3 us pending timer can replay its headers, whose
duplicates need answers of their own. A header that arrives with four
answers queued is therefore dropped unanswered (see `Received headers`_),
so no answer is ever overwritten and the answers go out once each, in the
order of the headers.

Replay
------

A replay starts on ``LBAD``, on the pending timer or on the credit timer.
It runs these steps:

#. ``LRTY`` is sent at the next packet start, after the packet in progress
   and its payload.
#. The replay pointer is set to ``ack_seq``.
#. If the pointer is behind ``ack_seq`` (entries freed by ``LGOOD`` in the
   meantime), it moves to ``ack_seq``. If it equals ``next_seq``, the
   replay ends; with ``replay_again`` set, it clears it and starts again at
   step 1.
#. The tracker requests entry pointer modulo 4 on ``retry_read_*``. One
   read is outstanding at a time. The return, 7 core cycles later without
   contention (`Retry latency`_), is held in the return register.
#. The framer sends the returned entry as a header with LCW bit 3
   (delayed) set and the CRC-5 of the LCW recomputed, and no payload. The
   pointer counts up and the replay goes on at step 3.

An ``LBAD`` during a replay does not cut it short. If the next ``LRTY``
went out while a read was still outstanding, the returned header would
follow that ``LRTY``, the partner could take it as ahead of its expected
sequence number and answer ``LBAD`` again, and with a fixed round trip this
can repeat for ever. No header of a running replay is therefore sent after
the ``LRTY`` of the next one.

A returned entry whose ``LGOOD`` came in while its read was outstanding is
still sent; the partner answers the duplicate with ``LGOOD`` and the
tracker ignores it. New headers wait until the replay ends, so no entry is
written while a replay can read it. The replay reads an entry only after
``LRTY``, which follows the last word of the packet in progress, so every
entry it reads is complete.

Retry latency
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - ``retry_read_valid`` in the tracker's output register at the
       partition's north pins
   * - 1
     - request register at the header store
   * - 1 to 2
     - the arbiter of the retry pair's read port grants and drives the
       address; the regfile clocks at edge 2
   * - 3
     - return register at the store, on the bus shared by the ports
   * - 4
     - input register in the partition; the entry can be used
   * - 7
     - latest return without contention; edges 5 to 7 are left for
       pipeline stages that wire length may need

Timers
------

The timers count core cycles while ``link_active`` is high and hold their
value otherwise.

.. list-table::
   :header-rows: 1

   * - timer
     - counts while
     - restarted by
     - limit
     - on expiry
   * - pending
     - ``unacked`` > 0 and no replay running
     - each accepted ``LGOOD``, and the end of a replay
     - 3,000 (3 us)
     - start a replay
   * - credit
     - a new header waits at ``tx_word`` for a credit of its class, and no
       replay is running
     - a credit gain of the class, or the header being taken
     - 5,000 (5 us)
     - start a replay; its ``LRTY`` makes the partner repeat both classes'
       indices
   * - alive
     - nothing is sent
     - any packet sent
     - 10,000 (10 us)
     - send ``LUP``
   * - repeat age (``repeat_age``)
     - ``repeat_due`` > 0
     - each ``LRTY`` that the framer takes from the tracker, which also
       adds one to ``repeat_due`` up to 7
     - 8,191
     - ``repeat_due`` = 0

An answer from the partner is late by at most one maximum packet (a
1,024-byte payload takes about 430 ns at the line rate) plus both
partitions' pipelines and the PHYs, well under 1 us, so the port's pending
timer does not expire in normal operation. The partner's timer can, because
the port sends no ``LGOOD`` while it waits up to 4,096 core cycles for the
answer to its own ``LGO_U``, and the partner then replays its headers. An
early expiry is still safe: it only causes duplicates, which are
acknowledged and dropped. The credit
timer also expires while the partner's top legitimately holds every
buffer; the replay then repeats every 5 us and costs a few link commands.

The partner answers every ``LRTY`` with an ``LCRD`` of each class. It
repeats its last index unless a buffer was freed in the meantime, and two
``LRTY`` that arrive before that ``LCRD`` goes out get one. The tracker
therefore counts the repeats due in ``repeat_due``: each ``LRTY`` sent
adds one, and each class 0 ``LCRD`` with the index last seen takes one off
without a gain. An ``LCRD`` that the partner sent before it saw the
``LRTY`` can arrive after the port sent it. Its index is new, so it leaves
the count alone, and the repeat that follows carries the same index.

Normally at most two ``LRTY`` are in flight, since the port sends the next
one only after the partner's ``LBAD`` or a timer of at least 3,000 cycles.
More can be in flight when the partner's ``LBAD`` for a damaged replayed
header overtakes its ``LCRD`` answer, because answers are sent ahead of
``LCRD``. The count stops at 7 rather than wrap, because a count below
the repeats still to come gives a false gain of four credits, which can
overflow the partner's buffers.

A repeat that never comes, because the partner merged two answers or its
answer carried a new index, leaves the count too high. The count is
therefore dropped once the latest repeat can have arrived, timed from the
last ``LRTY``, whose repeat is the latest due. That latest arrival, in
active core cycles after the ``LRTY`` leaves the tracker, is the sum of:

- both partitions' pipelines and the PHYs, both ways, with one packet in
  progress at the partner (a 1,024-byte payload and its header, about
  450 ns) and its queued answers ahead of the ``LCRD``, under 1,000 cycles
  as for the pending timer,
- the partner's wait for the answer to its own ``LGO_U``, up to 4,096 of
  its core cycles, in which it sends no ``LCRD``.

That is at most about 5,100 cycles. The repeat age holds outside U0 and
during the port's own ``LGO_U`` wait, as the timers do. Its limit of 8,191
leaves about 3 us for the case in which the partner's ``LGO_U`` was lost.
The partner then starts an exit at the end of its wait, and the port counts
on until it sees the LFPS and leaves U0. After the exit the age counts
again from the port's return to U0 until the partner, back in U0 as well,
has sent the repeat.

Link reset
----------

In link reset the tracker returns every counter to its reset value. The
headers in the retry entries are dropped without replay, a retry read
outstanding at the reset has its return dropped, and the answer queue, the
owed ``LCRD`` and the return register are cleared. After link reset the
engine returns all its buffers (14 pulses of class 0 and 2 of class 1), and
the tracker advertises them as ``LCRD`` with indices 0, 1, 2, 3, 0 and so
on. The partner must be reset at the same time, which link training
ensures; a tracker that leaves link reset alone would see its sequence
numbers answered with ``LBAD``.

What the models checked
-----------------------

The message model (``model/link_messages.m``) has the two partners as
separate transmitters and receivers, exchanging headers, ``LGOOD``,
``LBAD``, ``LRTY`` and ``LCRD`` over two in-order channels. A fault loses
any packet in a channel, corrupts a header, or makes a timer expire early.
Timers otherwise expire only once their direction of the link is quiet,
which stands for a limit longer than the round trip.

The pipeline model (``model/tracker_pipeline.m``) has one port's tracker
cycle by cycle: the framer slot with four-cycle headers, the retry entry
writes word by word, the registered received command, the answer queue,
the owed ``LCRD`` counters, the replay with one outstanding read and a
return after 7 cycles, one more under contention, and the priority order
above. Its partner follows the message model's rules.

Both models check in every state:

- ownership: an entry is written only when free and freed only by the
  ``LGOOD`` of its own header after the receiver passed that header on; a
  replay reads only complete entries; a header is accepted only with a
  free buffer of its class (no credit used twice); credit counts never
  exceed the partner's buffers,
- data and order: every header reaches the receiver's top exactly once, in
  sequence order, and a duplicate equals the first sending,
- unexpected messages: an ``LGOOD`` for a header never sent, and a first
  sending arriving as a duplicate, are errors,
- deadlock: the only state without a move is the end state, in which every
  header is delivered, every entry free and every credit back, and no run
  of timer expiries without progress is longer than the number of faults
  allows.

``make model`` runs them (see `make model`_). The figures are from the
runs that you get with it.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - time
     - result
   * - ``messages_one_way``
     - 10 headers (sequence numbers wrap), 3 faults
     - 3,254,590
     - 8 s
     - no error
   * - ``messages_both_ways``
     - 4 headers each way, 1 fault
     - 18,321,591
     - 49 s
     - no error
   * - ``tracker_transmit``
     - 9 headers out, 1 fault
     - 14,154,538
     - 45 s
     - no error
   * - ``tracker_receive``
     - 9 headers in, 1 fault
     - 1,941,710
     - 9 s
     - no error
   * - ``tracker_both_ways``
     - 9 out, 3 in, no fault
     - 2,339,522
     - 8 s
     - no error
   * - ``tracker_faults_both_ways``
     - 2 out, 2 in, 1 fault
     - 13,938,631
     - 66 s
     - no error

All runs use 4 retry entries, 3-bit sequence numbers, 2 class 0 and 1
class 1 credits, and channels of 4 packets.

What had to be decided
~~~~~~~~~~~~~~~~~~~~~~

Earlier versions of the rules failed in the models. Each failure decided a
rule above:

- A receiver that drops a duplicate without answering leaves the entry of
  a header whose ``LGOOD`` was lost owned for ever; the replays repeat
  without progress. Duplicates are therefore answered with ``LGOOD``.
- When the first two class 0 ``LCRD`` after link reset are lost, the
  transmitter has no class 0 credit and nothing else will come. The credit
  timer and the repeat of both indices after ``LRTY`` recover it, and the
  cumulative index recovers up to three lost ``LCRD`` of a class as soon
  as the next one arrives.
- A replay read issued at the ``LBAD`` itself, while a new header was still
  being written, returned an incomplete entry. The replay now reads only
  after its ``LRTY``, which waits for the end of the packet in progress.
- A header must not be acknowledged before its last word is written. The
  model first put the whole header on the link with its first word and got
  an ``LGOOD`` for an incomplete entry; on the real link the last word
  leaves the framer in the cycle it is written.
- An ``LGOOD`` that is not for the oldest entry (its predecessor was lost)
  is ignored rather than taken as cumulative, so an entry is freed only by
  its own ``LGOOD``; the pending timer recovers.

Two variants passed and were not adopted, because the receiver's sequence
check alone keeps the data correct: sending new headers during a replay,
and accepting headers after ``LBAD`` without waiting for ``LRTY``. Both
cause extra ``LBAD`` and replays, so the rules forbid them.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Full sizes: 14 and 2 credits, and the answer queue of four, are modelled
  as 2 and 1 credits and a queue of two (the modelled headers are four
  cycles long and carry no payload).
- Four or more ``LCRD`` of one class lost in a row, which makes the
  cumulative index wrap; the credits of that class then stay four short
  until link reset. This needs both copies of four commands corrupted and
  can occur only in class 0, since class 1 has two buffers.
- A repeat counted as due that never comes. The partner answers two
  ``LRTY`` with one ``LCRD`` when both arrive before it sends, and an
  answer sent after a buffer was freed carries a new index. ``repeat_due``
  then stays above 0 until 8,191 cycles after the last ``LRTY``, so it stays
  up for as long as the port sends each ``LRTY`` within 8,191 cycles of the
  one before, for example while the credit timer replays every 5 us. Three
  class 0 ``LCRD`` lost in a row with the fourth arriving in that time are
  taken as a repeat, and class 0 then stays four credits short until link
  reset, as above. With a partner of four class 0 buffers, class 0 headers
  then stop until link reset.
- More than seven ``LRTY`` in flight, each answered on its own. The count
  stops at 7, so the eighth repeat gives a false gain of four credits.
- The repeat count, because with two class 0 credits an equal index is
  always a repeat, and the drop of a header with no room for its answer,
  because the queue fills only while the port's own ``LGO_U`` waits. The
  count rests on the bound derived in `Timers`_ and not on a model.
- Faults: at most 3 in one direction and 1 when both directions carry
  headers; the pipeline model with headers both ways and a fault runs only
  2 headers each way.
- Link reset, U1 to U3, ``LUP``, payload and its CRC-32, the framer's byte
  alignment, contention of more than one cycle per read, and writes held
  up at the header store.

Directed tests
--------------

Each case that a model found, and each recovery rule, is a test case for
the partition and top testbenches.

.. list-table::
   :header-rows: 1

   * - name
     - stimulus
     - expected outcome
   * - ``lost_lgood``
     - corrupt both copies of one ``LGOOD`` in a stream of headers
     - later ``LGOOD`` ignored; replay after 3,000 cycles with bit 3 set;
       the partner answers the duplicates; every header delivered once
   * - ``lost_last_lgood``
     - corrupt the ``LGOOD`` of the last header before the link goes idle
     - replay after 3,000 cycles; the entry is freed and ``link_idle``
       rises
   * - ``lost_advertisement``
     - after link reset, corrupt the first two class 0 ``LCRD``
     - the credit timer expires after 5,000 cycles; ``LRTY``; the partner
       repeats its indices; credits restored, no overflow
   * - ``lost_lcrd_gap``
     - corrupt one, then two ``LCRD`` of a class followed by another
     - gains of 2 and 3; no timer expires
   * - ``bad_header``
     - CRC-16 error on one header of a stream
     - ``LBAD``; headers ignored until ``LRTY``; replay from the oldest
       unacknowledged; nothing delivered twice
   * - ``lost_header``
     - remove one header packet
     - the next header is ahead of ``expected_seq``; ``LBAD`` and replay
   * - ``lost_lbad``
     - corrupt the ``LBAD`` answering a bad header
     - replay on the pending timer
   * - ``lost_lrty``
     - corrupt the ``LRTY`` of a replay
     - the partner keeps ignoring headers; replay on the pending timer
   * - ``early_replay``
     - force a replay of headers that were all delivered
     - each duplicate answered with ``LGOOD`` and not delivered again
   * - ``lbad_during_replay``
     - ``LBAD`` while a replay read is outstanding, at several delays of
       the partner's answer
     - the replay completes, then one more ``LRTY`` and a replay from the
       oldest unacknowledged header; no header of the first replay follows
       the second ``LRTY``
   * - ``lgood_during_replay``
     - ``LGOOD`` for the entry whose read is outstanding
     - the returned header is still sent; the next read skips freed
       entries
   * - ``lbad_during_header``
     - ``LBAD`` while a new header's words are being written
     - ``LRTY`` after the header's last word; the first replay read
       follows the write of its fourth word and returns the complete entry
   * - ``replay_contention``
     - a replay while other ports read the retry pair
     - returns later than 7 cycles and in request order; replay correct
   * - ``sequence_wrap``
     - more than eight headers with a replay across the wrap from 7 to 0
     - entries and sequence numbers wrap; no header lost or repeated
   * - ``class1_stall``
     - the SoC holds ``fab_rx_ready`` low while the partner sends data
       packets
     - the partner stops after two class 1 headers; no payload overflow;
       credit timer replays every 5 us; traffic resumes after the stall

make model
----------

``make model`` generates each run's verifier with rumur, compiles it with
``-O2 -mcx16``, runs it and stops at the first error with the trace's
first lines; the full trace is in ``build/model/RUN.log``. A run stopped
after 300 s fails. It runs outside CI and needs the Debian package
``rumur``.

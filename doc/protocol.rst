Link protocol as implemented
============================

This page fixes the bit-level formats that the port partition sends and
receives. The RTL, the reference model and the testbench all follow it, so a
change here is a change to all three.

Byte and bit order
------------------

The PIPE interface carries 32 bits per lane per clock. Within a 32-bit word,
byte 0 (bits 7:0) is the first on the wire and byte 3 (bits 31:24) the last.
Within a byte, bit 0 is the first. The bonded link stream is a byte stream:
link word *i* travels on lane *i* mod 2, so lane 0 carries the even words and
lane 1 the odd words.

Blocks
------

Each lane sends 128b/132b blocks. A block is a 4-bit block header and four
32-bit words. The PHY presents the block header on ``pipe_rxL_header`` with the
first word of the block, and 4'b0000 with the other three words. The
transmitter does the same on ``pipe_txL_header``.

.. list-table::
   :header-rows: 1

   * - header
     - block kind
     - scrambled
   * - 4'b1100
     - data block
     - yes
   * - 4'b0011
     - control block
     - no

Any other value on a first word is a bad block header.

The PHY clocks are 312.5 MHz, and ``pipe_txL_valid`` is low for exactly one
cycle in 33, so 32 words (eight blocks) pass in 33 cycles. On receive, valid
may be low in any cycle. A word with valid low carries nothing and does not
count as a block word.

Block lock
~~~~~~~~~~

The receiver counts valid words modulo 4 and checks the header on the word
that it takes as a block start. Lock is gained after four consecutive good
headers (1100 or 0011) and lost after four consecutive bad ones. While not
locked, each bad header makes the receiver slip its block phase by one word.
Words are passed on only while locked. A locked receiver takes a block with a
bad header as a data block, so its descrambler stays in step, and the fourth
bad header in a row drops the lock.

Control blocks
~~~~~~~~~~~~~~

A control block whose first byte is ``SKP`` (8'hCC) is a SKP ordered set:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0 to N-2
     - 32'hCCCC_CCCC (SKP word)
   * - N-1
     - SKPEND word: byte 0 is 8'h33, bits 31:8 hold the sender's scrambler
       state, bits 30:8 being LFSR bits 22:0 and bit 31 zero

As sent, N is 4. An elastic buffer may drop or add one SKP word, so a
received SKP ordered set has 3, 4 or 5 words. The transmitter sends a SKP
ordered set on both lanes in the same block slot, after every 40 data blocks
of each lane. Other control blocks are received and discarded.

A receiver that finds no SKPEND where word N-1 of a SKP ordered set should
be closes the set on that word and takes it as a control word. A set that
lost its SKPEND on one lane only still marks the block slot of the other
lane's SKPEND. Bonded lanes take that slot as the end of the set on both
lanes and keep their alignment (see the deskew section of the units
page).

Scrambling
~~~~~~~~~~

Each lane has its own scrambler, a 23-bit Fibonacci LFSR with polynomial
X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1, seeded with 23'h1DBFBC when the
lane's link reset ends. For every data bit, the output bit is LFSR bit 22,
the data bit is XORed with it, and the LFSR then shifts left by one with the
new bit 0 equal to the XOR of bits 22, 20, 15, 7, 4 and 1. The 32 bits of a
word are taken bit 0 first. Only the words of data blocks are scrambled and
advance the LFSR. The descrambler loads its LFSR from each SKPEND word, so a
receiver that missed the seed recovers at the next SKP ordered set.

The LFSR state in a SKPEND word is the state that will scramble the first bit
of the next data block.

Framing tokens
--------------

Above the blocks, the bonded stream is a sequence of packets and idle bytes
(8'h00). A packet may start at any byte offset within a word. Each packet
starts with a 4-byte framing token:

.. list-table::
   :header-rows: 1

   * - token
     - bytes, first to last
     - 32-bit word when aligned
   * - ``HPSTART`` (header packet)
     - 5C 5C 5C F7
     - 32'hF75C_5C5C
   * - ``DPPSTART`` (data payload)
     - 3C 3C 3C F7
     - 32'hF73C_3C3C
   * - ``DPPEND`` (end of payload)
     - FE FE FE F7
     - 32'hF7FE_FEFE
   * - ``LCSTART`` (link command)
     - 7C 7C 7C F7
     - 32'hF77C_7C7C

A token is recognized only when all four bytes match. Idle is always sent in
whole 4-byte groups, so the byte offset of the next packet (the rotation)
changes only at the end of a data payload packet whose length is not a
multiple of four. A packet whose framing token is damaged is lost as if it
was lost on the wire, and a data payload packet without its header is
dropped. What the error counters count for such packets is free.

Header packet
~~~~~~~~~~~~~

``HPSTART`` followed by 16 bytes, which form the 128-bit header entry that the
top stores (byte 0 in bits 7:0 of the entry):

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 11
     - header DW0, DW1, DW2 (DW0 bits 4:0 are the packet type)
   * - 12 to 13
     - CRC-16 over bytes 0 to 11
   * - 14 to 15
     - link control word (LCW)

Packet type 5'b01000 is a data packet header (DPH). Its DW0 bits 31:16 give
the payload length in bytes, 0 to 1024. A DPH with a non-zero length that is
not delayed (LCW bit 3) is followed directly by its data payload packet, with
no other packet and no idle in between.

LCW bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - header sequence number
   * - 3
     - delayed: the header is a replay and carries no payload packet
   * - 10:4
     - zero
   * - 15:11
     - CRC-5 over bits 10:0

Data payload packet
~~~~~~~~~~~~~~~~~~~

``DPPSTART``, the payload bytes (the length that the DPH gave), CRC-32 over
the payload (4 bytes, least significant byte first), then ``DPPEND``.

Link command
~~~~~~~~~~~~

``LCSTART`` followed by the 16-bit link command word twice (bytes 0 and 1,
then bytes 2 and 3 repeat them). The word is the 11-bit command in bits 10:0
and its CRC-5 in bits 15:11. A link command is taken when the first copy's
CRC-5 is good, else when the second copy's is good, and is dropped and counted
as an error when neither is.

.. list-table::
   :header-rows: 1

   * - bits 10:8
     - command
     - bits 2:0
   * - 3'd0
     - ``LGOOD``: header received in order and good, or a duplicate of one
       already taken
     - its sequence number
   * - 3'd1
     - ``LCRD``: receive buffers freed
     - bit 2 the credit class (0 header only, 1 data), bits 1:0 the count of
       buffers of that class freed since link reset, modulo 4
   * - 3'd2
     - ``LRTY``: a replay follows
     - zero
   * - 3'd3
     - ``LBAD``: a header failed its CRC, or came ahead of the expected
       sequence number, or a data packet header gave a length over 1,024
     - zero
   * - 3'd4
     - ``LGO_U``: request to enter U1, U2 or U3
     - 1, 2 or 3
   * - 3'd5
     - ``LAU``: entry accepted
     - zero
   * - 3'd6
     - ``LXU``: entry rejected
     - zero
   * - 3'd7
     - ``LUP``: link alive, sent after 10 us without another packet
     - zero

Bits 7:3 of the command are zero.

CRCs
----

All three CRCs are reflected: data enter bit 0 first, in wire order.

.. list-table::
   :header-rows: 1

   * - CRC
     - reflected polynomial
     - initial value
     - final XOR
     - placement
   * - CRC-5 (link control)
     - 5'h14 (X^5 + X^2 + 1)
     - 5'h1F
     - 5'h1F
     - result bit 0 in LCW bit 11
   * - CRC-16 (header)
     - 16'hA001 (X^16 + X^15 + X^2 + 1)
     - 16'hFFFF
     - 16'hFFFF
     - result bits 7:0 in byte 12
   * - CRC-32 (payload)
     - 32'hEDB8_8320 (IEEE 802.3)
     - 32'hFFFF_FFFF
     - 32'hFFFF_FFFF
     - result bits 7:0 in the first CRC byte

With a reflected polynomial P, one input bit d updates the register c as
``fb = c[0] ^ d; c = c >> 1; if (fb) c = c ^ P``. The CRC-32 of the bytes
"123456789" is 32'hCBF4_3926, and the CRC-16 of the same is 16'hB4C8.

Credits and sequence numbers
----------------------------

Headers carry 3-bit sequence numbers, counting up from 0 after link reset.
The port keeps at most four headers unacknowledged, one in each of its four
retry entries at the top (entry = sequence number modulo 4).

A port advertises two credit classes. A class 0 credit stands for one free
received-header entry. A class 1 credit stands for one free received-header
entry and 1,024 bytes of free receive payload space, so a port with 16
header entries and 2 KB of payload space advertises 14 class 0 credits and 2
class 1 credits. A DPH with a non-zero length needs a class 1 credit; every
other header needs a class 0 credit. After link reset, each side starts with
no credits for the other and advertises every free buffer with ``LCRD``.
Because an ``LCRD`` carries a count, the receiver of one adds the difference
from the last count it saw, so up to three lost ``LCRD`` of a class are made
up by the next. A port answers each ``LRTY`` that it receives with an
``LCRD`` of each class, which repeats its last count unless a buffer was
freed in the meantime. A repeat never adds credits. In class 0 an ``LCRD``
with the last index seen is taken as a repeat while one is due for an
``LRTY`` that the receiver sent, at most 8,191 core cycles in U0 after its
last ``LRTY``, and otherwise as three lost ``LCRD`` and this one, which
gives four credits. The full rules, the derivation of that bound and its
weaknesses are in Retry and credit tracker, Timers.

APB registers
-------------

The block has one APB slave on ``apb_clk``. Every register is 32 bits wide
and word aligned; ``apb_paddr[1:0]`` is ignored, and bits that a table does
not list read as 0 and ignore writes.

Two registers live in the APB domain and answer with one wait state at any
time. All others live in the core domain, next to the logic they control.
An access to them is carried across by a handshake and takes four wait
states when the core clock runs at 1 GHz. A write to one of the six port
configuration registers completes only once the partition has taken the
value (see `Configuration forwarding`_), so it can take longer.

Register map
~~~~~~~~~~~~

Port *p* (0 to 7) has its registers at 0x100 + 0x40 × *p*, so port 3's U1
inactivity limit is at 0x1C4. Any address not listed completes with
``apb_pslverr`` and reads as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - domain
   * - 0x000
     - ``ID``
     - RO
     - 0x494C_0100
     - APB
   * - 0x004
     - ``CORE_STATUS``
     - RO
     - 0x0000_0000
     - APB
   * - 0x008
     - ``IRQ_SUMMARY``
     - RO
     - 0x0000_0000
     - core
   * - port + 0x00
     - ``PORT_CONTROL``
     - RW
     - 0x0000_0000
     - core
   * - port + 0x04
     - ``U1_LIMIT``
     - RW
     - 0x0000_0300
     - core
   * - port + 0x08
     - ``U2_LIMIT``
     - RW
     - 0x0000_5DC0
     - core
   * - port + 0x0C
     - ``LFPS_RESPONSE_LIMIT``
     - RW
     - 0x0000_BB80
     - core
   * - port + 0x10
     - ``UX_EXIT_LIMIT``
     - RW
     - 0x0002_3280
     - core
   * - port + 0x14
     - ``LFPS_BURST``
     - RW
     - 0x0000_0960
     - core
   * - port + 0x18
     - ``PORT_STATUS``
     - RO
     - live
     - core
   * - port + 0x1C
     - ``HEADER_ERROR_COUNT``
     - RO, write clears
     - 0x0000_0000
     - core
   * - port + 0x20
     - ``PAYLOAD_ERROR_COUNT``
     - RO, write clears
     - 0x0000_0000
     - core
   * - port + 0x24
     - ``COMMAND_ERROR_COUNT``
     - RO, write clears
     - 0x0000_0000
     - core
   * - port + 0x28
     - ``RX_DROP_COUNT``
     - RO, write clears
     - 0x0000_0000
     - core
   * - port + 0x2C
     - ``TX_DISCARD_COUNT``
     - RO, write clears
     - 0x0000_0000
     - core
   * - port + 0x30
     - ``IRQ_STATUS``
     - W1C
     - 0x0000_0000
     - core
   * - port + 0x34
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - core
   * - port + 0x3C
     - ``RETRY_LATENCY``
     - RO, write clears
     - 0x0000_0000
     - core

A write to a read-only register is ignored and completes without an error.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``ID``
     - 31:16
     - 0x494C, the block
   * -
     - 15:8
     - major version, 1
   * -
     - 7:0
     - minor version, 0
   * - ``CORE_STATUS``
     - 0
     - the core domain is out of reset, so core-side registers can be
       accessed
   * - ``IRQ_SUMMARY``
     - 7:0
     - bit *p* is set while port *p* has an interrupt that is both pending
       and enabled

Port registers
~~~~~~~~~~~~~~

The first six port registers are the partition's configuration registers
0 to 5 (see Interface, Configuration and status), and hold the values that
the partition uses. The two commands in ``PORT_CONTROL`` read as 0.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - ``PORT_CONTROL``
     - 0
     - link reset (the port stays in link reset while this is 1)
   * -
     - 1
     - U1 enable
   * -
     - 2
     - U2 enable
   * -
     - 3
     - resume, a command (writing 1 starts an exit to U0)
   * -
     - 4
     - suspend, a command (writing 1 sends the port to U3)
   * - ``U1_LIMIT``
     - 23:0
     - reference cycles of idle link in U0 before U1 entry
   * - ``U2_LIMIT``
     - 23:0
     - reference cycles in U1, or in idle U0 with U1 disabled, before U2
       entry
   * - ``LFPS_RESPONSE_LIMIT``
     - 23:0
     - tNoLFPSResponseTimeout in reference cycles
   * - ``UX_EXIT_LIMIT``
     - 23:0
     - Ux_EXIT_TIMER in reference cycles
   * - ``LFPS_BURST``
     - 23:0
     - reference cycles of LFPS sent when waking the link or answering a wake
   * - ``PORT_STATUS``
     - 2:0
     - link state (0 link reset, 1 U0, 2 U1, 3 U2, 4 U3, 5 exit, 6 inactive)
   * -
     - 3
     - the port is in link reset
   * -
     - 4
     - the port's core clock is running
   * - counters
     - 15:0
     - events counted since the last clear; a counter stops at 0xFFFF
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - 0
     - header error (CRC-16, CRC-5, sequence or length)
   * -
     - 1
     - payload CRC-32 error
   * -
     - 2
     - link command CRC-5 error
   * -
     - 3
     - received data dropped in link reset
   * -
     - 4
     - fabric beats for the port discarded
   * -
     - 5
     - the link state changed
   * - ``RETRY_LATENCY``
     - 5:0
     - the longest retry read since the last clear, in core cycles (see
       below); it stops at 63

The counters count the same events as ``IRQ_STATUS`` bits 0 to 4, one
count per event. ``TX_DISCARD_COUNT`` counts the fabric beats for the port
that arrive while it is in link reset, and after the reset the beats of a
packet that it cut, up to the next header beat. It also counts a beat sent
while the port's ready bit was low that finds no room, with the rest of its
packet up to the next header beat. Packets that already wait in the port's
transmit queue when a link reset starts are dropped with it and are not
counted.

``RETRY_LATENCY`` gives the time that the header store takes to answer
the port's retry reads, for bring-up. For each read it counts the core
cycles from the one in which ``retry_read_valid`` is high at the partition's
pins to the one in which the matching ``retry_return_valid`` is high there,
plus one. The figure is therefore the edge at which the partition takes the
header, in the numbering of Retry and credit tracker, Retry latency. A read
that meets no other read reads 4, and the goal without contention is 7 or
less. Reads of all eight ports at once reach the shared read port together
and can take longer.

The store answers a port's reads in the order they were made, and the n-th
return is taken as the answer to the n-th read. A read queued behind an
earlier read of the same port is timed from the return of that earlier read
rather than from its own request, so the register shows the store's time
for each read and leaves out the wait behind the port's own reads. The
tracker makes one read at a time, so for its replays the two are the same.
A write of any value clears the register, and a return in the same core
cycle as the write is counted.

A write of 1 to ``PORT_CONTROL`` bit 0 completes once the port is in link
reset. The port's bit of ``fab_tx_port_ready`` falls one core cycle before
the reset begins, so no beat sent against a high bit is discarded in that
reset (see Interface, Ready bits in a port reset).

Timer limits
~~~~~~~~~~~~

The limits count cycles of the 24 MHz reference clock (41.67 ns). Their reset
values are chosen by this design from the USB 3.2 timing rules and suit a
normal link. You can write shorter values to speed up a test.

.. list-table::
   :header-rows: 1

   * - register
     - reset value
     - time
     - basis
   * - ``U1_LIMIT``
     - 768
     - 32 us
     - a U1 inactivity timeout within the 1 to 127 us that software sets
   * - ``U2_LIMIT``
     - 24,000
     - 1 ms
     - four of the 256 us steps of the U2 inactivity timeout
   * - ``LFPS_RESPONSE_LIMIT``
     - 48,000
     - 2 ms
     - tNoLFPSResponseTimeout for U1 and U2 exit
   * - ``UX_EXIT_LIMIT``
     - 144,000
     - 6 ms
     - Ux_EXIT_TIMER
   * - ``LFPS_BURST``
     - 2,400
     - 100 us
     - within the 80 us to 2 ms burst of a U2 exit, and long enough for a U3
       wake

Interrupts
~~~~~~~~~~

A port sets an ``IRQ_STATUS`` bit on each event, whatever ``IRQ_ENABLE``
holds, and the bit stays set until you write 1 to it. ``apb_irq`` is high
while any port has a bit set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. It
is made in the core domain and passes a two-flop synchronizer, so it follows
a change about two APB cycles later, and it is low during core reset. Read
``IRQ_SUMMARY`` to find the ports, then each port's ``IRQ_STATUS``.

Configuration forwarding
~~~~~~~~~~~~~~~~~~~~~~~~

Each port's six configuration registers are kept in the core domain and sent
to the partition on ``config_valid``, ``config_address`` and ``config_data``,
one at a time, lowest address first. After core reset all six are sent with
their reset values, so the partition always holds what you read here. A
write is sent as soon as the port's channel is free, and the APB write
completes when the partition acknowledges it. A partition whose core clock
is stopped restarts it to take the write, which adds its wake time to the
access.

Core reset and other concurrent requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CORE_STATUS`` tells you whether core-side registers can be reached. The
table gives the outcome where two requests meet on one register or on the
crossing.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - access to a core-side register while the core domain is in reset
     - completes with ``apb_pslverr``; a write is ignored and a read returns
       0
   * - access to a core-side register just after ``core_rst_n`` is released
     - the core side counts as in reset until ``CORE_STATUS`` bit 0 reads 1,
       at most four APB cycles after the release, so an access that
       begins before then may complete with ``apb_pslverr``
   * - core reset asserted while a core-side access waits for the core
     - completes with ``apb_pslverr`` within three APB cycles after the
       core reset asserts, however short the reset, and also when the core
       side acknowledged it just before. The core side does not take the
       access again after the reset. A write may have taken effect before
       the reset, which then clears it
   * - APB reset alone while a core-side access is under way
     - the access is abandoned; a write that the core side has begun still
       takes effect. After the APB reset, an access waits two APB cycles
       while the core's state crosses again, and the next core-side access
       waits until the old handshake has returned to idle
   * - counter event in the same core cycle as a write that clears the
       counter
     - the counter reads 1 afterwards
   * - ``IRQ_STATUS`` event in the same core cycle as a write of 1 that
       clears the bit
     - the bit stays set
   * - write to a configuration register while the port still sends an
       earlier value of it, for example just after reset
     - the earlier value completes first, then the new value is sent; the
       APB write completes when the new value is taken
   * - resume and suspend both written as 1 in one write
     - both are sent to the partition in the same configuration write; the
       partition's order decides

The payload pool is shared the same way. In each cycle a bank pair takes
one access. A transmit beat that the fabric link writes goes first, because
the fabric input register holds the only copy of the beat and loads the
next one in the following cycle. Urgent engine requests come next, in round
robin among the eight engines: every receive line write, and a transmit
line read that the engine needs within four words. A read of the fabric
link for delivery follows, and then the other engine requests in the same
round robin, which moves on only in a cycle that it grants. An engine asks
for its receive write and its transmit read side by side, and where both
address one pair, the write goes first. A receive write therefore waits at
its pair for at most seven other urgent requests and the beat writes in
between, which keeps it within the eight words that its buffers hold. A
late transmit read waits the same, or 15 urgent grants and the beat writes
when a receive write of its own engine comes to its pair while it waits.

=======================
Interface specification
=======================

beaumaris sits on a line card between the card's switch ASIC and the backplane
fabric. Frames from the host port are cut into 64-byte cells, queued and sent
over four fabric links in the slots of a 512-slot calendar. Cells received from
the links are put back in order, rebuilt into frames and returned to the host
once fabric time has passed each frame's time stamp plus its flow's release
offset. Registers, the calendar and the flow table are reached over SPI.

This document gives everything that is seen at the pins and in the registers.
Sizes that depend on the number of scheduled flow queues are written with
``N_FQ``, which is 32 in this design (64 planned, 32 to 128 allowed; the
design plan, section N_FQ sizing, gives the reason).


Ports
=====

All signal ports are single-ended CMOS at the I/O supply. Outputs use 30 mA
pads and are specified into 10 pF. Pins and pad positions are in the pad
list and bonding plan.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - function
   * - ``link0_rx_clk`` .. ``link3_rx_clk``
     - in
     - 1
     - receive clock forwarded by the fabric, 100 MHz
   * - ``link0_rx_data`` .. ``link3_rx_data``
     - in
     - 4
     - receive nibbles, sampled on the rising edge of the link's receive clock
   * - ``link0_tx_clk`` .. ``link3_tx_clk``
     - out
     - 1
     - forwarded transmit clock, ``clk_tx`` passed to the pin
   * - ``link0_tx_data`` .. ``link3_tx_data``
     - out
     - 4
     - transmit nibbles, launched on the rising edge of ``clk_tx``
   * - ``host_rx_clk``
     - in
     - 1
     - receive clock forwarded by the host, 100 MHz
   * - ``host_rx_frame``
     - in
     - 1
     - frame strobe, high for every byte of a frame
   * - ``host_rx_data``
     - in
     - 8
     - frame bytes; scan inputs 0 to 7 in test mode
   * - ``host_tx_clk``
     - out
     - 1
     - forwarded transmit clock, ``clk_tx`` passed to the pin
   * - ``host_tx_frame``
     - out
     - 1
     - frame strobe
   * - ``host_tx_data``
     - out
     - 8
     - frame bytes, 0 when idle; scan outputs 0 to 7 in test mode
   * - ``spi_sclk``
     - in
     - 1
     - SPI clock, mode 0, at most 10 MHz, running only during a frame
   * - ``spi_cs_n``
     - in
     - 1
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - SPI data in
   * - ``spi_miso``
     - out
     - 1
     - SPI data out, driven at all times (0 outside a read's data phase)
   * - ``clk_core``
     - in
     - 1
     - core clock, 115 MHz; scan clock, 25 MHz, in test mode
   * - ``clk_tx``
     - in
     - 1
     - link and host transmit clock, 100 MHz, from the same source as
       ``cycle_start``
   * - ``rst_n``
     - in
     - 1
     - chip reset, active low, asynchronous assertion
   * - ``cycle_start``
     - in
     - 1
     - fabric cycle start, synchronous to ``clk_tx``; the rising edge counts
   * - ``test_mode``
     - in
     - 1
     - 0 in operation; 1 selects scan clocking and bypasses the reset
       synchronisers
   * - ``scan_en``
     - in
     - 1
     - 0 in operation; 1 shifts the scan chains (with ``test_mode`` = 1)

Every clock is asynchronous to every other. The forwarded clocks run whenever
``clk_tx`` runs, also while the chip is in reset. ``clk_tx`` may stop: the
slot timer, fabric time and the link and host transmit sides pause with it
and go on where they stopped when it runs again, with nothing in them lost.


Timing at the pins
==================

The figures below hold at the package pins, against the named clock at its own
pin, at every corner.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - ports
     - reference
     - requirement
   * - ``link*_rx_data``, ``host_rx_data``, ``host_rx_frame``
     - receive clock, rising edge
     - data changes 1.0 to 4.0 ns after a rising edge and is sampled by the
       next one
   * - ``link*_tx_data``, ``host_tx_data``, ``host_tx_frame``
     - forwarded clock, rising edge
     - data changes 0 to 5.5 ns after a rising edge, so it is valid at least
       4.5 ns before the next one (output delay 4.5 ns, 10 pF)
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk``
     - the master changes them at most 40 ns after a falling edge; the chip
       samples on the next rising edge
   * - ``spi_miso``
     - ``spi_sclk``
     - the chip changes it after a falling edge; it is valid at least 40 ns
       before the next rising edge (within 10 ns of the falling edge at
       10 MHz, 10 pF) and held past that edge
   * - ``cycle_start``
     - ``clk_tx``, rising edge
     - changes 0 to 3.9 ns after a rising edge and is sampled by the next one
   * - ``rst_n``
     - ``clk_core`` and ``clk_tx``
     - assertion is asynchronous; the release changes 0 to 3.9 ns after a
       rising edge, as ``cycle_start`` does

The SPI frame adds the following. ``spi_cs_n`` falls at least 50 ns before the
first rising edge of ``spi_sclk``, rises no earlier than 50 ns after the 64th
rising edge, and stays high for at least 100 ns between frames.


Host port
=========

The host port carries frames at 100 MHz, one byte per cycle, in each
direction. A frame is a run of consecutive cycles with the frame strobe high.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - byte
     - content
   * - 0
     - flow ID ``f``, 8 bits
   * - 1 .. L
     - payload, 1 <= L <= 1536

Between two frames the strobe is low for at least one cycle. On receive, the
chip samples ``host_rx_frame`` and ``host_rx_data`` on the rising edge of
``host_rx_clk``. The following frames are not passed on in full:

* A frame of one byte (no payload) is discarded and counted in register 0x12.
* A frame longer than 1536 payload bytes is cut. The cell that holds bytes
  1513 to 1536 is sent with ``last`` and ``abort`` set, and the rest of the
  frame is dropped. The frame counts in register 0x12, and the far end
  discards it.
* A frame whose first byte arrives while the host receive path or the core is
  in reset is discarded whole and not counted (see Resets).

On transmit, the chip drives ``host_tx_data`` and ``host_tx_frame`` from the
rising edge of ``clk_tx`` and forwards ``clk_tx`` as ``host_tx_clk``. Frames
have the receive format. When more frames are ready they follow each other
with exactly one idle cycle between them. A frame counts as ready for this
rule when it is complete and past its release time 1 us before the frame
ahead of it ends; a frame released later may follow after a longer gap. The
one exception is a frame of a single cell with fewer than 30 payload bytes:
the frame after it starts at least one idle cycle after its end and no later
than 32 cycles after its start. The place of the next frame in the banks is
read from the last header of the frame before, and a frame that short is sent
before that read and the next frame's first words are done. The four links
deliver at most one cell per 32 cycles, so with frames of one cell the port
still keeps up with the fabric, and a one-cell frame of 30 bytes fills those
32 cycles exactly. The strobe never falls inside a frame, with one exception:
a reset of the core or of the transmit domain ends the frame being sent at
once, and the host sees a short frame. A reset of the transmit domain also
loses a frame that the core side has begun to read into the byte queue, and
sends later frames whole. ``host_tx_data`` is 0 whenever the strobe is low.

The host port runs at 0.8 Gb/s each way against 1.6 Gb/s for the four links
together. With every slot open to the traffic, sustained line rate on the host
receive port needs frames of 62 or more payload bytes, or of 30 to 56 (the
design plan, section Budgets). Bursts of frames of 10 bytes or more are
buffered for as long as the 128 ingress cells last.

Frames of fewer than 10 payload bytes arrive at line rate faster than their
cells can be written. Every cell is written whole into the cell buffer, eight
words at one per core cycle, so the segmenter takes 8 core cycles per cell,
while a frame of one byte arrives every 3.45 core cycles. The transmit
fetch's reads of the same buffer RAM come first, and each one delays the
segmenter's next word by a cycle. At its full rate the fetch reads at most
two words for a link that starts a cell and then one per link in 16 cycles,
so in any W core cycles it takes at most 8 + W/4 of them, and a cell takes
up to about 11 core cycles. A line-rate run of such frames is therefore held
by the receive queue, which has 32 entries and gives each frame one entry
per byte plus two (flow ID and end). With every read on the segmenter's RAM
from the run's first byte, the worst run of 6 such frames (1, 1, 1, 2, 9 and
9 bytes) fills 27 entries, and the write side sees at most 3 more while the
read pointer crosses. A run of 6 frames of fewer than 10 bytes, after an
idle port, is therefore taken whole, with the links busy or idle. In a
longer run a frame whose first byte finds the queue full is dropped whole
and not counted, and one that fills the queue during its bytes ends with an
abort cell and counts in register 0x12.


Flows and queues
================

The flow ID ``f`` selects the ingress queue and the handling:

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - flow ID
     - ingress queue
     - sent in
   * - ``f < N_FQ``
     - scheduled queue ``f``
     - the calendar slots assigned to flow ``f``
   * - ``f >= N_FQ``
     - best-effort class ``f[1:0]``, queue ``N_FQ + f[1:0]``
     - idle slots, sprayed over the links

Each ingress queue holds at most 32 cells, and the two cell buffers hold 128
cells in all. A cell counts against its queue from the moment it is taken
for a frame, while it is still being written, until the transmit fetch takes
it. A cell that finds its queue full or no free buffer is refused
(register 0x11); see Cell format for what happens to the rest of its frame.

Sequence numbers are kept per flow ID, not per queue, in the flow table: an
8-bit next transmit number and an 8-bit expected receive number. A cell takes
the next transmit number only when it is enqueued, so a refused cell leaves no
gap.


Cell format
===========

A cell is 64 bytes, eight 64-bit words. Word 0 is the header and words 1 to 7
carry 56 payload bytes.

.. list-table:: Header, word 0
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 63:60
     - pattern
     - framing pattern ``1011``, sent unscrambled; ``0100`` is the broken
       pattern (see Link framing)
   * - 59:52
     - sequence
     - sequence number of the cell within its flow
   * - 51:44
     - flow
     - flow ID
   * - 43
     - valid
     - 1 for a cell that carries data; 0 for an idle cell
   * - 42
     - first
     - first cell of a frame
   * - 41
     - last
     - last cell of a frame
   * - 40
     - abort
     - the frame is to be discarded; set together with ``last``
   * - 39
     - best-effort
     - the flow is best-effort (sprayed); for information only
   * - 38
     - stamp valid
     - the sender's fabric time was valid when the frame's first cell was cut
   * - 37:32
     - length
     - payload bytes in this cell, 1 to 56; 56 in every cell but the last
   * - 31:0
     - stamp
     - the sender's fabric time when the frame's first byte was taken, the
       same in every cell of the frame

Payload byte ``k`` of the cell (``k`` = 0 to 55) is in word ``1 + k/8``, bits
``[63 - 8*(k%8) -: 8]``, so the first byte is in the most significant bits.
Payload byte ``k`` of cell ``n`` of a frame is frame payload byte
``56*n + k + 1``. Unused bytes of a last cell are 0.

An idle cell has ``valid`` = 0 and every other header bit and payload byte 0,
apart from the framing pattern.

The time stamp is taken from the core's copy of fabric time when the segmenter
reads the frame's first byte. That copy lags the slot timer by at most 200 ns.
The first byte reaches the segmenter after the receive queue's crossing, and
in a line-rate run of short frames (see Host port) it also waits behind the
frames ahead of it. In a run that is taken whole that wait, with the
transmit fetch at its full rate, is at most 45 ticks, so the stamp is never
more than 450 ns later than the fabric time at which the first byte arrived
at the pin. A later stamp only delays the frame's
release by the same time; it never lets a frame leave before the fabric time
at which it arrived plus its offset.

When the first cell of a frame is refused at admission, the whole frame is
dropped and nothing of it is sent. When a later cell is refused, the frame's
last accepted cell, which the segmenter holds until the next cell is
admitted, goes out with ``last`` and ``abort`` set, and the rest of the frame
is dropped. The payload of an abort cell is not used.


Link framing
============

Each link carries one cell per slot of 128 ``clk_tx`` cycles, four bits per
cycle. The cell is sent as 128 nibbles, word 0 first and each word most
significant nibble first: nibble ``n`` is word ``n/16``, bits
``[63 - 4*(n%16) -: 4]``, with bit 3 on ``link*_tx_data[3]``. Nibble 0 is the
framing pattern and starts the slot. All four links start their slots in the
same ``clk_tx`` cycle, a fixed number of cycles after the slot timer's tick 0.

Nibbles 1 to 127 of every cell, idle cells included, pass through a
self-synchronous scrambler with the polynomial x^58 + x^39 + 1 (as in IEEE
802.3 clause 49). Bits enter it serially, bit 3 of each nibble first, and the
framing nibble bypasses it without advancing its state. The scrambled bit is
``s[n] = d[n] ^ s[n-39] ^ s[n-58]`` and the receiver recovers
``d[n] = s[n] ^ s[n-39] ^ s[n-58]``. Reset clears the transmit scrambler;
the receiver needs no particular start value.

Transmit rules:

* A cell granted for slot ``s`` of a transmit cycle goes out in exactly that
  slot. When no cell is due, an idle cell is sent.
* A cell that reaches the head of its link's queue after its slot has begun is
  dropped and counted (registers 0x13 to 0x16), and the transmit side
  restarts as described under Calendar.
* A cell cut short, by a transmit queue running dry or by a reset in mid-cell,
  is filled with zeros (scrambled) to the end of its slot. The header of the
  next cell carries the broken pattern ``0100`` in place of ``1011``. The
  first header after a reset of the transmit side also carries the broken
  pattern.
* While the transmit domain is in reset, ``link*_tx_data`` is 0.

The broken pattern marks the previous cell as bad. The cell that carries it is
an ordinary cell.

Receive rules (per link):

* Hunt: the deframer looks for a nibble equal to ``1011`` and checks the nibble
  128 later. Only ``1011`` counts in hunt. It is locked after 8 consecutive
  headers at the same offset. A false candidate in scrambled data almost
  always fails its first check, which costs one slot.
* Lock: the cell whose header completes the lock is the first one handed on.
  While locked, ``0100`` keeps the lock. A header position without ``1011`` or
  ``0100`` counts as missing, and 4 consecutive missing headers return the
  deframer to hunt.
* Commit: a cell is handed on only when the next header arrives with
  ``1011``. When the next header is ``0100`` or missing, the cell is discarded
  and counted (registers 0x17 to 0x1A). A cell whose own header position was
  missing is dropped and not counted, whatever header follows it.
* A lost receive clock (see Resets), or a reset of the receive path or the
  core, discards the cell in progress, counts it and returns to hunt.
* Nothing is handed on until the descrambler has seen 58 scrambled bits.
  Lock takes 8 cells, so this never delays a cell.
* A valid cell that finds no free cell in its link's reassembly bank (64 cells
  per link) is dropped and its frame discarded (see Reassembly).

STATUS bits [4:1] show each link's lock.


Fabric time and cycle start
===========================

Fabric time is a 32-bit count kept in the ``clk_tx`` domain:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - unit
   * - 31:16
     - cycle
     - one cycle is 512 slots, 655.36 us
   * - 15:7
     - slot
     - one slot is 128 ticks, 1.28 us
   * - 6:0
     - tick
     - one ``clk_tx`` cycle, 10 ns

Because the fields are powers of two, fabric time is a plain count of ticks
and is compared as a 32-bit number. The cycle parity is ``cycle[0]``.

``cycle_start`` comes from the same source as ``clk_tx`` and rises once every
65536 ``clk_tx`` cycles. At a rising edge the tick and slot counters go to 0:
the timer reads slot 0, tick 0, in the second ``clk_tx`` cycle after the first
rising edge of ``clk_tx`` that samples ``cycle_start`` high. The cycle count
then increments, or takes the value of TIME_LOAD when a load is pending. A
``cycle_start`` already high when ``rst_n`` is released counts as a rising
edge. With no ``cycle_start`` the timer runs freely and wraps from slot 511,
tick 127, to slot 0, tick 0, incrementing the cycle count. An edge that arrives
exactly at that wrap increments the count once.

An edge that arrives anywhere else moves the timer. The transmit side then
restarts at the next slot boundary (see Calendar), and cells already fetched
for the old slots are lost.

Fabric time is valid only after a load:

* ``rst_n`` sets fabric time to 0 and marks it not valid. No other reset
  touches it.
* A write to TIME_LOAD arms a load and sets TIME_LOAD[16]. At the next
  ``cycle_start`` edge the cycle count takes the written value, the cycle
  that begins there carries that number, fabric time becomes valid, and
  TIME_LOAD[16] clears. The timer's own wrap does not load.
* A second write before the load replaces the value. A write whose last
  ``spi_sclk`` edge comes 100 ns or more before a ``cycle_start`` edge is
  loaded at that edge. One that comes later may be loaded at that edge or at
  the next; the pending bit shows which.

The core works with a copy of fabric time and its valid flag, updated every 8
ticks and never more than 200 ns behind the timer. FABRIC_TIME and STATUS[0]
read that copy. Cards that share ``cycle_start`` and load the same TIME_LOAD
value at the same edge keep the same fabric time.


Calendar
========

The calendar has 512 entries of 32 bits, one per slot. Byte ``i`` of entry
``s`` assigns slot ``s`` of link ``i``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of byte ``i``
     - meaning
   * - [7]
     - assigned
   * - [6:0]
     - flow ID of the owner, a scheduled flow (``< N_FQ``)

An unassigned byte, or an assigned one that names a flow ``>= N_FQ``, leaves
the slot idle.

The engine reads one entry per core cycle from the operating copy, at most
LEAD = 4 slots ahead of the core's copy of the slot timer, and resolves the
entry in one cycle. For each link in turn from link 0 to link 3, a slot
assigned to flow ``f`` is granted one of ``f``'s queued cells that no earlier
grant has reserved. When several links of one entry name the same flow and it
holds fewer such cells, the lower-numbered links are served and the others
are idle. The idle slots then go to the best-effort sprayer. The cells it
offers form a round-robin sequence over the classes, starting at the class
after the last one served: one cell of every class that has one, then a
second of every class that has two, and so on. The idle links take that
sequence in order, visited from a link pointer that moves on by one link per
entry. The sequence sets each idle link's class; which of a class's cells
each of its links in one entry carries is free, and a class's cells keep
their order from one slot to the next. A slot that neither fills carries an
idle cell.

Calendar latency, as the bench reports it, is counted in core clock edges from
the edge that registers the entry's address at the RAM's pins to the edge that
writes the grant into the link's grant queue. It is at most 5 (the design
plan, section Budgets).

CALENDAR[0] enables the engine. While it is 0 the engine reads no entries and
grants nothing, best-effort cells included, so the links carry idle cells,
and an armed swap happens at once. Setting it starts the engine at the
current slot plus LEAD, within 200 ns, however short the pause was: the
entries of slots that came during the pause or come before that point are
not read, so no grant is made for a slot already due and no cell misses its
slot. Queued cells stay queued for later grants. The RAM contents are undefined after
power-up and are not cleared by any reset.

Swap rule:

* SPI writes and reads of 0x1000 + ``s`` reach the shadow copy.
* Writing 1 to CALENDAR[1] arms a swap. The swap happens when the engine's
  read address wraps from 511 to 0: it is taken in the core cycle in which
  the engine reads entry 511, jumps from its read point to or past entry 0,
  or restarts exactly at entry 0, and happens at once while the engine is
  disabled. A restart at any other entry (after a reset of the core or the
  transmit domain, a flush, or a ``cycle_start`` edge that moves the timer,
  after which the engine restarts at entry 4) leaves the swap armed until the
  next wrap, so after a timer move the old copy governs the new cycle. From
  entry 0 on, the engine reads the other copy, CALENDAR[1] clears and
  CALENDAR[2] toggles. The first slot governed by the new copy is therefore
  slot 0 of a transmit cycle.
* While its grant queues have room the engine reads entry ``s`` early in
  timer slot ``s`` - LEAD, so it reads entry 511 within 200 ns after timer
  slot 507 begins. A swap armed in slot 506 or earlier governs the next
  transmit cycle, unless a restart comes between; one armed later in the
  cycle, inside the lead, is taken at the next wrap and first governs slot 0
  of the cycle after next.
* An SPI access in the cycle of the swap still reaches the old shadow, which
  becomes the operating copy before any of its entries is read; a later
  access reaches the new shadow, which holds the old operating contents. SPI
  writes are never blocked.
* Writing 0 to CALENDAR[1] has no effect; an armed swap can't be withdrawn.
  A write of 1 in the cycle of a swap arms the next one.

To load a calendar after ``rst_n``, software writes all 512 shadow entries,
arms a swap (which happens at once while the engine is disabled), writes the
same entries again, and then sets CALENDAR[0]. Later changes are written to
the shadow and armed; the swap then waits for the engine's wrap, at most one
cycle (655 us), and the first slot the new copy governs can come up to LEAD
slots after that.

Restarts: after a reset of the core or the transmit domain, and whenever
``cycle_start`` moves the timer or a link finds a late cell, the transmit side
clears its grant queues and transmit queues at a slot boundary, releases the
reservations and restarts the engine at the current slot plus LEAD. The
first granted cell goes out at the latest in slot LEAD + 1 counted from the
slot boundary at which the transmit side restarts (the boundary after the
end of a reset, or the boundary that a timer move makes), so its slot starts
at most 6.4 us after that boundary.


Resequencer
===========

Every valid cell received passes the resequencer, scheduled and best-effort
alike, because a scheduled flow may own slots on several links. For each flow
the resequencer keeps the expected receive number ``E`` in the flow table.
For a committed cell with number ``S`` it takes ``d = (S - E) mod 256``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``d``
     - action
   * - 0
     - deliver; ``E`` = ``S + 1``; then deliver held cells of the flow while
       the next number is held
   * - 1 to 15
     - hold in the reorder table
   * - 240 to 255
     - discard as a late copy
   * - 16 to 239
     - resynchronise: report the flow's open frame as lost, free its held
       cells, then ``E`` = ``S + 1`` and deliver

The reorder table has 8 entries, used by all flows together. A held cell
that has waited at least 2048 core cycles (17.8 us, at most 2176) makes its
flow skip: the resequencer reports the flow's open frame as lost, sets ``E``
to the lowest held number of the flow and delivers as for ``d`` = 0. While
the table is full, the same skip is taken as soon as a held cell has waited
256 core cycles (about two slots): a gap that old is a lost cell, and waiting
for the full time-out would let the flow's next frame fill the table. A cell
that must be held when the table is full and no entry is old enough
resynchronises its flow as for ``d`` = 16 to 239. Each skip counts in
register 0x1B. When a cell was lost, the rest of its frame is discarded;
the flow's next frame is normally delivered whole. The
resequencer takes one cell at a time and finishes its flow-table write-back
before it reads for the next.

Cells of one flow are granted in slot order, and all links share slot
boundaries, so a flow's cells arrive out of order only across the four links
and within a slot or two of skew, at most 8 cells. The hold window of 15 and
the table of 8 are sized for that. A peer that restarts its numbering lands
in the resynchronise or late-copy window: a few of its first cells may be
discarded, but none is delivered out of order within a frame.


Reassembly and release
======================

Delivered cells are built into frames in 16 reassembly contexts, one open
frame per flow. A frame's egress queue and release offset are those read from
the flow table with its first cell; an SPI write changes frames whose first
cell is read after it. When a frame's last cell arrives without ``abort``, the
frame joins the tail of its egress queue (one of 8).

A frame is discarded, its stored cells freed and its context released, and
counted once in register 0x1C, when:

* one of its cells has ``abort`` set;
* one of its cells is dropped for want of a bank cell, or lost in a
  resequencer skip or resynchronisation;
* its first cell finds no free context;
* its context has received no cell for N to N + 1 units of 1024 core cycles,
  where N is the EGRESS register's time-out (reset 128: 1.14 ms, longer than
  a calendar cycle, so that a flow with one slot per cycle is not cut);
* a cell with ``first`` set arrives for the flow while its frame is open (the
  open frame is discarded and the new one opened).

After a discard, cells of the flow without ``first`` are dropped up to and
including the next ``last`` cell, or until a ``first`` cell opens a frame. A
cell without ``first`` that finds no open frame of its flow and follows no
discard starts a fragment, which is dropped up to its ``last`` cell and
counted once in 0x1C.

Release rule. The frame at the head of an egress queue may leave when

    ``(T - (stamp + offset)) mod 2^32 < 2^31``

where ``T`` is the core's copy of fabric time, ``stamp`` is the frame's time
stamp and ``offset`` the flow's release offset in ticks. It may leave at once
when the receiver's fabric time is not valid or the frame's ``stamp valid``
bit is 0. Only the head of a queue is tested, so a frame waits for the one
ahead of it. Queues whose head may leave are served round-robin, and a frame
once started goes out back to back. A frame starts no earlier than its release
time and, with the host port free, within 1 us after it. After a soft reset of
the core or the transmit domain, that 1 us counts from the ready time (see
Resets) for a frame released before it.


SPI port
========

The SPI port is a mode 0 slave (clock idle low, data sampled on the rising
edge, changed on the falling edge), most significant bit first, at up to
10 MHz. A frame is 64 bits with ``spi_cs_n`` low:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits (in order)
     - field
     - content
   * - 0 to 7
     - command
     - ``0x80`` read, ``0x00`` write; any other value makes the frame do
       nothing
   * - 8 to 23
     - address
     - 16-bit register word address
   * - 24 to 31
     - dummy
     - ignored; gives the core 800 ns to fetch read data
   * - 32 to 63
     - data
     - write data on ``spi_mosi``, or read data on ``spi_miso``

A read is requested of the core after the 24th rising edge. The chip drives
read data bit 31 from the falling edge after the 32nd rising edge, and each
following bit from the next falling edge. ``spi_miso`` returns to 0 at the
falling edge after the 64th rising edge. The value read is the register's
value at some time between the 24th and the 32nd rising edge. If the core
side could not answer in time because it was in reset, the 32 data bits read
all ones. ``spi_miso`` is 0 at all other times, for the whole of a write
frame, and while ``spi_cs_n`` is high.

A write takes effect in the core within 4 core cycles after the 64th rising
edge. A frame with fewer than 64 rising edges writes nothing. Edges after the
64th are ignored. The frame logic is held in reset while ``spi_cs_n`` is high,
so each frame starts afresh.


Register map
============

Registers are 32 bits wide at word addresses. Unmapped addresses read 0, and
writes to them or to read-only registers are ignored. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 56

   * - address
     - name
     - access
     - content
   * - 0x0000
     - ID
     - RO
     - 0xBEA0_0001
   * - 0x0001
     - CONTROL
     - RW
     - soft resets, below
   * - 0x0002
     - CALENDAR
     - RW
     - [0] enable (reset 0); [1] swap armed (write 1 to arm); [2] operating
       copy, RO (0 = ``cal_ram0``, reset 0)
   * - 0x0003
     - TIME_LOAD
     - RW
     - [15:0] cycle count to load (reads the last value written, reset 0);
       [16] load pending, RO
   * - 0x0004
     - STATUS
     - RO
     - [0] fabric time valid; [4:1] link 0 to 3 locked; [9:5] receive clock
       present, links 0 to 3 and host
   * - 0x0005
     - FABRIC_TIME
     - RO
     - the core's copy of fabric time
   * - 0x0006
     - EGRESS
     - RW
     - [7:0] reassembly context time-out in units of 1024 core cycles (reset
       128, 1.14 ms); 0 turns the time-out off
   * - 0x0010 .. 0x001D
     - counters
     - RO
     - see Counters; 0x001E and 0x001F read 0
   * - 0x1000 + ``s``
     - calendar entry ``s``
     - RW
     - ``s`` = 0 to 511; shadow copy, format under Calendar
   * - 0x2000 + ``f``
     - flow ``f`` configuration
     - RW
     - [23:0] release offset in ticks; [26:24] egress queue
   * - 0x2100 + ``f``
     - flow ``f`` sequence
     - RO
     - [7:0] next transmit number; [15:8] expected receive number

CONTROL:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bit
     - soft reset of
   * - 0
     - core
   * - 1
     - transmit domain (``clk_tx``)
   * - 2
     - SPI core side
   * - 6:3
     - receive path of link 0 to 3
   * - 7
     - host receive path

Writing 1 to a bit starts that soft reset, which lasts exactly 32 core cycles
from the core cycle that performs the write. The bit reads 1 for exactly those
32 core cycles, whatever the clocks do, and clears itself. A receive path whose
clock is lost stays in reset after that through its lost-clock reset. Writing
0, or writing 1 to a bit that is already active, has no effect. Several bits
may be set by one write.


Counters
========

Counters are 32 bits, read-only, cleared only by ``rst_n`` and saturating at
0xFFFF_FFFF. Each counts every event, including several in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - address
     - counts
   * - 0x10
     - host frames whose first byte was accepted
   * - 0x11
     - ingress cells refused (queue full or no free buffer)
   * - 0x12
     - host frames aborted or discarded at ingress (a refused cell, over 1536
       bytes, no payload, cut by a reset of the host receive path)
   * - 0x13 .. 0x16
     - link 0 to 3: cells dropped at the transmit side for missing their slot
   * - 0x17 .. 0x1A
     - link 0 to 3: cells with ``valid`` set discarded by the deframer
       (broken or missing pattern, lost clock, reset in mid-cell); idle cells
       are not counted
   * - 0x1B
     - resequencer time-out skips
   * - 0x1C
     - frames discarded at egress. Each resequencer skip or
       resynchronisation counts one, whatever number of frames it loses,
       except while the flow is still dropping the rest of a frame that was
       counted already
   * - 0x1D
     - frames sent to the host

Cells cleared by a transmit restart are not counted.


Flow table
==========

The flow table has one 48-bit word per flow ID:

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - bits
     - field
     - written by
   * - 23:0
     - release offset, ticks
     - SPI
   * - 26:24
     - egress queue
     - SPI
   * - 31:27
     - 0
     -
   * - 39:32
     - next transmit number
     - segmenter
   * - 47:40
     - expected receive number
     - resequencer

``rst_n`` starts a clear of all 256 words, which takes 256 core cycles. Flow
table accesses from SPI, the segmenter and the resequencer wait until it ends.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - resource
     - requesters
     - outcome
   * - flow table word
     - segmenter, resequencer, SPI
     - One in-order access pipeline, priority resequencer, segmenter, SPI.
       Each writer changes only its own fields through the bit mask. A read
       granted after a write sees it. Each client presents one request at a
       time and starts a read-modify-write only after its previous write-back
       has been granted, so it always reads its own last write. The order
       between clients is free, and no update is lost. An SPI read of a
       sequence word returns the value before or after a concurrent update.
   * - cell buffer RAM
     - transmit fetch (read), segmenter (write)
     - Reads first, then writes; a waiting write loses nothing. A cell is
       read only after it has been written whole and freed only after its
       last read, so a read and a write never meet on one cell.
   * - reassembly bank
     - deframer (write), host transmit (read)
     - A deframer write always proceeds; a read waits a cycle. A bank cell is
       read only after it was committed.
   * - calendar copies
     - engine (read), SPI (write, read)
     - The engine reads only the operating copy and SPI reaches only the
       shadow. An access in the swap cycle reaches the old shadow, which
       becomes the operating copy before any of its entries is read.
   * - counter
     - hardware event, SPI read
     - A read returns the value before or after the event; the order is free
       and no event is lost.
   * - CALENDAR[1]
     - SPI write, swap
     - A write of 1 in the swap cycle arms the next swap.
   * - TIME_LOAD
     - SPI write, ``cycle_start``
     - A write close before an edge loads at that edge or the next; see Fabric
       time.
   * - link slot
     - calendar, sprayer
     - The calendar owner first; the sprayer gets only idle slots.
   * - host transmit port
     - 8 egress queues
     - Round-robin among queues whose head may leave; one frame at a time.


Resets
======

``rst_n`` resets the whole chip. Each clock domain also has a soft reset in
CONTROL, and each receive path is held in reset while its clock is lost.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n``
     - Every register, queue, counter and state machine. Fabric time goes to
       0, not valid. The flow-table clear starts when ``rst_n`` rises. The
       calendar RAMs keep their contents. The SPI frame logic is reset by
       ``spi_cs_n`` only, and ``rst_n`` resets the SPI core side.
   * - core (CONTROL[0])
     - Every core unit except the register file and the RAM contents:
       ingress queues, calendar engine (restarts at the current slot plus
       LEAD), grant queues, transmit fetch, transmit and receive queues (both
       sides), deframers (hunt again), resequencer, reassembly and egress
       queues. Cells and frames in flight are lost. Registers, counters,
       calendar and flow table are kept, and SPI works throughout.
   * - transmit (CONTROL[1])
     - Link transmitters, host transmit output side, transmit queues and the
       host byte queue (both sides), and the grant queues and transmit fetch
       through the flush; the engine restarts. The ingress queues are kept:
       granted cells not yet fetched return to their queues, while cells
       already fetched or in a transmit queue are lost, with their sequence
       numbers (the far end skips them). The slot timer and fabric time keep
       running.
   * - SPI (CONTROL[2])
     - The SPI core side drops requests: a read returns all ones, a write is
       ignored.
   * - receive link ``i`` (CONTROL[3+i])
     - Link ``i``'s input registers and receive queue (both sides). Deframer
       ``i`` discards its partial cell and hunts again.
   * - host receive (CONTROL[7])
     - The host input registers and receive queue (both sides). A frame in
       progress ends with an abort cell; later bytes of it are dropped.
   * - lost receive clock
     - A receive clock is lost after 16 core cycles (139 ns) without a toggle.
       Its receive path is then reset as by its soft reset and held until the
       clock has run 64 cycles. STATUS[9:5] shows each clock. After ``rst_n``
       each monitor starts in the lost state, so a receive path leaves reset
       only once its clock has run 64 cycles: a link whose far end is not yet
       running is never released on a clock that has not been seen. A cell or
       frame that arrives before that is not taken.

No port accepts a transfer while the logic behind it is in reset:

* A host frame whose first byte arrives while the host receive path or the
  core is in reset, or during the flow-table clear, is discarded whole.
* A link cell is not committed while the link's receive path or the core is
  in reset; the deframer hunts again afterwards.
* The SPI core side acts on a request only if it arrives while the core side
  is out of reset. A read requested while it is in reset returns all ones,
  and a write is dropped. A frame whose ``spi_cs_n`` falls at the ready time
  or later is executed.
* An SPI frame that ``rst_n`` meets goes on, since only ``spi_cs_n`` resets
  the frame logic, but ``rst_n`` clears the SPI port's held address and
  data. After ``rst_n`` rises, the SPI core side leaves reset at the third or
  fourth rising edge of ``clk_core`` (17 to 35 ns later). A write is made
  only if ``rst_n`` is high from its 24th to its 64th rising edge of
  ``spi_sclk`` and the SPI core side has left reset by the 64th. Otherwise
  it is dropped, or taken as a write to address 0 (ID, read only), which
  changes nothing. A read whose request edge (the 24th rising edge of
  ``spi_sclk``) comes while ``rst_n`` is low or before the core side has
  left reset returns all ones. A request edge that meets the release is
  taken or not, so the read returns the register's value or all ones, and
  the write is made whole or not at all. Such frames start before the SPI
  ready time.
* While the transmit domain is in reset, links send 0 and the host transmit
  port is idle.

A calendar write held in a calendar RAM's pin registers when ``rst_n`` falls
is made whole, at its own entry and with its own data, or is not made at
all, and no other entry changes. The one exception is a fall of ``rst_n``
whose clear reaches the RAM's write enable inside the RAM's own setup and
hold window of the clock edge that would make the write: that one entry is
then undefined.

The link transmitters are in the transmit domain and keep running through a
core soft reset, while the transmit queues behind them are cleared. A cell
being sent when CONTROL[0] is written carries on for at most three more
``clk_tx`` cycles after the core clock edge that writes the bit. From the
fourth rising edge of ``clk_tx`` after that edge at the latest, the rest of
its slot carries scrambled zeros; a cell whose slot starts in those cycles is
started and cut the same way. The next slot starts with the broken
framing pattern, and the links then send idle cells until granted cells
follow the release, as after ``rst_n``. A link that is sending an idle cell
goes on with idle cells. A transmit restart (see Calendar) that is under way
when the core reset starts may end while the core is in reset. The engine
then restarts after the core reset as after any core reset.

Minimum lengths. Every flop takes its domain's reset at an asynchronous reset
pin, so assertion needs no clock. The one exception is the read side of the
transmit queues in a core soft reset without the transmit reset: it is
cleared at a ``clk_tx`` edge, the third or fourth after the write of CONTROL,
so that the running link transmitters never see it change in mid cycle. It is
cleared only if ``clk_tx`` runs while CONTROL[0] is set, so ``clk_tx`` must
run during a core soft reset. A core soft reset that falls wholly inside a
stop of ``clk_tx`` leaves the read sides as they were while the write sides
clear, and when the clock returns the links send stale queue contents, cells
with good framing patterns among them, until the pointers agree again. The
forwarded link clocks stop with ``clk_tx``, so a far end that takes a stop of
more than 139 ns as a lost clock hunts again before it takes a cell. The
length is set by what must be cleared before the release.

* ``rst_n``: at least 100 ns. Each domain releases through a two-stage
  synchroniser, and two stages at 100 MHz take 20 ns. 100 ns is five times
  that, covering the input pad and a reset that lands in any phase of the
  slowest running clock. The core units leave reset one core cycle after
  their synchroniser, through a release flop each. The SPI domain is cleared
  by ``spi_cs_n`` instead.
* Soft resets: exactly 32 core cycles, 278 ns. That exceeds two cycles of
  every 100 MHz domain (20 ns) plus the two-stage Gray-pointer synchronisers
  on both sides of each queue (20 ns in a 100 MHz domain, 17.4 ns in the
  core), so each queue's pointers agree when it leaves reset.
* A lost-clock reset lasts until the clock has run 64 cycles (640 ns at
  100 MHz), long enough for the queue pointers and a runt edge to settle.
* A domain whose clock is stopped enters reset at once and leaves it only
  after its clock has run again, so a soft reset of a receive path with no
  clock lasts until the clock returns.

Ready times, the earliest start of a transfer that is accepted:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - port
     - after ``rst_n`` rises
     - after a soft reset
   * - host receive
     - 300 core cycles (2.61 us), set by the flow-table clear
     - 40 core cycles (348 ns) after the last ``spi_sclk`` edge of the
       write frame
   * - SPI
     - a frame whose ``spi_cs_n`` falls 100 ns or more after ``rst_n`` rises
     - the same 40 core cycles
   * - link receive
     - 64 cycles of the link's receive clock; cells are then handed on from
       lock, at the earliest the 8th header
     - 40 core cycles, then lock as after ``rst_n``
   * - link transmit
     - the first slot boundary after release; the first header carries the
       broken pattern, and the first granted cell goes out at the latest in
       slot LEAD + 1 counted from that boundary
     - the first slot boundary after release, and the first granted cell
       goes out at the latest in slot LEAD + 1 counted from it; after a
       transmit reset the first header carries the broken pattern, after a
       core reset only when a cell was cut

A transfer that starts in the first cycle after the ready time is accepted.
After a lost receive clock returns, its port is ready once the clock has run
64 cycles and 40 core cycles more. After a soft reset of the core or the
transmit domain, the host transmit port's 1 us release bound (see
Reassembly and release) counts from the ready time, 40 core cycles after the
write's last ``spi_sclk`` edge, for frames released before it.


Test mode
=========

With ``test_mode`` = 1 every domain is clocked from ``clk_core`` through a
test clock multiplexer and the reset synchronisers are bypassed. With
``scan_en`` = 1 as well, the eight scan chains shift at up to 25 MHz:
``host_rx_data[k]`` is the input and ``host_tx_data[k]`` the output of chain
``k``. The SRAM BIST ports are held inactive in every mode. In operation both
pins are 0.

SPI frames in test mode have no specified outcome, except that a write of
CONTROL changes nothing. No soft-reset bit sets, so nothing that follows these
bits in operation takes effect, neither a soft reset nor the isolation of a
unit that comes with one (such as the SPI core side's drop of requests). In
test mode only ``rst_n`` resets the chip.

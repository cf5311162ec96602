===========
Design plan
===========

beaumaris is a four-link time-sensitive cell fabric interface in IHP SG13G2.
It takes frames from the line card's switch ASIC on an 8-bit host port, cuts
them into 64-byte cells and sends each cell on one of four 4-bit fabric links
in a slot that a 512-slot calendar assigns, or sprays best-effort cells into
the slots left idle. On the way back it puts the cells of each flow in order,
rebuilds the frames and hands each one to the host once fabric time has passed
its time stamp plus the flow's release offset. The chip is one level, laid out
flat with its pad ring: about 31,000 standard cells and nine SRAMs in a square
core at 53 % utilisation, with the core clock at 115 MHz.

What is seen at the pins and in the registers is in the interface
specification. This plan covers how the design is built: its units, clocks,
resets and test, floorplan, pads, budgets, and the protocol models.


Design
======

Data flow
---------

Ingress runs from the east side to the west and south sides. The host receive
path captures bytes at the pads and writes a 9-bit receive queue. The
segmenter reads the queue on ``clk_core``, looks up the flow's next transmit
number in the flow table, cuts 64-byte cells and writes them to the two cell
buffers. The ingress queue manager links each cell into one of ``N_FQ``
scheduled queues or four best-effort queues. The calendar engine reads one
calendar entry per core cycle, grants queued cells to each link's slots and
passes idle slots to the sprayer. The transmit fetch reads each granted cell
from the cell buffer and writes it, nibble by nibble with its slot tag, into
the link's transmit queue, from which the link transmitter sends it in its
slot on ``clk_tx``.

Egress runs the other way. Each link's receive path captures nibbles at the
pads into a small receive queue. The deframer finds the cell boundary,
descrambles and writes the cell into its link's reassembly bank. The
resequencer checks each cell's number against the flow's expected number in
the flow table and holds early cells in an 8-entry reorder table. The egress
queue manager builds frames in 16 reassembly contexts, links each finished
frame into one of eight egress queues and releases the head frame of a queue
when fabric time has passed its stamp plus the flow's offset. The host
transmit path reads the frame from the banks and sends it on the host port.

Units
-----

Every unit runs on ``clk_core`` unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - unit
     - domain
     - function
   * - ``tfi_host_rx``
     - ``host_rx_clk``
     - input registers at the pads, write side of the 9-bit receive queue
   * - ``tfi_seg``
     - core
     - frame parse, cells of one header word and seven payload words, time
       stamp, per-flow transmit number (read and written back in the flow
       table, taken only by an enqueued cell); each complete cell is held
       until the next is admitted, and when a later cell is refused the held
       cell goes out with ``last`` and ``abort`` set
   * - ``tfi_iqm``
     - core
     - 128 cell slots in ``cbuf_ram0`` and ``cbuf_ram1``, free list,
       ``N_FQ`` + 4 linked-list queues in flops, refusal counter
   * - ``tfi_cal``
     - core
     - calendar engine: operating and shadow copy, five-cycle pipeline, one
       grant queue per link; each grant carries a tag of its slot
   * - ``tfi_spray``
     - core
     - fills idle slots from the four best-effort classes
   * - ``tfi_txfetch``
     - core
     - reads each granted cell's eight words into the link's transmit queue,
       frees the cell slot
   * - ``tfi_slot_timer``
     - ``clk_tx``
     - ``cycle_start`` capture, fabric time, TIME_LOAD, slot-start events, the
       copy of fabric time for the core
   * - ``tfi_link_tx`` (4)
     - ``clk_tx``
     - transmit queue read side, slot check, scrambler, broken pattern,
       forwarded clock
   * - ``tfi_link_rx`` (4)
     - ``link*_rx_clk``
     - input registers at the pads, write side of the 4-bit receive queue
   * - ``tfi_clkmon`` (5)
     - core
     - receive clock monitor for each link and the host
   * - ``tfi_deframe`` (4)
     - core
     - hunt, lock and loss, descrambler, 64-bit words into bank ``i``, commit
       on the next good header
   * - ``tfi_reseq``
     - core
     - expected receive number in the flow table, reorder table, time-out
       and full-table skips
   * - ``tfi_eqm``
     - core
     - 16 reassembly contexts, frame discard rules, eight egress queues,
       release test
   * - ``tfi_host_tx``
     - core and ``clk_tx``
     - core side reads frames from the banks into a byte queue; ``clk_tx``
       side drives the host transmit port
   * - ``tfi_spi``
     - ``spi_sclk``
     - mode 0 frame logic, held in reset while ``spi_cs_n`` is high
   * - ``tfi_regs``
     - core
     - registers, SPI core side, calendar shadow access and swap, flow-table
       access pipeline, counters
   * - ``tfi_clkrst``
     - all
     - test clock multiplexers, reset synchronisers, soft resets and the
       combined resets of each queue

Ingress dequeue
---------------

The queues are linked lists in flops: each queue has a head, a tail and a
count, and each of the 128 cells has a next pointer. The transmit fetch
dequeues at most one cell per core cycle, for the link whose turn it is in a
round robin over the links with a grant waiting. The dequeue in cycle ``t``
takes the queue's head as the cell number. The 128-way read of the next
pointer has cycle ``t + 1`` of its own and ends in one register, the moving
head, and the queue's head register takes it at the end of cycle ``t + 2``,
so the read does not also drive the heads of all queues. A dequeue of the
same queue in cycle ``t + 2`` takes the moving head in place of the head
register. A queue that the dequeue in ``t`` emptied and an enqueue refilled
in ``t + 1`` has its new head already and makes no move.

A second dequeue of the same queue in cycle ``t + 1`` would need the
successor before the head has moved. The transmit fetch therefore never
dequeues the queue that it dequeued in the previous cycle. When the link
whose turn it is names that queue, no dequeue is made in that cycle and the
turn stays with the link, so the links are served in the same order as
without the rule, one cycle later, and the cells of one queue keep their
order across the links. The wait is decided a cycle ahead, by comparing the
grants at the heads of the grant FIFOs with the one being dequeued, so that
no compare stands before the dequeue select. A grant that reaches the head
of an empty FIFO in a dequeue cycle is not known then, and it waits one
cycle too. The cell number handed to the fetch is always a register read
through the queue select, and the next-pointer read drives only the moving
head. The turn and the queue it names are found from registers alone: the
calendar gives each grant FIFO's count without the transmit flush
(``grant_held``) and holds each FIFO's head in a register of its own (loaded
at each edge with the entry that the read pointer names after it, or with
the grant pushed into that entry; the assertion ``head_is_entry`` checks in
every bench run that it equals the entry at the read pointer while the FIFO
holds a grant), each link's head queue is decoded from that register beside
the turn, and the queue manager reads the head as an AND-OR of
the head registers over the decoded queue (``deq_hot``). The flush stops a
dequeue only at the select, so it stands beside the turn and the head read,
not before them; in a flush cycle the turn and the cell read are not used.
An assertion in the queue manager, ``dequeue_decoded``, checked in every
bench run, fails when the decoded queue or its moving-head hit differs from
the queue number dequeued.
With all four links on one queue the fetch makes one dequeue every two
cycles, eight dequeues in 16 cycles (139 ns) against a slot of 1280 ns, so a
cell that waits is still fetched long before its slot. The calendar
latency, SRAM read to grant, is unchanged at five cycles, since the dequeue
comes after the grant. An assertion in the queue manager, checked in every
bench run, fails on a dequeue that names the queue of the previous cycle's
dequeue.

SRAMs, clock gates, synchronisers, queues across clocks and pads are used
through wrappers (``tfi_sram_*``, ``tfi_cg``, ``tfi_sync``, ``tfi_rst_sync``,
``tfi_clkmux``, ``tfi_afifo``, ``tfi_pad_*``). The core is ``tfi_core``,
instance ``u_core`` of the top ``beaumaris``, which also holds the pads and
corner cells.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 34 18 22

   * - instances
     - macro
     - size (um)
     - use
   * - ``cal_ram0``, ``cal_ram1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 416.64 x 191.34
     - calendar operating and shadow copy
   * - ``cbuf_ram0``, ``cbuf_ram1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - ingress cell buffers, 64 cells each
   * - ``rbank_ram0`` .. ``rbank_ram3``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - reassembly banks, one per link, 64 cells each
   * - ``ftab_ram``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - flow table, one word per flow ID

The wrapper registers every SRAM input at the pins and the data output with
no logic before it. A request presented in cycle ``t`` has its data in cycle
``t + 3``, and a write is seen by a read presented one cycle later. The
512-word macros take 6.4 ns from clock to output at the slow corner, against
a period of 8.695 ns, which is why the output is registered at once. Each pin
register bit is a flop of its own, kept apart in synthesis, so that no flop
drives a pin bus along the macro's 784 um edge. Bit masks are held at ones on
the calendar copies and the cell buffers, where they become ties at the pins.
The reassembly banks take the egress queue manager's masked pointer writes,
and on ``ftab_ram`` each writer changes only its own fields.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 26 18 16 40

   * - clock
     - source
     - period
     - drives
   * - ``clk_core``
     - pad, north centre
     - 8.695 ns; 40 ns in scan shift
     - queueing, calendar, SRAMs, registers
   * - ``clk_tx``
     - pad, north centre
     - 10.0 ns
     - link and host transmit, slot timer, fabric time
   * - ``link0_rx_clk`` .. ``link3_rx_clk``
     - pads, west and south
     - 10.0 ns
     - input registers and receive-queue write side
   * - ``host_rx_clk``
     - pad, east
     - 10.0 ns
     - input registers and receive-queue write side
   * - ``spi_sclk``
     - pad, north
     - 100 ns
     - SPI frame logic, only during a frame
   * - ``link*_tx_clk``, ``host_tx_clk``
     - ``clk_tx`` at the output pads
     - 10.0 ns
     - forwarded clocks; transmit data is timed against them at the pins

The eight source clocks are asynchronous to one another, each in a clock group
of its own. Setup uncertainty is 3 % of the period and hold uncertainty
50 ps.

Domains are kept small. The receive and transmit domains hold only their pad
registers, their side of each queue, the slot timer and the link transmitters.
Everything else is on ``clk_core``, which is 15 % faster than the 100 MHz
interfaces and so keeps up with one nibble or byte per cycle from each.

Crossings:

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - from and to
     - signal
     - method
   * - host receive to core
     - byte and frame strobe
     - ``tfi_afifo``, 9 bits
   * - link receive to core
     - nibbles
     - ``tfi_afifo``, 4 bits, 8 deep
   * - core to link transmit
     - nibbles with slot tags
     - ``tfi_afifo``, 5 bits, 32 deep
   * - core to host transmit
     - bytes with frame strobe
     - ``tfi_afifo``
   * - transmit to core
     - fabric time and its valid flag
     - held value, toggle through ``tfi_sync``, every 8 ticks
   * - core to transmit
     - TIME_LOAD
     - held value, toggle through ``tfi_sync``
   * - transmit and core
     - late-cell events, timer moves, restart handshake
     - toggles through ``tfi_sync``
   * - SPI to core
     - request with command, address and data
     - request level through ``tfi_sync``, data held stable
   * - core to SPI
     - read data
     - held value, taken by the frame logic at the end of the dummy byte
   * - receive clocks to core
     - clock activity
     - ``tfi_clkmon`` samples a toggle from each domain through ``tfi_sync``

An SPI read is requested at the 24th rising ``spi_sclk`` edge and the frame
logic takes the held read data at the 32nd, after its two-stage acknowledge
synchroniser, so the acknowledge must reach it before the 30th edge: 600 ns at
10 MHz, 69 core cycles. A register read takes at most four of them: up to one
until the request synchroniser samples the toggle, one to its second stage, the
access cycle, at whose end the register file's read multiplexer is registered,
and one more, at whose end the held data and the acknowledge leave the core on
the same edge. A flow-table or calendar-shadow read adds its wait for the port
and its read latency. An assertion checks in every bench run that the held
data changes only on an edge that sends an acknowledge.

Reset releases go through ``tfi_rst_sync`` in each domain, except the SPI
domain. Every crossing is checked by sign-off's clock-domain check, and the
testbench runs resets in each cycle of a transfer between clocks.

In test mode every domain other than the core is clocked from ``clk_core``
through a ``tfi_clkmux`` at the root of its tree, and the mux delay becomes
part of that domain's insertion delay. A receive clock drives its capture
flops with no more tree than the hold budget allows: data changes 1.0 ns after
the clock at the pins at the earliest, the input pads' delays for clock and
data nearly cancel, and so the mux, the local tree and OCV must fit in about
0.5 ns.


Reset and test
==============

``rst_n`` asserts asynchronously everywhere and is released through a
``tfi_rst_sync`` in each domain. The SPI frame logic is the exception: its
clock runs only during a frame, so no synchroniser could release it, and it is
held in reset while ``spi_cs_n`` is high instead. Each domain also has a soft
reset from CONTROL. A domain's reset resets both sides of every queue it
touches, and while any logic behind a port is in reset that port accepts no
transfer. What each reset does alone, its minimum length and the ready times
are in the interface specification, section Resets.

Reset distribution
------------------

``rst_n`` comes in on the north side and reaches only the reset
synchronisers, the SPI flops and, in test mode, the synchronisers' bypass.
Each synchroniser sits beside the logic of its clock: the receive-clock
synchronisers in the I/O band next to their pads, the ``clk_tx``
synchronisers beside the slot timer, the ``clk_core`` ones at the core's
north centre. The release of ``rst_n`` is asynchronous to every clock, and
resolving it is the synchroniser's job: the first stage may go metastable
and has a cycle to settle, and the second stage takes its data input, which
is still 0, at the same edge, so it cannot. The argument needs both stages
to see the release within a small part of a period, so their reset pins are
fed from one net, with at most buffers between. Recovery and removal from
the ``rst_n`` port to the two stages of each ``clk_core`` synchroniser are
therefore not timed (a false path from the port only, in the functional
constraints, with its reason there). ``rst_n`` is timed against
``clk_core``, so its paths into the synchronisers of the other clocks are
crossings and keep the crossing bound of one period; with no removal check
left on ``rst_n``, no delay cells go onto its net and the bound is met. A
project script proves on the final netlist that every pin of that exception
is a reset pin of a synchroniser stage clocked from the ``clk_core`` pad,
that both stages of each such synchroniser are in it, and that the two pins
of each synchroniser are fed from one net. Nothing
else that ``rst_n`` reaches in the functional mode is excepted: the paths
from the soft-reset flops through the reset combination stay timed, and so
does every path from a synchroniser's output.

The core reset leaves its synchroniser at the north centre and must reach
every ``clk_core`` flop of the core within one period. One synchroniser
output cannot do that across a 2 mm core without a deep buffer tree, so the
release is registered once more in each unit: every core unit has its own
release flop for each ``clk_core`` reset it takes, reset asynchronously by
the synchroniser's output and clocked by ``clk_core``. The unit's flops take
their reset from that flop, which sits among them, so the long wire from the
synchroniser carries one load per unit and recovery and removal into the
unit are timed over the unit's own area. Assertion stays asynchronous
through the whole chain. In test mode each release flop is bypassed like the
synchroniser, so the unit takes ``rst_n`` from its pad, and a release flop
shifting through a scan chain resets nothing.

The release flops are ``reset_release_*`` in ``tfi_core`` (inside
``g_link_tx``, ``g_link_rx`` and ``g_clkmon`` for the per-link units and the
clock monitors), 35 in all. The core, transmit-FIFO and register-file resets
drive hundreds of flops each. The core sides of the receive paths (15 flops
per link, 24 for the host) would not need one by fan-out, but take one too,
so that every unit of every ``clk_core`` group leaves reset on the same edge
as before, one cycle later.

The extra stage adds one core cycle to the release. After a soft reset
written over SPI, the units' first active edge comes at most 40 core cycles
after the last ``spi_sclk`` edge of the write: up to one cycle until the
request's synchroniser samples it, one to its second stage and one for the
write, 32 of reset, four of release (group flop, two synchroniser stages and
the release flop) and one to the first active edge. That meets the 40-cycle
ready time of the interface specification with no cycle to spare in the core
itself. The margin is at the ports, since a transfer that starts at the ready
time still crosses its port's FIFO or waits for its SPI frame before it
reaches a core unit.

Scan. The flops are stitched into eight chains.
In test mode ``host_rx_data[k]`` is the input and ``host_tx_data[k]`` the
output of chain ``k``, so no bidirectional pad is needed. Shift runs at 25 MHz
on the ``clk_core`` pad with ``test_mode`` = 1 and ``scan_en`` = 1. Clocks of
the other domains come from ``clk_core`` through their test clock
multiplexers, reset synchronisers are bypassed, and clock gates are enabled
through their test input. Chains are stitched in placement order after global
placement, with lengths as equal as the domains allow. A lockup latch is
inserted wherever a chain passes from one clock tree to another, because the
trees are balanced separately and their skew in test mode is not bounded. No
chain ends on a synchroniser's first stage. Falling-edge flops lead the chain
that holds their root's rising-edge flops: at the end of a chain one would
drive the scan output half a period after the rising edge, too late for the
tester's strobe. Seven delay cells ahead of each chain's first scan pin hold
it against a scan input that may change at the clock edge, since the first
flop sees that edge up to 3 ns later. Where that flop lies 1,000 um or more
from its scan input pad, a buffer beside the pad drives the delay string, so
that the pad itself drives only its receive register and that buffer. The
tester holds ``rst_n`` high through shift, and in shift the data inputs' paths to D pins are false (every scan
flop takes its scan input); a project script proves on the final netlist that
each D pin they reach belongs to a scan flop enabled by ``scan_en``.

The flush test shifts a pattern through every chain and checks that it
arrives at the chain's output after exactly the chain's length. It runs as a
simulation of the final netlist in scan shift.

The SRAM BIST ports are held inactive in every mode and ``A_DLY`` is tied to
1.


Changes after release 1.7
-------------------------

Four review cases change what the chip does (design review, cases R8, R13,
R16 and R17), and eight behaviours that differed from the interface
specification are mended (section RTL freeze lists them). They were first
made as an ECO on release 1.7's final database (run record ECO 1); the chip
is now laid out from the changed RTL by the project's flow in one run. The
outcomes at the ports are in the interface specification, sections Resets
and Test mode; this section gives the structure.

Calendar pin registers (R8). The address and write-data pin registers of
``cal_ram0`` and ``cal_ram1`` take no reset. ``rst_n`` then reaches only the
enable, write and read-enable registers and the masks, so a calendar write
held in the pin registers when ``rst_n`` falls either completes at its own
entry with its own data or does not happen, and no clear can move it to
another entry or land it part cleared. The one window left is the
macro's own: an enable that clears inside ``A_MEN``'s setup and hold window
of the edge, about 0.7 ns of the cycle at slow, leaves that one entry
undefined. A core soft reset clears the calendar's
address sources, so its clear still reaches those registers' inputs, and it
may arrive after the next edge's setup (it did on the ECO's layout, run E1
at slow); that is harmless, since the same clear takes ``A_MEN`` low and the macro takes its
address and data only while ``A_MEN`` is high, as for a pin register that a
reset clears. The soft reset assertion measurement judges such running pin
registers by that rule: their inputs settle before the edge after next.

SPI request toggle (R13). The request toggle on ``spi_sclk`` takes the SPI
core side's reset (``rst_n`` through the ``clk_core`` synchroniser and the
SPI release flop) in place of ``rst_n`` itself. It therefore stays at 0
until the core side has left reset, and a read or write whose request edge
comes earlier raises no request: the read returns all ones, as the core
side's held read data are all ones after ``rst_n``, and the write is not
made. The held address, data and direction keep ``rst_n``: they are loaded
whatever the toggle does. The toggle's release is asynchronous to
``spi_sclk``; at a request edge inside its recovery window the toggle flips
or does not, and either value is a complete request or none, since the
fields it announces were loaded long before.

Transmit queues in a core soft reset (R16). The read side of each link's
transmit queue and the link transmitter are on ``clk_tx``; the core soft
reset comes from CONTROL[0], a ``clk_core`` register. In release 1.7 the core
group flop cleared the queues' read sides asynchronously in mid ``clk_tx``
cycle while the link transmitters and the slot timer's flush request, reset
only by the transmit reset, kept reading them. The change brings the reset
into ``clk_tx`` first and clears the read sides from there:

* ``tfi_clkrst`` passes CONTROL[0], straight from its register, through a
  two-stage synchroniser on ``clk_tx``, reset by ``rst_n`` only. Its output,
  ``isolate_tx``, is a ``clk_tx`` level that rises two or three ``clk_tx``
  edges after the write of CONTROL and falls as many after the bit clears.
  Only the core soft reset needs it: the transmit reset resets the
  transmitters and the flush request themselves. No logic stands ahead of
  the first stage (a first form that joined CONTROL[1] there, masked by
  ``test_mode``, could glitch and was rejected by the sign-off's crossing
  check, run record ECO 1, sign-off SE1); in test mode CONTROL's bits do not
  set (R17 below), and the read sides take ``rst_n`` alone.
* Each link transmitter takes its queue as empty while ``isolate_tx`` is
  high: no tag and no data at the head, no read, and the empty flag it gives
  the slot timer is raised. A cell being sent then stops (the rest of its
  slot carries scrambled zeros), and the next slot begins with the broken
  framing pattern, as for any cut cell.
* A ``clk_tx`` flop takes ``isolate_tx`` one edge later, and the read sides'
  reset is asserted from it, or from the transmit group flop, and released
  through a reset synchroniser on ``clk_tx``. In a core soft reset the read
  sides therefore clear only at ``clk_tx`` edges and only while the
  transmitters already ignore them; in a transmit reset they clear with the
  transmitters themselves, from the same group flop, as in release 1.7.
  ``rst_n`` still asserts it asynchronously, as it does every reset.
* The transmit queues' storage takes no reset. The write side's clear (on
  ``clk_core``, one core cycle after CONTROL) then changes only the write
  pointer, which reaches the read side through its Gray synchroniser, and
  not the entries, which the read side reads without a synchroniser. The
  pointer cannot be seen on the read side before ``isolate_tx``: the
  synchroniser's input changes a whole core cycle before the pointer's, so
  any ``clk_tx`` edge that takes the pointer's change also takes the
  isolation, and both are seen after the same edge at the latest. In the
  RTL the entries' reset is tied off by a parameter of the queue rather than
  left out: synthesis takes an array written without an asynchronous reset
  as a memory and names its flops by entry and bit, unlike the entries of
  the queues that keep their reset.
* Since the entries run through the core reset, the write side stops
  writing them from the edge that sets CONTROL[0], one edge ahead of its
  clear: the transmit fetch's write enable takes CONTROL[0] as it already
  takes CONTROL[1] for a transmit reset. The clear of the write pointer and
  of the fetch an edge later then reaches no entry's enable or data: late
  in a cycle (on the ECO's layout, run E1, 4.020 ns after the next edge's
  setup at slow), it could have written an entry that the transmitter still
  reads before the isolation (design review, case R21).
* The host transmit output side keeps its reset as before: the whole of its
  ``clk_tx`` side clears together and nothing running reads it.

A transmit reset alone resets the transmitters, the slot timer's flush
request and the queues' read sides from its group flop at once, as in
release 1.7; everything that reads a read side is cleared by the same flop,
within the skew between the two reset nets.

After a core soft reset the read side leaves reset three ``clk_tx`` edges
after the isolation ends (the reset flop and the two stages of its
synchroniser), after a transmit reset two edges after the group flop falls,
and with both after the later of the two; it finds its queue empty, and
cells written meanwhile are read in order once it is out. The new crossing
is the synchroniser from CONTROL[0] into ``clk_tx``; the read sides' reset
synchroniser takes the transmit group flop as the other reset
synchronisers do. The new flops (two synchroniser stages, the reset flop
and the two stages of the read sides' reset synchroniser, five in all) are
on ``clk_tx`` and are stitched into the scan chains like every other flop.

Test mode (R17). CONTROL's soft-reset bits do not set while ``test_mode`` is
1: a write of CONTROL in test mode changes nothing. Soft resets reset
nothing in test mode already, so the isolations that follow CONTROL (core,
transmit and host receive) now stay off there too, and no gate is left that
a CONTROL write could close without a reset.

SPI input constraints. The func constraints time ``spi_mosi`` and
``spi_cs_n`` from the falling edge of ``spi_sclk`` (40 ns after it, 10 ns
before the sampling edge), with the 0 ns minimum on the rising edge, as the
interface specification gives in section Timing at the pins; the flow, the
sign-off and the hand-off views read them. Release 1.7's constraints timed
the maximum from the rising edge, a 60 ns budget.


Floorplan
=========

Die and core
------------

The pad ring takes 320 um from the die edge to the core side of the pads:
70 um seal-ring offset, 70 um bond pad and 180 um pad. Between the pads and
the core 31 um are left for the core power ring. The ring itself takes 25.5 um
(4.5 um offset and two 8 um lines 5 um apart), and the 5.5 um left to the
pads is over the 5 um that TM2.bR asks between wide TopMetal2 lines. The die
side is therefore the core side plus 702 um.

A pad site is 80 um wide and the corner cells are 180 um square, so a side
holds ``floor((D - 640) / 80)`` sites for a die side ``D`` in um. The largest
side carries 24 pads and 25 sites are planned, which needs a die of at least
2640 um.

The core is sized from the first synthesis so that utilisation is 53 %, where
utilisation is standard-cell area (without fill and decap) plus SRAM area over
the whole core area, keep-out included. This is the same figure that sign-off
reports as ``utilisation_pct``. With the SRAMs at 1,130,904 um2:

    core side = sqrt((standard-cell area + 1,130,904 um2) / 0.53)

At the planned 31,000 cells and about 28.5 um2 per cell (884,400 um2), the
core side is 1950 um and the die 2700 um, with 25 sites a side. Leaving the
0.09 mm2 keep-out out of the core area would make the same layout read 51.7 %.

The floorplan stage sizes the core from the synthesised cells and their scan
twins, grown by the 29.8 % that the closing run R4 grew from the floorplan
(884,364 um2 of cells and 161,525 um2 of scan growth) to the routed layout
(1,357,411 um2). A 53 % core then needed a die of 2887 um with a 360 um pad
ring each side, over the die-area goal of 8.25 mm2 (2872 um a side), and the
changes after release 1.7 need more. The core is then the largest that fits, and it ends before the last
TopMetal2 strap if that strap would come within 5 um of the core ring
(TM2.bR). In run R4, with a 50 um margin to the pads, that core was 2125.92 x
2124.36 um and read 55.1 %. A 40 um margin gave 2151.84 x 2150.82 um, where
release 1.7 read 53.22 % and the changes after it 53.83 % (run R22); the
31 um margin gives 2169.60 x 2169.72 um (run R24).

Rows and channels
-----------------

Macros are grouped by data flow so that only queue words and a few control
nets cross a row of macros: the ingress group in the north half, the egress
group in the south half. The figure shows the first floorplan for a 1950 um
core.

::

   north pads: SPI, VSS, clk_core (centre), clk_tx, cycle_start, rst_n, test
  +--------------------------------------------------------------------+
  |          cal_ram0 (pins S) | trunk | cal_ram1 (pins S)   | keep-out|
  |                                                          | 300x300 |
  | W        ingress channel: seg, iqm, calendar, spray, txfetch, regs |
  | I/O                                                              E |
  | band cbuf_ram0 (pins N)     | gap |  cbuf_ram1 (pins N)        I/O |
  | link rbank_ram0 (pins S)    | gap |  rbank_ram1 (pins S)      band |
  | 0, 1     egress channel: ftab_ram, deframers, reseq, eqm,      host|
  |          host_tx core side                                         |
  |      rbank_ram2 (pins N)    | gap |  rbank_ram3 (pins N)           |
  |                 south I/O band: links 2 and 3                      |
  +--------------------------------------------------------------------+

.. list-table:: Rows from north to south (1950 um core)
   :header-rows: 1
   :widths: 30 20 50

   * - row
     - height (um)
     - note
   * - ``cal_ram0``, ``cal_ram1``, R0
     - 191.34
     - either side of a 100 um gap at the centre, pins facing south
   * - ingress channel
     - about 450
     - 40 um halos on both sides
   * - ``cbuf_ram0``, ``cbuf_ram1``, MX
     - 191.34
     - pins facing north
   * - ``rbank_ram0``, ``rbank_ram1``, R0
     - 191.34
     - back to back with the cell buffers, pins facing south
   * - egress channel
     - about 450
     - ``ftab_ram`` at its west end, pins facing the channel
   * - ``rbank_ram2``, ``rbank_ram3``, MX
     - 191.34
     - pins facing north; the south halo lies in the I/O band
   * - south I/O band
     - 120
     - links 2 and 3

The four macro rows take 765 um and the south band 120 um. Four 40 um halos
take 160 um, which leaves 905 um for the two channels. Across the core, two
784.48 um macros and two 120 um bands take 1809 um, so the gap between the
macros of a row is 141 um; halos may lie in the bands beside a row. The
calendar row spans 933 um at the centre and ends 208 um short of the
keep-out.

SRAMs are placed horizontally only (R0 or MX), because their supply pins run
upright on Metal4 and are crossed by Metal5 straps. A macro row blocks every
vertical signal layer, and Metal5 runs horizontally, so a net crosses a row
only through a gap. The gaps carry the clock trunk, the north-pad nets and
the queue words of links 2 and 3; nothing else needs to cross a row. Soft
placement blockages sit at the channel mouths.

I/O bands about 120 um deep along the west, south and east edges hold each
interface's pad-side logic and clock monitors. Macro halos may lie in a band
beside a row, logic only beside a channel.

The halo is hard on the three sides of a macro without pins. Along the pin
edge a strip at least 40 um deep (47.36 um at the reassembly banks and the
flow table) is a fence for the cells on the macro's pins: its wrapper's pin
registers and read-data flops, the ties and the antenna diodes. The strip's
depth follows from those cells' area at a fill of 0.45. The fences are made
after global placement, with those cells held beside their pins while the
rest is placed (record ``runs/pin_edge_placement.rst``). Clock buffers of the
fenced cells, and buffers and delay cells that the later stages put on the way
to a macro pin, join the fence too, a whole string of them: a cell of such a
string left out is placed beyond the fence, and at ``rbank_ram1``, whose fence
lies above the flow table's, that was 240 um from its pin (run R17; record
``runs/closing_r18.rst``).

Keep-out
--------

The 300 x 300 um area at the core's northeast corner is kept for the process
and temperature monitor of the next revision. It has a hard placement
blockage and a routing blockage on Metal1 to Metal5. Only the TopMetal1 and
TopMetal2 grid straps cross it.

Clock tree
----------

``clk_core`` enters at the north centre. A hand-placed trunk of double width
and spacing runs from the pad to the core centre through the gap between the
calendar macros and the gap of the middle rows. At its end the clock splits
into a branch for the clock gates and a register branch, and the register
branch into four regions: the west and east halves of the two tall logic
bands, north and south of the middle SRAM rows. Each region has a buffered
feeder from the trunk's end and a tree of its own built inside it, and the
feeders are evened out by delay buffers once the trees stand; flops in the
channels and the centre gap join the nearest region. One tree over the whole
core (run R1) put branch points on the SRAM rows and fed the far half of the
south band over long repeated wires, 0.95 ns late. The tree builder works
below each region's root with a fanout of at most 8, the kit's Liberty limit,
and any clock net it leaves above that limit is split by position into
groups of eight. Gated branches are evened out by delay buffers ahead of the
quicker gates. SRAM clock pins are taken off the tree during clock tree
synthesis and attached again at a tap chosen for early arrival within the
skew budget. Their internal delay differs from a flop's, and an early clock
helps both the read path and the SRAM input hold of 0.85 ns (address) to
1.08 ns (data) at the slow corner.

``clk_tx`` has its own tree. Each link's forwarding gate takes its clock from
the leaf that clocks the link's ``tx_data`` flops, so that clock and data
leave the core together. The output pad rises about 0.5 ns slower than it
falls into the board load, so a falling data bit would leave ahead of the
forwarded clock's rising edge; delay cells ahead of each transmit data and
frame pad (three at the host pins, four at the links) keep the hold at the
pins. Receive clocks and ``spi_sclk`` have local trees only. The SPI output
flop is clocked from the clock mux itself, ahead of the SPI tree, and sits
with its inverter beside the ``spi_miso`` pad, since the pin has 7 ns from
the falling edge to the board's 40 ns window. Registers on port paths stay
within 300 ps of their clock's mean arrival, so ``rst_n`` and
``cycle_start`` are captured at the balanced latency and their hold is met
by delay on the data side. The test clock mux of the transmit clock stays on
the ``clk_core`` pad's net, so that in scan shift the transmit flops come
about as late as the core flops.

Power grid
----------

The core ring on TopMetal1 and TopMetal2 is joined to the supply pads.
TopMetal1 straps run vertically and TopMetal2 straps horizontally over the
whole core, the keep-out included, with Metal1 follow-pins in the rows. The
rows end 2 um short of each SRAM, whose abstract blocks no Metal1, so that no
follow-pin crosses a macro. Each
SRAM row gets Metal5 straps that cross its Metal4 supply pins and are joined
up to TopMetal1. Static IR drop is held to 3 % per rail, fed from the real
supply pads, and DC current density to the technology LEF's limits.
TopMetal2 lines wider than 5 um keep 5 um from a neighbour that runs beside
them for more than 50 um (the kit's rule TM2.bR); this holds for straps and
rings and is measured on the final layout by a project script. Fill and the
seal ring are added to the GDS.


Pad list and bonding
====================

The chip has 82 pads: 40 for the links, 20 for the host, 4 for SPI, two
clocks, reset, cycle start, two test pins, and three each of VDD, VSS, IOVDD
and IOVSS. Outputs use 30 mA pads because they drive 10 pF.

.. list-table:: Pads per side
   :header-rows: 1
   :widths: 12 48 20 20

   * - side
     - interfaces
     - supplies
     - pads
   * - west
     - links 0 and 1
     - VDD, VSS, IOVDD, IOVSS
     - 24
   * - south
     - links 2 and 3
     - VDD, VSS, IOVDD, IOVSS
     - 24
   * - east
     - host
     - VDD, IOVDD, IOVSS
     - 23
   * - north
     - SPI, ``clk_tx``, ``clk_core``, ``rst_n``, ``cycle_start``, test
     - VSS
     - 11

Each core supply has pads on three sides and every side has a core supply pad.
Each interface's pads are contiguous with its clock in the middle of its data.
On the west and south sides VDD and VSS sit between the two links, and IOVDD
and IOVSS at the two ends of the side. On the east side IOVSS and VDD sit at
the south end and IOVDD at the north end. The pads of every side are spread
evenly between its corners, so ``clk_core``, the middle one of the eleven
north pads, is at the centre of the north side with ``clk_tx`` beside it.

The package is an 84-pin QFN with 21 pins a side. The pin numbering, the
pads bonded round the corners and the two pins left unconnected are given
pin by pin in the pad list and bonding plan, whose table is checked against
the final layout.


Budgets
=======

Rates
-----

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - path
     - rate
   * - host port
     - 8 bits at 100 MHz, 0.8 Gb/s each way
   * - one link
     - 4 bits at 100 MHz, 0.4 Gb/s; one cell per 128-cycle slot of 1.28 us
   * - four links
     - 1.6 Gb/s each way, of which 1.4 Gb/s is payload (56 of 64 bytes)
   * - cells to the fabric
     - at most four per slot, one per 320 ns

A host frame of ``L`` payload bytes takes ``L + 2`` cycles of 10 ns (flow
byte and idle cycle included) and needs ``ceil(L/56)`` cells. The fabric keeps
up when ``32 * ceil(L/56) <= L + 2``. That holds for 30 to 56 bytes and for 62
bytes and more; frames of 1 to 29 and 57 to 61 bytes arrive faster than four
links can carry them, and only the 128-cell ingress buffer absorbs a burst of
them. A workload that measures the sustained rate therefore uses frames of
62 bytes or more.

Cell timing
-----------

A slot is 128 ``clk_tx`` cycles, 1.28 us or 147.2 core cycles. The core moves
one nibble per cycle into each link's transmit queue, so a cell of 128
nibbles takes 128 of the 147 core cycles of a slot, and likewise one nibble
per cycle out of each receive queue. The core is 15 % faster than the
interfaces (115 MHz against 100 MHz), which is the slack on every queue.

Per slot the cell buffers see at most 32 reads (four cells of eight words)
and about 18 writes (a host cell every 64 core cycles), 50 accesses in 147
cycles over two RAMs. Each bank sees at most 8 deframer writes per slot, one
every 16 nibbles, and the host transmit side reads 8 words per 64 core cycles.

Calendar latency
----------------

The calendar path is at most five core cycles from SRAM read to slot grant,
counted in clock edges from the one that registers the entry's address at the
RAM's pins:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - stage
   * - 0
     - address registered at the calendar RAM's pins
   * - 1
     - RAM read
   * - 2
     - entry registered at the RAM's output
   * - 3
     - conflict check: for each link the ``N_FQ``-way occupancy select, the
       four link compares and the priority pick, with the reservation counts
       updated in the same cycle for the next entry
   * - 4
     - idle links handed to the sprayer, class picked
   * - 5
     - grant written into the link's grant queue

The conflict check must fit in one cycle of 8.695 ns less 0.261 ns of setup
uncertainty. The engine reads one entry per cycle, so a whole calendar takes
4.5 us of engine time against 655 us of slots, and it waits at the lead
limit almost all the time. LEAD = 4 slots: a grant must reach the transmit
fetch about one slot before its cell goes out (eight buffer reads, the
queue crossing and the 200 ns lag of the core's slot copy take under 60 core
cycles), and the rest is margin. After a restart the first granted cell goes
out at the latest in slot LEAD + 1 counted from the slot boundary at which the
transmit side restarts (the boundary after the end of a reset, or the boundary
that a timer move makes), so its slot starts at most 6.4 us after that
boundary.

Flow table and time-outs
------------------------

The resequencer makes two flow-table accesses per committed cell, at most
eight per slot from four links, and the segmenter about two per cell. An SPI
read therefore waits at most about 10 cycles for the pipeline and 3 for the
data, well inside the 800 ns of the dummy byte.

The resequencer time-out is 2048 core cycles (17.8 us), longer than the
largest skew between a flow's cells on different links (LEAD plus two slots,
7.7 us). The reassembly context time-out is 131,072 core cycles (1.14 ms),
longer than one calendar cycle (655 us), because a scheduled flow that owns
one slot per cycle receives one cell per cycle.

Clock and area
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - budget
     - figure
   * - core clock
     - 115 MHz at the slow corner with OCV; 8.695 ns against 6.4 ns SRAM
       clock to output leaves 2.0 ns for the output register
   * - ``clk_core`` tree
     - insertion delay at most 3.5 ns from the pad, skew at most 0.6 ns
       across flops and SRAM clock pins
   * - hold buffers
     - under 8 % of standard-cell area
   * - utilisation
     - 53 %, keep-out included in the core area
   * - IR drop
     - 3 % per rail
   * - standard cells
     - about 31,000, with ``N_FQ`` set from the first synthesis

N_FQ sizing
-----------

``N_FQ`` moves the size most: each scheduled queue adds its head, tail and
count flops in the ingress queue manager and a port of the calendar's
occupancy select. It is set to the allowed value (32 to 128) whose synthesis
comes nearest 31,000 standard cells.

.. list-table:: N_FQ sizing (flow synthesis, ``make synth``; cells without pads, SRAMs, buffers and ties)
   :header-rows: 1
   :widths: 30 20 25 25

   * - synthesis
     - ``N_FQ``
     - standard cells
     - flip-flops
   * - first
     - 64
     - 50,123
     - 11,347
   * - second
     - 32
     - 44,378
     - 10,486
   * - chosen
     - 32
     - 44,378
     - 10,486

Each scheduled queue costs about 180 cells (50,123 less 44,378 over 32
queues), and the rest of the design is about 38,600 cells, so even the smallest
allowed value lies 43 % above the 31,000-cell estimate. ``N_FQ`` is 32, the
allowed value nearest the estimate. The excess sits mostly in flip-flop
storage that the plan keeps in flops: the ingress next-pointer array and
per-queue state, the reassembly contexts and bank bitmaps, the transmit
fetch word buffers and the link FIFOs. Every IHP flip-flop carries a reset
pin, and ABC's delay mapping adds gates beside them. Both counts come from
``flow/synth.tcl`` at the commit that set ``N_FQ`` to 32.


RTL freeze
==========

The RTL was frozen at commit b13112f, on which the first full pass (clock
tree, routing, GDS and sign-off in both modes) was made. From the freeze on,
an RTL change needs a reason from a sign-off report, a review or a failing
test, and its commit names that reason. Closure fixes go into ``rtl/``
directly. The changes after release 1.7 (section Changes after release 1.7,
and the last rows below) were first made as ECO 1 on release 1.7's final
database, patches in ``eco/`` with a sign-off configuration of their own
(run record ECO 1); they are now in ``rtl/``, and the chip is laid out
again from it.

Three behaviours at the ports differed from the interface specification on
the frozen RTL, and the bench had carved them out. The bench was first made
to check each rule in full and seen to fail, and each was then closed in the
RTL or, where the rule could not hold for the product, in the specification
and the model with its reason.

.. list-table:: Changes after the freeze
   :header-rows: 1
   :widths: 34 36 30

   * - change
     - reason
     - run or test that showed it
   * - The transmit fetch makes no dequeue of the queue dequeued in the
       previous cycle (the turn stays with the waiting link); the queue
       manager's dequeue bypass is removed (section Ingress dequeue)
     - setup -1.141 ns at slow, 237 endpoints, from the popped cell number
       through the next-pointer read to the fetch and back
     - sign-off run S3 (``runs/signoff_third.rst``); the assertion
       ``dequeue_after_pop`` in every bench run
   * - A release flop per core unit after each ``clk_core`` reset
       synchroniser, bypassed in test mode (section Reset distribution)
     - recovery -0.47 ns over the core reset trunk, which spanned the core
       from one synchroniser output
     - sign-off run S3
   * - Host transmit reads a last cell only to its last payload word and
       hands the frame back then; a new egress head is tested for release as
       its header is read
     - the next ready frame followed 5 to 12 idle cycles after last cells of
       30 bytes or fewer, where the specification asks for one
     - ``dr02`` bank-fill train: frame 23 left 80 ns after the frame before
       it
   * - Specification and model: behind a one-cell frame of fewer than 30
       bytes the next frame starts within 32 cycles of that frame's start
     - the next frame's place is read from the short frame's last header, so
       one idle cycle cannot be met; 32 cycles a cell is the links' delivery
       rate
     - ``dr02``: frame 69 left 40 ns after a 2-byte frame; now at most 7
       cycles start to start
   * - The egress queue manager counts a lost first cell in 0x1C; the
       resequencer's lost-frame report carries no cell flags
     - frames wholly dropped at full banks were not counted
     - ``dr02``: counter 0x1C read 2, expected 3
   * - The egress queue manager keeps a discard bit per flow, so a frame
       that lost its start counts once
     - frames whose first cell was lost in a resequencer skip were not
       counted
     - ``dr05``: counter 0x1C read 1, expected 11
   * - Specification and model: a line-rate run of 6 frames under 10 bytes
       is taken whole and stamped at most 30 ticks late; longer runs overflow
       the 16-entry receive queue
     - the old text promised buffering for as long as the 128 ingress cells
       lasted, which the cell buffers' write rate (8 words a cell) cannot
       give
     - ``dr03``: a 40-frame run lost frame 36; in a run of 10 one-byte
       frames a stamp came 12 ticks after its first byte, where 8 were
       allowed
   * - The egress queue manager registers the control's free request and
       cell before the shared free port, so a cell that an operation frees
       is free one cycle later; the flows of the 16 contexts are compared
       with the incoming flow in the idle cycle that loads the operation
     - setup -1.268 ns at slow, 26 endpoints, from the operation's flow
       through the 16 flow compares, the operation decode and the
       256-position free decode into the free map; -0.391 ns (32 endpoints)
       and -0.195 ns from the operation's flow and first flag into the
       contexts' last cells
     - sign-off run S4; the assertions ``match_current``,
       ``control_free_spaced`` and ``host_free_taken`` in every bench run
   * - The ingress queue manager registers the successor of a dequeued
       cell and moves the head a cycle later; a dequeue of that queue
       meanwhile takes the registered successor (section Ingress dequeue)
     - setup -0.476 ns at slow, 56 endpoints, from the popped cell through
       the 128-way next-pointer read into the heads of all queues
     - sign-off run S4; ``make iqm-check``, which fails without the
       forwarding of the successor and without the cancelled move of a
       refilled queue
   * - The SPI core side registers the register file's read data in every
       cycle and loads the held read data and sends the acknowledge one
       cycle after the access (section Clocking)
     - setup -0.321 ns at slow from the held SPI address through the
       register file's decode and read multiplexer into the held read data
     - sign-off run S4; the assertion ``rdata_with_ack`` in every bench run
   * - ``rst_n`` no longer resets the SPI frame logic (``spi_cs_n`` only, as
       the interface specification's Resets section says), and the held read
       data resets to all ones
     - a read that ``rst_n`` met returned 0, where the specification allows
       the register's value or all ones
     - bench run ``reset_cases`` (its SPI read sweep failed 12 of 12 before
       the change and passes after it)
   * - The egress queue manager registers each context's time-out compare
       (age at or over the time-out, time-out not 0) from the next age and
       the next time-out, which the register file gives while a write to
       EGRESS is taken, so the flag equals the compare in every cycle
     - setup -0.128 ns at slow, 101 endpoints, from the context time-out
       register through the 16 age compares, the time-out search and the
       256-position flow decode into ``flow_dropping``
     - sign-off run S7; the assertion ``expired_current`` in every bench
       run
   * - Specification: the receive clock monitors start in the lost state
       after ``rst_n`` (the design does; the text said present)
     - no receive path is released on a clock that has not been seen since
       reset, and STATUS[9:5] says so
     - the analysis of surviving mutant 6 (its rst_n term is covered by the
       monitors' start state); no test was written: with a running clock the
       two readings differ for its first 64 cycles after ``rst_n`` (about
       0.64 us), which only an SPI read in a frame running across ``rst_n``
       can see
   * - The calendar engine stops when CALENDAR[0] is cleared and starts
       again at the current slot plus LEAD when it is set, as after a flush;
       specification: a pause of any length loses no cell
     - written 0 and 1 back to back, CALENDAR[0] let the engine resume at its
       old read point, five slots behind, where it read the entry of the slot
       in progress: its cells were late, the transmit side restarted and a
       frame was lost. The specification said nothing of a pause, and the
       bench had kept the engine off for more than LEAD + 1 slots
     - found by a probe of surviving mutant 4 (a scratch bench, not kept);
       bench run ``dr06``, calendar pause phase: "frame 4 did not leave the
       host port within 40000 ns" before the change, every frame delivered
       and no late cell after it
   * - The flush request's ``clk_core`` synchroniser takes ``rst_n`` only,
       and its input is held raised while CONTROL[1] is set. The transmit
       fetch ignores the transmit queues' full flags and the host transmit
       core side its byte queue, and each link's late-head level is not
       passed to the core side, while CONTROL[1] is set
     - design review, case R10: the transmit soft reset's clear reached
       ``core_flush``, the cell buffer port and 911 running registers in mid
       cycle, 774 of them after the next edge's setup at slow (R11, worst
       -3.107 ns)
     - ``make measure-reset-assert`` on the placed database (wire estimates
       only): no running register reached at three corners, where 911 were
       before; on the routed layout of the closing run R17 with the
       sign-off's parasitics the transmit soft reset passes at three corners;
       bench runs ``reset_soft`` and ``reset_cases``
   * - While CONTROL[0] is set the register file grants neither the
       segmenter nor the resequencer a flow-table access, reads the shadow
       port, the link lock bits and the counter events as in reset, and the
       calendar engine's swap terms are ignored until the engine leaves
       reset (design review, cases R9, R14 and R15)
     - the core units clear in mid cycle an edge after the bit rises, and
       their clears reached registers that the core reset keeps running
       after the next edge's setup: 156 ends, 124 late at slow on R11, worst
       -3.188 ns (flow-table pin registers, SPI read data, copy select)
     - ``make measure-reset-assert`` on the repair-stage database (wire
       estimates only): no running end for the core soft reset at three
       corners, and none on the routed layouts of the closing runs R17 and
       R18 (the check at ``rbank_ram1``'s enable pins missed at slow in R17,
       -1.478 ns, behind a hold delay cell placed beyond the pin-edge fence,
       and passes in R18, +1.264 ns, after the flow's fix); the bench runs of the function groups; ``make
       isolation-check`` (the grants and the values read while CONTROL[0] is
       set, RTL only)
   * - The segmenter ignores the host receive queue (empty, flush, no pop)
       from the edge at which CONTROL[7], the lost host clock or CONTROL[0]
       rises, one edge before the host group flop clears the queue's read
       side, which keeps its asynchronous reset
     - the asserting edge of the host receive reset and the lost host clock
       reached 329 running registers of the segmenter and the queue manager
       after the next edge's setup, -3.482 ns at slow on R11 (design review,
       case R11)
     - ``make measure-reset-assert`` on the placed database (wire estimates):
       no running register reached by either event at three corners, and on
       the routed layout of the closing run R17 both events pass at three
       corners; bench runs ``reset_soft``, ``reset_sweep`` and
       ``reset_cases``
   * - Calendar pin registers without reset; the SPI request toggle on the
       SPI core side's reset; the transmit queues' read sides cleared from
       ``clk_tx`` behind an isolation, their entries without reset and the
       write side stopped by CONTROL[0]; CONTROL's soft-reset bits held in
       test mode (section Changes after release 1.7)
     - design review, cases R8, R13, R16, R17 and R21
     - ``make measure-reset-cases`` (R8 and R16), the soft reset assertion
       check (R21), bench case ``r13`` in ``reset_cases``, ``r16`` in
       ``reset_soft`` and ``r17`` in ``contexts``, each failing on release
       1.7 (run record ECO 1)
   * - The resequencer frees a cell whose flow and number are already held
       as a copy; a skip never moves the expected number past a number that
       is held
     - a second copy of a held cell was held too; after the first was
       delivered, the second's time-out made a skip that moved the flow's
       expected number 15 ahead and discarded its next cells
     - bench case ``reseq_copy`` (run ``reset_hard``): frame 2 of flow 200
       not delivered, 0x1B counted one skip, expected number 17, before the
       change; passes after it
   * - The resequencer counts a held cell's age in core cycles from its
       hold, to 2048; with the table full a flow skips as soon as one of its
       held cells has waited 256 cycles
     - the age counted ticks of a free-running 128-cycle prescaler, so with
       the table full an entry timed out 129 to 256 cycles after its hold,
       and the lowest such entry's flow skipped, although another flow's
       cells had waited longer; the skipped flow's late cell, one slot
       behind, was then discarded and its frame lost
     - bench case ``reseq_full_age`` (run ``reset_hard``): before the
       change a frame of flow 242 (``f``) never left the host port while
       the next did; passes after it
   * - The egress queue manager times a context out at the age tick after
       its age has reached the time-out (an overdue flag per context)
     - the context expired N - 1 to N units after its last cell, where the
       interface specification gives N to N + 1
     - bench case ``context_timeout`` (run ``reset_hard``): a frame with
       cells 0.43 units apart discarded at EGRESS = 1 before the change
   * - TIME_LOAD[16] is the ``clk_tx`` armed flag through its synchroniser
     - the pending bit was the parity of the request toggle against the
       applied copy, so a second write before the load read 0
     - bench case ``load_pending`` (run ``reset_hard``): TIME_LOAD read
       0x0000ee96 after a second write before the change
   * - The slot start that a timer move makes, and the one after it while
       the move's flush waits, neither send nor count the head of a
       transmit queue
     - cells fetched for the old slots were counted as late at the move
     - bench case ``move_late`` (run ``reset_hard``): registers 0x13 to
       0x16 read 4, 7, 8 and 6 after the timer moves, before the change
   * - The transmit fetch dequeues a link's grant only when no other
       link's head grant is for an earlier slot, decided a cycle ahead in a
       register (four flops)
     - a link idle in the slot before took its grant for a later slot
       ahead of a link still fetching, so one flow's older cell left in the
       later slot (interface specification, sections Calendar and
       Resequencer)
     - bench case ``slot_order`` (run ``reset_sweep``): 10, 6 and 1 pairs of
       one flow's cells out of slot order in its three loads before the
       change, none after; the assertion ``dequeue_in_slot_order``
   * - The ingress queue manager counts a cell against its queue from its
       allocation; the enqueue finds linked cells from the count less the
       allocated cells not yet enqueued (a four-entry list)
     - a cell allocated and still being written was not counted, so a queue
       took 33 cells
     - bench case ``queue_limit`` (run ``reset_sweep``): 7 of 40 one-cell
       frames refused, expected 8, before the change; ``make iqm-check``;
       the assertions ``pending_room`` and ``enqueue_in_order``
   * - Host receive queue of 32 entries
     - with the transmit fetch reading the cell buffer at its full rate a
       cell takes up to about 11 core cycles, and a run of six short frames
       overflowed the 16-entry queue
     - bench case ``short_run_busy`` (run ``reset_sweep``): the fifth frame
       of a run never reached the host before the change; the change costs
       setup at slow in run R20 (the read multiplexer into the segmenter,
       ``runs/closing_r20.rst``)
   * - The transmit fetch finds its turn and the queue it names without
       the transmit flush, which stops a dequeue only at the select; each
       link's head queue is decoded beside the turn and the queue manager
       reads the head through the decoded queue; the calendar registers
       each grant FIFO's head (section Ingress dequeue). No port sees a
       difference: without the flush every term is as before, with it
       nothing found is used, and the head register equals the entry at
       the read pointer whenever the FIFO holds a grant
     - setup at slow -0.774 ns in sign-off S24 (123 endpoints) from the
       slot timer's flush register through its fanout, the round robin, the
       queue number and the head multiplexer into the fetch's cell number
       registers; on the placement of that RTL -0.645 ns there and
       -0.609 ns at the queue counts, and after the flush change alone
       -0.216 ns, from the grant FIFOs' read pointers through their head
       multiplexers
     - run R25 (``runs/closing_r25.rst``); the assertions
       ``dequeue_decoded`` and ``head_is_entry`` in every bench run; the
       bench and ``make iqm-check``

Protocol models
===============

Two orderings are the main job of the egress side, so both are
model-checked with rumur: the flow-table access pipeline and the
resequencer. ``make model`` builds and runs both (outside CI); each must
finish within five minutes.

``model/murphi/ftab_pipeline.m`` steps the flow-table pipeline cycle by
cycle: two flow IDs, three resequencer and two segmenter read-modify-writes
and two SPI reads or writes, with the three-cycle read latency, the fixed
priority and each client's rule of one read-modify-write at a time. It checks
that no update is lost, that every read sees the latest write of its field,
and that a waiting client is served once the clients above it are done. It
explored 207,032 states in about 11 s on four threads.

``model/murphi/reseq.m`` sends four cells of one flow, in two frames of two,
over two links that keep their own order but may lose cells, into a
resequencer with a two-entry table and hold and late windows scaled to
sequence numbers modulo 16. It checks that cells are delivered in order and
at most once, that every frame built at egress is whole, that the state
never deadlocks, and that without loss, an early time-out or a full table
every frame arrives. It explored 551 states in under a second. Runs with six
cells, and with eight cells and a three-entry table, gave the same result.

What had to be decided, now in the interface specification:

* Each writer changes only its own fields. With whole-word writes the model
  loses a segmenter update and an SPI write of the release offset (the DR-04
  case).
* Each client starts a read-modify-write only after its previous write-back
  has been granted. A resequencer with two read-modify-writes in flight and
  no forwarding loses an update.
* A pipelined resequencer, if one is ever wanted, needs the value of the
  latest earlier write of the flow forwarded until two cycles after that
  write's grant. Checked with three in flight: forwarding for one cycle only,
  or from the oldest earlier write, loses an update.
* A skip reports the flow's open frame as lost before it delivers the held
  cells. In the other order the next frame's first cell arrives while the
  old frame is open.
* A cell that finds the table full resynchronises its flow: the open frame is
  reported lost, the flow's held cells are freed and the cell is delivered.
  Order, single delivery and whole frames still hold.
* The late window must reach back at least as far as the hold window reaches
  forward. With it one short, a late cell falls into the resynchronise window
  and is delivered out of order.
* Without the time-out, held cells wait for ever once the missing cell is
  lost.

Each of these came from a counterexample when the rule was left out, and each
is to be a case of the testbench: cells of one flow committed on several
links in consecutive cycles with an SPI write to the same flow, a skip in
mid-frame with the next frame's first cell held, a full reorder table with a
gap, a late copy after a skip, and held cells whose missing cell is lost.

What the models leave out:

* Flow-table fields are small counters, not 8-bit numbers, and the start of
  each operation is free, not paced by cell and frame timing.
* The flow-table clear after ``rst_n`` and every reset are left out.
* The resequencer model has one flow, so the table common to all flows and the
  choice of which flow to skip are not covered.
* Link skew is unbounded but only four cells are sent, so the resynchronise
  window is never reached; in the chip, slot alignment keeps the disorder
  within the hold window.
* The time-out may fire at any time. One that fires while the missing cell is
  still on a link is marked early and excused only from the completeness
  check, as is a full-table resynchronisation.
* Bank-full drops appear as lost cells; abort cells, the context time-out and
  the release rule are not modelled.

=================
Integration notes
=================

beaumaris is a four-link cell fabric interface chip in IHP SG13G2, in an
84-pin QFN with 82 pads. It sits between a line card's switch ASIC (the host
port) and the backplane fabric (four links), and it is configured over SPI.
These notes give what the board and package need: supplies, reset, timing at
the pins, register and test access, and the corner kept for a later monitor.
Pin functions and register behaviour are in the interface specification.
Every pad with its pin, position and cell is in the pad list and bonding plan,
every timing exception with its reason in the timing exceptions table, and
the hand-off files in the hand-off views document.


Supplies
========

The core and the pad ring have separate supplies, and each of the four
supply nets has three pads. Every side has a core supply pad, and each core
rail has pads on three sides.

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 20 24

   * - supply
     - nominal
     - signed off at
     - pad cell
     - package pins
   * - ``VDD``
     - 1.2 V
     - 1.08 V (slow), 1.20 V, 1.32 V (fast)
     - ``sg13g2_IOPadVdd``
     - 8 (west), 32 (south), 57 (east)
   * - ``VSS``
     - 0 V
     -
     - ``sg13g2_IOPadVss``
     - 9 (west), 33 (south), 74 (north)
   * - ``IOVDD``
     - 3.3 V
     - 3.0 V (slow), 3.3 V, 3.6 V (fast)
     - ``sg13g2_IOPadIOVdd``
     - 7 (west), 31 (south), 55 (east)
   * - ``IOVSS``
     - 0 V
     -
     - ``sg13g2_IOPadIOVss``
     - 10 (west), 34 (south), 56 (east)

On the west and south sides the four supply pads sit between the two links'
transmit pads, so the output current returns through the nearest pads. Pins
68 and 80 are not connected.

The sign-off power is 244.8 mW at the typical corner (run S4), averaged
over the whole of the bench's workload run (1.56 ms, with its power-up, two
soft resets and a timer jump). Of that, 142.9 mW is in the pad cells, which drive the
10 pF board loads, and the rest in the core. Taking the pad share from
``IOVDD`` alone, that is about 85 mA on ``VDD`` and 43 mA on ``IOVDD`` on
average. These figures are estimates, because the activity comes from a
simulation without cell delays (so glitch power is left out) and the SRAM
share rests on the kit's Liberty. Static IR drop in S4 is 0.98 % on
``VDD`` and 0.93 % on ``VSS`` against a limit of 3 %.


Power-up and reset
==================

The design adds no order of its own between the core and I/O supplies.
Hold ``rst_n`` low while the supplies come up and until ``clk_core`` and
``clk_tx`` run, then for at least 100 ns more. The input pad cell
(``sg13g2_IOPadIn``) has no pull resistor, so ``test_mode`` and ``scan_en``
must be driven low on the board in operation.

``rst_n`` asserts asynchronously. Its release may come at any time, since
each clock domain takes it through a two-stage synchroniser of its own. The
constraints time it as an input that changes 0 to 3.9 ns after a rising edge
of ``clk_core``. A domain whose clock is not running stays in reset until the
clock runs, so a link whose partner is absent simply comes up later.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 24 30 46

   * - reset
     - minimum length
     - why
   * - ``rst_n``
     - 100 ns low
     - five times the 20 ns that two synchroniser stages need at 100 MHz,
       for the input pad and a release in any phase of the slowest clock
   * - soft resets (CONTROL)
     - exactly 32 core cycles (278 ns), timed inside the chip
     - each queue's pointers on both sides of its clock crossing agree
       before the release
   * - lost receive clock
     - until the clock has run 64 cycles (640 ns at 100 MHz)
     - taken after 16 core cycles (139 ns) with no toggle; the queue
       pointers and any runt edge settle
   * - SPI frame logic
     - ``spi_cs_n`` high for at least 100 ns between frames
     - the frame logic is held in reset while ``spi_cs_n`` is high

After ``rst_n`` rises, each port accepts its first transfer at these times.
A transfer that starts in the first cycle after them is accepted.

.. list-table:: Ready times after ``rst_n``
   :header-rows: 1
   :widths: 22 30 48

   * - port
     - ready
     - note
   * - SPI
     - a frame whose ``spi_cs_n`` falls 100 ns after ``rst_n`` rises
     - a read whose 24th ``spi_sclk`` edge comes before the SPI core side
       leaves reset (17 to 35 ns after ``rst_n`` rises) returns all ones
   * - host receive
     - 300 core cycles (2.61 us)
     - set by the clear of the 256-word flow table; a frame that starts
       earlier is discarded whole
   * - link receive
     - 64 cycles of the link's receive clock
     - cells are then handed on from lock, at the earliest with the 8th
       header (about 10 us)
   * - link transmit
     - the first slot boundary after the release
     - the first header carries the broken pattern; the first granted cell
       goes out at the latest in the slot that starts five slots (6.4 us)
       after that boundary

The calendar RAMs power up undefined and no reset clears them. Software
brings the chip up in this order: it writes the flow configuration, writes
all 512 calendar entries, arms a swap (taken at once while the engine is
off), writes the entries again, sets CALENDAR[0], and then writes TIME_LOAD so
that fabric time becomes valid at the next ``cycle_start``. The interface
specification, sections Calendar and Fabric time and cycle start, gives the
rules. ``cycle_start`` comes from the source of ``clk_tx``, rises once every
65,536 ``clk_tx`` cycles and must be high for at least one ``clk_tx`` rising
edge.

Each domain also has a soft reset in CONTROL, which clears its own logic in
mid-traffic and leaves the rest running. After one, every port behind it is
ready 40 core cycles (348 ns) after the last ``spi_sclk`` edge of the write.
What each reset clears is in the interface specification, section Resets.


Timing at the pins
==================

The figures hold at the package pins, each against the named clock at its own
pin, at every corner. The board must therefore match each forwarded clock's
trace to its data: any skew between them comes out of the windows below.
Every output is specified, constrained and signed off into 10 pF, the
forwarded clocks included. The constraints model each input as driven by a
``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 28 20 52

   * - ports
     - clock at its pin
     - requirement
   * - ``link*_rx_data``, ``host_rx_data``, ``host_rx_frame``
     - ``link*_rx_clk``, ``host_rx_clk``, rising
     - the board changes data 1.0 to 4.0 ns after a rising edge; the chip
       samples it on the next one
   * - ``link*_tx_data``, ``host_tx_data``, ``host_tx_frame``
     - ``link*_tx_clk``, ``host_tx_clk``, rising
     - the chip changes data 0 to 5.5 ns after a rising edge, so it is
       valid at least 4.5 ns before the next one
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk``
     - the master changes them after a falling edge; the chip samples on
       the rising edge
   * - ``spi_miso``
     - ``spi_sclk``
     - the chip changes it within 10 ns of a falling edge, so it is valid
       40 ns before the next rising edge, and holds it past that edge
   * - ``cycle_start``
     - ``clk_tx``, rising
     - changes 0 to 3.9 ns after a rising edge
   * - ``rst_n``
     - ``clk_core``, rising
     - assertion asynchronous; release timed as 0 to 3.9 ns after an edge

Each forwarded clock is ``clk_tx`` passed to its pin and runs whenever
``clk_tx`` runs, also while the chip is in reset. Inside the chip the
forwarding gate of each link takes its clock from the leaf that clocks that
link's data flops, and delay cells ahead of each data pad keep the hold at
the pins. That holds the 0 ns end of the transmit window.

The interface specification lets the master change ``spi_mosi`` and
``spi_cs_n`` up to 40 ns after the falling edge of ``spi_sclk``, which leaves
10 ns to the sampling edge. The func constraints time them that way: the
maximum input delay of 40 ns from the falling edge, the 0 ns minimum on the
rising edge; the hand-off SDC carries the same. In sign-off S24 on run R24
the worst setup slack of the SPI inputs (at ``spi_cs_n``) is +2.048 ns at
slow, +4.073 ns at typical and +5.251 ns at fast.


SPI register access
===================

The SPI port is a mode 0 slave at up to 10 MHz. Each access is one frame of
64 bits with ``spi_cs_n`` low: a command byte (``0x80`` read, ``0x00``
write), a 16-bit word address, a dummy byte that gives the core 800 ns to
fetch read data, and 32 data bits. ``spi_cs_n`` falls at least 50 ns before
the first rising edge of ``spi_sclk``, rises no earlier than 50 ns after the
64th, and stays high for at least 100 ns between frames, so one access takes
a little under 7 us. ``spi_miso`` is 0 outside the data phase of a read. A
read that the core cannot answer because its SPI side is in reset returns all
ones, and a write in that state is dropped.

The registers, the calendar and the flow table are in the interface
specification, sections Register map, Calendar and Flow table. The frame
itself is in section SPI port.


Scan test
=========

The chip has eight scan chains and a shift mode only. With ``test_mode`` = 1
every clock domain runs from the ``clk_core`` pad through its test clock
multiplexer and the reset synchronisers are bypassed. With ``scan_en`` = 1 as
well the chains shift.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - item
     - setting
   * - shift clock
     - ``clk_core`` pad, at most 25 MHz (40 ns), the rate that is signed
       off
   * - chain ``k`` (``k`` = 0 to 7)
     - in at ``host_rx_data[k]``, out at ``host_tx_data[k]``
   * - chain length
     - 1406 or 1407 shift cycles (runs R9 to R11, as the flush measured them)
   * - ``rst_n``
     - held high for the whole shift
   * - scan inputs
     - change 0 to 10 ns after the rising edge of ``clk_core`` at its pin
   * - scan outputs
     - valid 10 ns before the next rising edge and unchanged until it;
       strobe just before the edge
   * - other clock inputs
     - ``clk_tx``, the receive clocks and ``spi_sclk`` are not used; hold
       them low

The tester compares ``host_tx_data[7:0]`` only, and only from the cycle after
each chain's length: before that the outputs carry what the chains held. It
masks every other output. The link transmit data and ``host_tx_frame`` come
from flops that shift with the chains, the forwarded clocks carry
``clk_core``, and ``spi_miso`` follows the SPI frame logic. The remaining data
inputs (``link*_rx_data``, ``host_rx_frame``, ``spi_mosi``, ``spi_cs_n``,
``cycle_start``) are not used by the shift and can be held at any level.

A flush (a pattern through every chain, checked at its output after exactly
the chain's length) runs on the final netlist in ``make measure``. The
project provides no capture patterns, and capture (``test_mode`` = 1,
``scan_en`` = 0) is not a mode that is signed off.


SRAM BIST
=========

The nine SRAMs' BIST ports are tied inactive inside the chip in every mode
(``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` and
``A_BIST_CLK`` at 0, the BIST address, data and mask at 0), and ``A_DLY`` is
tied to 1. No pin reaches them, so there is no memory BIST from the tester.
Both calendar copies (in turn, since SPI reaches the shadow copy and a swap
exchanges them) and the flow table's configuration fields can be written and
read back over SPI. The cell buffers and the reassembly banks
are reached only through traffic.


Keep-out for the monitor
========================

A 300 x 300 um area at the core's northeast corner is kept for the process
and temperature monitor of the next revision. In the layouts of runs R10 and R11 it
spans x = 2211.84 to 2511.84 um and y = 2209.92 to 2509.92 um, in a 2872 um
die with its origin at the southwest corner. It has a hard placement
blockage and a routing blockage on Metal1 to Metal5, so it holds no cell and
no signal wire.

Only the power grid crosses it, as the design plan (section Floorplan,
Keep-out) requires. In run R4 (not counted again in R7) eight TopMetal1 straps run north to south and
eight TopMetal2 straps east to west, each 4 um wide, alternately ``VDD`` and
``VSS`` at 37.8 um spacing. Inside it the only vias join TopMetal1 to
TopMetal2 where straps of one net cross, and nothing reaches below
TopMetal1. The core ring on TopMetal1 and TopMetal2 runs outside its north
and east edges. The calendar RAM ``cal_ram1`` ends 148 um west of it, and the
ingress channel's logic lies to its south.

A next revision may place the monitor there, as a macro of at most 300 x
300 um. It can take its supply from the straps above it through new top vias
and route its signals on Metal1 to Metal5 across the west or south edge. No
pin, register or logic of this revision is reserved for it, and the
TopMetal2 spacing rule (TM2.bR) must be measured again on any strap that is
changed there.


Figures of the final run
========================

The figures below are those of the closing run R18 at commit f28323e and its
sign-off run S18, which ended SIGNOFF PASS; every project measurement passes
as well. The open items are listed in the README, section Closed and open.

.. list-table:: Closing run R18 / S18
   :header-rows: 1
   :widths: 30 22 32 16

   * - figure
     - target
     - result
     - run
   * - ``clk_core`` setup, functional
     - not negative at 8.695 ns
     - +0.117 ns slow, +2.459 ns typical, +3.305 ns fast
     - S18
   * - hold, functional
     - not negative
     - +0.139 ns slow, +0.089 ns typical, +0.032 ns fast
     - S18
   * - setup and hold, scan shift
     - not negative at 25 MHz
     - +1.563 ns, +0.032 ns
     - S18
   * - transmit outputs at the pins, port skew
     - 4.5 ns into 10 pF; 0.5 ns
     - met
     - S18
   * - ``clk_core`` insertion delay
     - at most 3.5 ns
     - 3.130 ns slow, 1.989 ns typical, 1.335 ns fast
     - R18
   * - ``clk_core`` skew
     - at most 0.6 ns
     - 0.483 ns slow, 0.327 ns typical, 0.222 ns fast
     - R18
   * - slew and capacitance
     - Liberty limits
     - no pin over, at every corner in both modes
     - S18
   * - static IR drop
     - 3 % per rail
     - 0.74 % worst (VDD)
     - S18
   * - power, typical, workload run
     - recorded
     - 229.4 mW, of which 142.8 mW in the pads (estimate)
     - S18
   * - die, core
     - square, die at most 8.25 mm2
     - die 2872 x 2872 um, core 2151.84 x 2150.82 um
     - R18
   * - utilisation, keep-out included
     - 53 %
     - 53.22 %
     - R18
   * - host rate, sustained workload
     - at least 99 % of line rate
     - 99.79 %
     - S18
   * - DRC, LVS
     - clean
     - DRC no marker; LVS passes
     - S18
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - S18

=====================================================
Review cases R3 and R8: reset release and assertion
=====================================================

Two cases of the review of the reset distribution (design review, section
Dequeue rule and reset distribution) were left open: R3, synchronisers of one
domain that release a cycle apart after ``rst_n``, and R8, an asynchronous
reset that reaches an SRAM wrapper's enable and address flops at different
times. Both were worked through on the RTL at commit b8aebaa (the RTL and
constraints are unchanged since), and R8 was measured on the routed database of
closing run R11 at that commit. The same measurement found that the asserting
edges of the core, transmit and host receive soft resets, and of a lost host
clock, reach registers that keep running after the next clock edge's setup at
the slow corner. These are cases R9 to R11 of the
design review, and R12 is a fourth case that turned out to be safe. No RTL was
changed.

How the resets reach the SRAM wrappers
======================================

Every pin register of a wrapper (enable, write, read, address, data and mask
flops, one flop per macro pin) takes the wrapper's ``rst_n`` input at its
asynchronous reset pin. The table gives the reset behind each wrapper, from the
RTL and confirmed on the netlist by the script below, and what the interface
specification (section Resets) promises for its contents.

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - wrappers
     - reset (release flop)
     - asserted by
     - contents, as specified
   * - ``cal_ram0``, ``cal_ram1``
     - core group (``reset_release_cal``)
     - ``rst_n``, core soft reset
     - kept by every reset; an SPI write that ``rst_n`` meets lands whole or
       not at all and the entries beside it keep their values (review table,
       section Reset cases)
   * - ``cbuf_ram0``, ``cbuf_ram1``
     - core group (``reset_release_iqm``)
     - ``rst_n``, core soft reset
     - cells lost on a core reset; kept (ingress queues) on a transmit reset
   * - ``rbank_ram0`` to ``rbank_ram3``
     - core group (``reset_release_eqm``)
     - ``rst_n``, core soft reset
     - lost on a core reset; committed cells kept on a link or host receive
       reset
   * - ``ftab_ram``
     - register file group (``reset_release_regs``)
     - ``rst_n`` only
     - cleared after ``rst_n`` (256 cycles); kept by every soft reset

The transmit, link receive and host receive soft resets and the lost clocks
reach no wrapper's reset pin, and the SPI soft reset is a synchronous drop
input of the SPI core side, no reset at all. The core soft reset is launched by a
``clk_core`` flop, ``hold_core`` in ``tfi_clkrst``: it passes the reset
combination, clears both stages of ``u_core_sync`` and then the release flop,
all through clear arcs, so its asserting edge arrives at a time fixed by the
edge that set ``hold_core``. ``rst_n`` comes from its pad through the same
chain and is asynchronous to every clock.

What was run
============

``scripts/reset_assert_spread.tcl`` (``make measure-reset-assert``, one
session per corner) loads the database with the standard-cell Liberty of the
flow platform, the kit's pad and SRAM Liberty, the SPEF and the functional SDC,
as the sign-off's timing runs do (OCV, propagated clocks). It then turns on
timing through the flops' clear arcs, which the timer and the sign-off leave
off. It finds the nine macros by master and walks back from each functional
input pin through buffers and inverters to its pin register or tie. For
``rst_n`` and for each reset group flop in ``tfi_clkrst`` it reports:

* the falling (asserting) edge at each pin register's reset pin, earliest and
  latest. No check of the flop's own applies to it, since the cells' recovery
  and removal checks are on the rising edge and the only falling-edge figure is
  the reset's minimum pulse width, which 32 core cycles meet;
* the same edge at the macro pins, through the pin registers, with the macro's
  setup against the next edge and hold against the edge it follows.

The verdict is taken per reset event. An event is one register that raises
group flops: a CONTROL soft-reset bit in ``tfi_regs`` or the lost flag of a
clock monitor. The script finds them in the logic in front of the group flops'
D pins, and for each it finds the value that sets all of those flops on the
next edge. Twelve events are found:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - event
     - group flops raised on one edge
   * - core soft reset, CONTROL[0]
     - ``hold_core``, ``hold_core_tx``, ``hold_core_rx[0..3]``,
       ``hold_core_host_rx``
   * - transmit soft reset, CONTROL[1]
     - ``hold_core_tx``, ``hold_tx``
   * - receive soft reset of link ``i``, CONTROL[3+i], or its lost clock
     - ``hold_core_rx[i]``
   * - host receive soft reset, CONTROL[7], or the lost host clock
     - ``hold_core_host_rx``

The SPI soft reset, CONTROL[2], raises no group flop and is no event (it is a
synchronous drop input of the SPI core side). A register counts as running in
an event when no group flop of the event clears it. A clock gate counts as
running when one of the registers that it clocks does. For each event the
script times the asserting edge from every one of its group flops to the D pin
of every running ``clk_core`` register and to the enable of every running
clock gate, with the event's source held at its asserting value as a case. The
source was set on the edge before the group flops and stays set for the whole
reset (32 core cycles, or until a lost clock has run 64 cycles), so the case
holds for the edge it follows and the next one. It removes paths that the
source itself blocks, such as a deframer's inputs while its flush input is
high. Registers of other clocks that the edge reaches are counted, not judged,
since they see it at no fixed phase.

The verdict line of an event passes when

* at every wrapper that the event resets, every enable pin (``A_MEN``,
  ``A_WEN``, ``A_REN``) changes between the hold of the edge it follows and
  the setup of the next, and every other macro pin after that hold and before
  the edge after next (the macro's Liberty checks address, data and mask only
  while ``A_MEN`` is high);
* the edge reaches every running register and clock gate within one period,
  with its setup and hold met.

Events raised together (a CONTROL write that sets several bits, or a soft
reset while a clock is lost) need no lines of their own. Their union clears at
least what each of them clears and holds more sources as cases, so a register
that runs in the union runs in one of them and is reached by no more paths
there. The ``rst_n`` lines are figures only.

Commands, from the worktree's root, with the three SPEF files of R11 linked as
``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef`` and ``fast_1p32V_m40C.spef``
in one folder::

    make -f scripts/measure.mk measure-reset-assert MEASURE_THREADS=2 \
        MEASURE_DB=/var/cache/beaumaris/run11/flow/final.odb \
        MEASURE_SPEF_DIR=SPEF_FOLDER MEASURE_OUT=OUTPUT_FOLDER

Each corner takes about four minutes on 2 threads. The target is part of
``make measure`` and of ``make signoff``, and it exits with status 1 at the
slow corner on R11.

The self-test (``make measure-selftest``) runs the script at the typical
corner on a bad input, ``tests/cases/reset_assert_late.sdc``, which makes
every late delay three times as long. The real design passes at that corner.
On R11 the case fails as it should::

    MEASURE reset_assert_one_period typ_1p20V_25C u_core.u_regs.soft_reset[0] enable_setup_slack -5.704 ... limit 0 FAIL
    SELFTEST reset_assert failed as expected

R8: the core soft reset
=======================

Times are from the ``clk_core`` edge at its port. The edge reaches
``hold_core``'s clock pin 2.61 to 2.95 ns later at the slow corner, 1.64 to 1.85
typical and 1.10 to 1.24 fast.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - reset pins, all 8 wrappers (ns)
     - enables, worst setup / hold slack (ns)
     - address, data, mask, worst setup / hold slack (ns)
     - flow table inputs, worst setup / hold slack (ns)
   * - slow
     - 6.03 to 9.24
     - +0.650 / +4.119
     - -1.115 / +3.655
     - -2.377 / +3.029
   * - typical
     - 3.66 to 5.50
     - +3.875 / +2.408
     - +2.906 / +2.124
     - +2.050 / +1.799
   * - fast
     - 2.39 to 3.54
     - +5.538 / +1.531
     - +4.941 / +1.349
     - +4.411 / +1.142

At every corner the enables of all eight wrappers that the core reset reaches
change after the hold of the edge that set ``hold_core`` and before the next
edge's setup. The address, data and mask pins do too, except at
``rbank_ram1`` at the slow corner, where they arrive up to 13.19 ns, 1.115 ns
past the next edge's setup: its pin registers drive 0.16 to 0.21 pF each
through two hold delay cells (``wdata_q[35]``: 1.05 ns from its reset pin to its output, then
1.83 and 1.14 ns). That edge finds ``A_MEN`` already low (slack +0.650), so
the macro does not check those pins there, and they settle 7.6 ns before the
edge after. No edge therefore sees an enable between its two values, and a
write that is in a pin register when the reset asserts is dropped whole.

For the calendar no such write exists. The core soft reset starts with the SPI
write to CONTROL, two core cycles after that write is done, and the SPI port
presents one request at a time: the next needs another 64-bit frame, 6.4 us at
10 MHz, while the reset is over within 40 core cycles (348 ns). The engine only
reads. The core soft reset cannot change a calendar entry, so this half of
R8 holds. The cell buffers and banks lose their contents on a core reset, and a
cell is read only after it has been written whole since.

The flow table is another matter (case R9 below).

R8: ``rst_n``
=============

``rst_n`` reaches every pin register of all nine wrappers. From the package
pin, with OCV between the earliest and latest figure:

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 16 16 16

   * - corner, wrapper
     - reset pins (ns)
     - macro pins (ns)
     - spread (ns)
     - write window (ns)
     - share of the period
   * - slow, ``cal_ram0``
     - 5.73 to 7.20
     - 6.60 to 8.81
     - 2.21
     - 2.40
     - 27.6 %
   * - slow, ``cal_ram1``
     - 6.20 to 7.57
     - 7.24 to 9.16
     - 1.92
     - 1.87
     - 21.5 %
   * - typical, ``cal_ram0``
     - 3.45 to 4.33
     -
     - 1.33
     - 1.47
     - 16.9 %
   * - typical, ``cal_ram1``
     - 3.74 to 4.55
     -
     - 1.15
     - 1.14
     - 13.1 %
   * - fast, ``cal_ram0``
     - 2.22 to 2.77
     -
     - 0.85
     - 0.95
     - 10.9 %
   * - fast, ``cal_ram1``
     - 2.40 to 2.90
     -
     - 0.74
     - 0.73
     - 8.4 %

The write window is the range of macro clock edges, relative to the fall of
``rst_n``, that find ``A_MEN`` and ``A_WEN`` still high (their earlier latest
arrival, plus setup) while an address or data pin has already changed or is
changing (the earliest such arrival, less hold). At ``cal_ram0`` the earliest
address bit (6.60 ns) can clear before the enables (latest 7.94 ns). The other
wrappers' figures are in the log lines; their contents are not kept by
``rst_n`` (the flow table is cleared after it), so only the calendar matters.

This breaks the specification. Failing sequence: software writes
0x1100_0000 to shadow entry 200 (address 0b0_1100_1000) over SPI, with
CALENDAR[2] at 0 so that ``cal_ram1`` holds the shadow copy. In the core
cycle in which ``cal_ram1``'s pin registers hold the write (``en_q`` and
``we_q`` set, ``addr_q`` = 200), ``rst_n`` falls at a phase of ``clk_core``
inside the window, so that the clear of ``addr_q[3]`` reaches ``A_ADDR[3]``
before the next edge while ``A_MEN`` and ``A_WEN`` are still high at it. The
macro then writes entry 192, a neighbour that ``rst_n`` must keep, with a word
whose set bits may be partly cleared; with ``addr_q`` intact and some
``wdata_q`` bits cleared, entry 200 takes a word that was never written. For
an ``rst_n`` at a random time during back-to-back calendar writes the chance is
about the write's one cycle in 6.4 us times the share above, 0.04 % at the slow
corner. The RTL bench cannot show it, since every flop clears at the same
instant there.

RTL change that removes it (not made): the address, data and mask pin
registers of ``tfi_sram_512x32``, and the SPI core side's held address and
write data that feed them, take no reset, so that only the request and enable
flops are cleared by ``rst_n``. A clock edge then sees the write at its own
address with its own data, or no write. What remains is ``A_MEN`` or
``A_WEN`` clearing inside the macro's own setup and hold at one edge (0.50 and
0.32 ns at ``cal_ram0``'s ``A_MEN``, slow), which can leave only the
addressed entry undefined; removing that as well needs the enables cleared by a
clock edge from a synchronised copy of ``rst_n`` instead of at their reset
pins. The flow table is cleared after ``rst_n`` and the other wrappers' contents
are not kept, so they need no change for this case.

Soft-reset assertion by reset event
===================================

A soft reset's asserting edge is launched by a ``clk_core`` flop, so it
reaches the registers that the reset leaves running at a time fixed by a clock
edge. It is an ordinary synchronous path and must meet setup and hold like
one. No run of the flow or the sign-off times these paths, since both leave
the clear arcs off. Results on R11, slowest path to a running register or
clock gate (the worst setup slack, and the count of ends outside one period):

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 16 16 12

   * - event
     - running ends reached
     - slow (ns)
     - typical (ns)
     - fast (ns)
     - verdict
   * - core soft reset
     - 156
     - -3.188, 124 late
     - +1.782
     - +4.357
     - FAIL at slow
   * - transmit soft reset
     - 911
     - -3.107, 774 late
     - +1.482
     - +3.997
     - FAIL at slow
   * - host receive soft reset, lost host clock (two events)
     - 329
     - -3.482, 309 late
     - +1.257
     - +3.797
     - FAIL at slow
   * - receive soft reset or lost clock of each link (eight events)
     - 0
     - none
     - none
     - none
     - PASS

Hold is met everywhere (worst +2.595 ns slow, +1.571 typical, +1.020 fast).
The core soft reset's own wrapper check passes as in R8 above. By unit, slow
corner, worst end in each:

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 14 30

   * - event
     - unit
     - running, late
     - worst setup (ns)
     - at
   * - core soft reset
     - ``u_regs``
     - 121, 89
     - -2.377
     - ``ftab_ram.wdata_q[12]``
   * -
     - ``u_spi``
     - 34, 34
     - -3.188
     - ``read_data[8]``
   * -
     - ``u_cal``
     - 1, 1
     - -2.087
     - ``operating_copy``
   * - transmit soft reset
     - ``u_iqm``
     - 384, 378
     - -3.107
     - ``pop_cell[4]``
   * -
     - ``u_txfetch``
     - 139, 71
     - -3.016
     - ``cell_id[11]``
   * -
     - ``u_seg``
     - 88, 88
     - -2.725
     - ``wr_data[21]``
   * -
     - ``u_cal``
     - 264, 218
     - -1.997
     - ``u_spray.class_more[15]``
   * -
     - ``u_host_tx``
     - 27, 15
     - -1.600
     - ``word_count[2]``
   * -
     - top level (4 cells)
     - 4, 4
     - -1.565
     - ``_79926_``
   * - host receive, lost host clock
     - ``u_seg``
     - 192, 172
     - -3.482
     - ``ftab_addr[0]``
   * -
     - ``u_iqm``
     - 137, 137
     - -3.144
     - ``free_map[88]``

The cell buffers' pin registers are among the late ends of the transmit soft
reset (``cbuf_ram0`` -2.385 ns, ``cbuf_ram1`` -2.292), and the flow table's
among those of the core soft reset (-2.377). Four cases were worked through.

Core soft reset and the flow table (case R9)
--------------------------------------------

The resequencer's and segmenter's flops clear 5 to 8 ns after the edge and
reach ``ftab_ram``'s pin registers through the flow-table arbiter up to
13.31 ns, 2.377 ns past the next edge's setup (``en_q`` -1.675, ``we_q``
-1.903, address -1.5 to -2.1, mask -0.4 to -1.8). Sequence: in mid traffic a
resequencer write-back (mask bits 47:40) to flow ``f`` is granted in the cycle
in which the reset asserts. The next edge can take ``en`` and ``we`` from
before the reset and some address and mask bits from the arbiter's idle values
(address 0, data 0, mask all ones). The flow table then writes zeros into the
release offset and egress queue of a flow whose number has bits of ``f``
cleared. Proposed RTL change: ``tfi_regs`` grants neither client from the
cycle in which CONTROL[0] is set (one cycle before ``hold_core``) until both
units' release flops are out of reset, so that the arbiter's select is
constant while their flops clear. The paths that remain through the
unselected inputs then need a proof or a bench assertion.

Transmit soft reset and the cell buffers (case R10)
---------------------------------------------------

``hold_core_tx`` clears the slot timer's ``u_flush_sync``, so ``core_flush``
rises in mid cycle and reaches the transmit fetch and the queue manager's
buffer port. It reaches the ``cbuf_ram0`` and ``cbuf_ram1`` pin registers
(enable, write, read, address) up to 13.26 ns, 2.385 ns late. Sequence: a
transmit fetch read is presented to ``cbuf_ram0`` while a segmenter write
waits (reads go first). The flush can cancel the read in mid cycle, and the
next edge can take ``we`` = 1 for the waiting write with address bits partly
from the read, so the segmenter's word lands in a queued cell. Proposed RTL
change: ``u_flush_sync`` takes ``rst_n`` only, so that the transmit reset
raises the flush through ``flush_clear`` on ``clk_tx`` and the synchroniser,
and ``core_flush`` changes only at ``clk_core`` edges. The other late ends of
this event (engine and sprayer, transmit fetch, host transmit core side,
queue manager pop) were not traced one by one. Most lie behind ``core_flush``
or behind the transmit queue write sides, which ``u_core_tx_sync`` clears in
the same event, and the run after the change will show what is left.

Host receive soft reset or lost host clock (case R11)
-----------------------------------------------------

The host receive queue's read side (its storage flops too) clears in mid cycle
and reaches ``u_seg`` and ``u_iqm`` up to 14.10 ns (``free_map[88]``,
3.144 ns late, and the segmenter's flow-table address 3.482 ns late).
Sequence: a frame is arriving when the host clock stops. At the next edge the
queue manager's free map and the segmenter's allocation can take different
sides of the change, which loses or doubles a cell buffer slot, and a doubled
slot lets another flow's cell overwrite a queued one. The host receive soft
reset does the same when it is written in mid frame. Proposed RTL change: the
host receive queue's read side takes the host receive soft reset and the lost
clock as a synchronous clear from the group flop, a path timed from one
``clk_core`` edge, and keeps its asynchronous reset for ``rst_n`` alone (which
resets the segmenter and queue manager too), so that the segmenter sees the
queue empty from a clock edge.

Receive soft reset or lost clock of link 3 (case R12)
-----------------------------------------------------

Timed per group flop and without the case, ``hold_core_rx[3]`` reaches five
registers of deframer 3 (``state``, ``miss_count``, ``store``) up to 0.179 ns
late at the slow corner, and the enable of its descrambler clock gate
(``u_scramble_gate``) 0.831 ns late. The gate's enable was not counted in the
earlier figures, which took D pins only. The path runs from the receive
queue's read side, which the group clears, through ``rx_valid`` and
``rx_nibble`` into the deframer. The deframer is not reset by this event but
flushed: its ``flush`` input is CONTROL[6] or link 3's lost flag, the same
register that raised ``hold_core_rx[3]`` one edge before. At the next edge
``flush`` is therefore high, ``accept`` and both clock gate enables are low
whatever the queue shows, and the registers take their flush values (hunt,
position 0, no stored cell). With the source held as a case the timer finds no
path from the group flop to a running register for any of the eight receive
events at any corner. Links 0 to 2 have the same structure with more slack
(+0.231 ns worst). The case needs no change.

What the failing cases break, and what was not worked through
-------------------------------------------------------------

The failing cases break these promises of the interface specification:

* R9 breaks section Resets, core reset ("Registers, counters, calendar and
  flow table are kept"), and section Where requests meet, flow table word ("no
  update is lost").
* R10 breaks section Resets, transmit reset ("The ingress queues are kept"),
  and section Where requests meet, cell buffer RAM ("a waiting write loses
  nothing", "a read and a write never meet on one cell").
* R11 breaks section Resets, host receive reset and lost receive clock (they
  reset only the host input registers and receive queue, and cost only the
  frame in progress), and section Where requests meet, cell buffer RAM ("A
  cell is read only after it has been written whole").

Not worked through:

* the other late ends of the core soft reset. These are the SPI core side's
  read data (34 registers, -3.188 ns), the calendar's operating copy select
  (``operating_copy``, -2.087 ns, kept by section Resets) and the rest of the
  register file's 89 late ends apart from the flow table's pin registers. The
  SPI core side has no request in flight when the reset starts, since the next
  request needs another 64-bit frame. The copy select changes only on a swap
  or an SPI write, neither of which can happen in that cycle. Both arguments
  are plausible but no run or proof shows them;
* the transmit soft reset's late ends beyond the cell buffers, listed above;
* the 63 registers of other clocks that the core soft reset reaches without
  clearing them (crossings, counted only);
* the releases after each reset (case R3 covers those after ``rst_n``), and
  the RTL changes proposed for R8 to R11. None has been made or run. The RTL
  bench cannot show any of these cases, since every flop clears at the same
  instant there.

Standard-cell Liberty
=====================

The figures above, those of R8, and those in the earlier version of this
record all come from the flow platform's standard-cell Liberty, the one that
synthesis, the flow and the sign-off read. The script read it before the
measurement views did (it now uses them), and a run of the earlier script on
R11 gives every one of the earlier lines unchanged. The kit's own copy, a later
release with other pin capacitances, gives slower figures at every corner. It
was run once for comparison, with the earlier per-flop verdict:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (ns), slow corner
     - flow platform
     - kit's copy
     - change
   * - core reset, enable setup slack
     - +0.650
     - +0.546
     - -0.104
   * - core reset, address, data, mask setup slack
     - -1.115
     - -1.224
     - -0.109
   * - core reset, flow table inputs setup slack
     - -2.377
     - -2.587
     - -0.210
   * - ``hold_core``, worst running register
     - -3.188
     - -3.355
     - -0.167
   * - ``hold_core_host_rx``, worst running register
     - -3.482
     - -3.732
     - -0.250
   * - ``hold_core_tx``, cell buffer inputs
     - -2.385
     - -2.595
     - -0.210
   * - ``hold_core_rx[3]`` / ``[2]``, worst deframer register
     - -0.179 / +0.231
     - -0.375 / -0.021
     - -0.196 / -0.252

Typical and fast pass with both files. The core reset's enable setup slack is
+3.875 and +5.538 ns with the platform's file, against +3.798 and +5.471 with
the kit's.

R3: synchronisers released a cycle apart
========================================

After ``rst_n`` rises, every group flop is still clear, so each ``source_*`` net
rises with ``rst_n`` and every first stage may resolve a cycle late on its own.
After a soft reset the sources are released by the group flops on one
``clk_core`` edge and their recovery into the ``clk_core`` synchronisers is
timed, so those synchronisers release on one edge; the ``clk_tx`` ones see the
release at no fixed phase and may still release a cycle apart.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - domain
     - synchroniser (``tfi_clkrst``)
     - group it releases
   * - ``clk_core``
     - ``u_regs_sync``
     - group flops; register file and flow table, SPI core side, calendar copy
       select, slot timer's time copy and clock monitors (release flops)
   * -
     - ``u_core_sync``
     - core units (segmenter, queue managers, engine, transmit fetch,
       resequencer, host transmit core side, deframers, link transmit core
       sides)
   * -
     - ``u_core_tx_sync``
     - slot timer core side (flush handshake), transmit queue and host byte
       queue write sides
   * -
     - ``g_link_rx_reset[k].u_core_sync``
     - link ``k`` receive queue read side
   * -
     - ``u_core_host_rx_sync``
     - host receive queue read side
   * - ``clk_tx``
     - ``u_tx_sync``
     - link transmitters, slot timer's flush request
   * -
     - ``u_tx_core_sync``
     - transmit queue read sides, host transmit output side and byte queue
       read side
   * -
     - ``u_time_sync`` (``rst_n`` only)
     - fabric time, cycle start capture, time load, held copy
   * - receive clock ``k``, host
     - ``g_link_rx_reset[k].u_rx_sync``, ``u_host_rx_sync``
     - input registers and receive queue write side
   * -
     - ``g_monitor_reset[k].u_sync`` (``rst_n`` only)
     - clock monitor toggle
   * - ``spi_sclk``
     - none
     - frame logic reset by ``spi_cs_n``; the flops that outlive a frame take
       ``rst_n`` directly (case R7)

What passes between groups of one domain, and why a one-cycle spread in either
order breaks nothing:

* ``clk_core``, register file and core units. The engine reads CALENDAR[0],
  which is 0 after ``rst_n`` and needs an SPI write to set, and the first SPI
  frame may start 100 ns (11 core cycles) after ``rst_n`` rises, so no shadow
  access meets the spread (``shadow_ready`` is the engine's reset, so an early
  one would be dropped, not lost in the engine). The flow-table clear and its
  wrapper are in one group, and the segmenter and resequencer wait for
  ``ftab_ready`` (256 cycles). Counters count events of units in reset, and
  there are none in the first cycles.
* ``clk_core``, core units and the slot timer core side. The engine and the
  transmit fetch take ``core_flush``, which ``u_flush_sync`` holds at 1 in its
  reset (``tfi_slot_timer.sv``, ``core_flush = ~flush_clear_core``), and the
  ``clk_tx`` side raises the flush in its own reset, so whichever group leaves
  first, the engine holds until the flush ends at a slot start. ``core_ack``
  may be set while the engine is still in reset, since ``flush_idle`` reads 1
  there; the engine then has nothing in flight. The transmit fetch pushes
  into the transmit queues only for grants, and there are none while the
  engine is disabled.
* ``clk_core``, core units and the receive read sides. The monitors start in
  the lost state (``hold_core_rx`` and ``hold_core_host_rx`` set), so the
  receive groups leave reset only after their clock has run 64 cycles,
  hundreds of core cycles after the others. The order is fixed.
* ``clk_tx``, transmitters and queue read sides. A transmitter pops only a
  queue that is not empty, and a read side in reset shows empty
  (``tfi_afifo.sv``, ``rd_empty`` from pointers that its reset clears). After
  ``rst_n`` and after a transmit reset the queues are empty until the flush
  ends, which needs the core's acknowledge and a slot start, many cycles
  later. ``link_empty`` of a queue still in reset reads empty, which is true.
* ``clk_tx``, fabric time and transmitters. The transmitters, and the flush
  request, act only on ``slot_start``, which the time group raises every 128
  ticks, the first 128 ticks after its own release. A transmitter one cycle
  early or late sees the same first slot start, so the first header after
  ``rst_n`` comes at the same slot boundary (the specification's link transmit
  ready time) and carries the broken pattern from ``header_cut``, which the
  transmitter's own reset sets.
* Receive clocks. The monitor's toggle takes ``rst_n`` alone and the receive
  group is held by the lost state, so the two are never released together.

No case breaks anything, so R3 closes with no change. Not covered: the
crossings between domains in the cycles after a release (the review table,
section Reset cases, lists those not swept), and the soft-reset assertion
(cases R9 to R12 above), which is a separate matter.

=============
Design review
=============

A second review of the plan found six failing cases, each shown by a concrete
sequence. The fixes are part of the interface specification, and each case
has a testbench run that covers it. Every run named below passes at commit
b13112f, so each fix holds in the design as built. The findings of the first review, DR-01
to DR-12, are in the review table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With every ingress queue empty the engine wrote no grants, so its
       grant queues never filled and nothing held it back. It ran more than a
       cycle ahead, the slot tag (slot and cycle parity) of its next grant
       named an earlier cycle, and the cell went out a cycle early.
     - high
     - The engine stalls at LEAD = 4 slots ahead of the core's copy of the
       slot timer, whether or not it wrote grants.
     - ``+test=workload``
   * - 2
     - Frames that never complete (last cell lost, or a cell refused for want
       of a bank cell) kept their cells. A link's bank filled, every later
       cell on that link was dropped, and the link carried nothing more.
     - high
     - A cell that can't be stored, or is lost, discards its whole frame and
       frees its cells and context. A context that gets no cell for
       an EGRESS time-out (reset 1.14 ms) is discarded the same way.
     - ``+test=dr02``
   * - 3
     - A card whose fabric time was not yet loaded sent stamps counted from
       its reset. At a card with valid time those stamps lay far in the
       future, and the frame at the head of an egress queue blocked every
       frame behind it.
     - high
     - Each cell carries a stamp-valid bit, and a frame whose stamp is not
       valid is released at once.
     - ``+test=dr03``
   * - 4
     - A payload that repeats with a period of 128 nibbles and contains the
       framing pattern let the deframer lock on a false boundary and commit
       wrong cells.
     - high
     - A self-synchronous scrambler, x^58 + x^39 + 1, covers every nibble but
       the framing nibble, and lock needs 8 consecutive headers.
     - ``+test=dr07``
   * - 5
     - A link whose grants ran behind their slots (after ``cycle_start``
       moved the timer, or after a stall) dropped its head cell in every slot,
       because each following cell was late as well.
     - high
     - On a timer move or a late head cell the transmit side clears its grant
       and transmit queues at a slot boundary, releases the reservations and
       restarts the engine at the current slot plus LEAD.
     - ``+test=workload``
   * - 6
     - A core reset in mid-cell cut the cell, and the far end committed it on
       the next header, so a corrupted frame reached its host.
     - medium
     - The sender fills a cut cell with zeros and sends the broken pattern in
       the next header. The receiver commits a cell only on the next good
       header and discards it on a broken or missing one.
     - ``+test=dr07``, ``+test=reset_soft``

Dequeue rule and reset distribution
===================================

The dequeue rule and the reset distribution (design plan, sections Ingress
dequeue and Reset distribution) changed the architecture after the freeze.
Before their RTL was merged, the two sections were reviewed against the
statement of work alone, with the calendar latency, the pop order between
consumers, resets in mid-transfer and the first access after each reset
worked through cycle by cycle. The findings and what became of each:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - case
     - failing case
     - severity
     - fix, or the reason for none
     - covered by
   * - D1
     - A one-cell queue is dequeued in cycle ``t`` and a cell is enqueued on
       it in ``t + 1``, while the head still moves to the dequeued cell's old
       successor; the new cell would be lost.
     - high
     - None needed: the count falls at the end of ``t``, so the enqueue in
       ``t + 1`` finds the queue empty and sets the head, which takes
       priority over the pop's update, and no link is written into an empty
       queue.
     - ``make iqm-check`` (every dequeued cell against reference lists)
   * - D2
     - A one-cell queue granted in adjacent slots on two links is dequeued
       twice.
     - high
     - None needed: the engine grants against available counts (cells
       enqueued and not yet granted), so the second grant is not made.
     - no directed test
   * - D3
     - With the waiting link passed over, a later slot's grant on another
       link dequeues a queue's earlier cell, so one flow's cells leave out of
       order across the links.
     - high
     - Fixed: while the link whose turn it is waits, no dequeue is made and
       the turn stays with it, so the links are served in the same order as
       before.
     - bench, every run; ``make iqm-check``
   * - D4
     - "Waits one cycle" was no bound, since the text let the round robin
       move past the waiting link.
     - medium
     - Fixed with D3; the worst case, four links on one queue, is one
       dequeue every two cycles, 139 ns for eight against a 1280 ns slot.
     - bench, ``workload``
   * - D5
     - The assertion checks the rule, not the cells handed out.
     - low
     - Added a check of the queue manager alone against reference lists,
       seen to fail without the rule.
     - ``make iqm-check``, ``make iqm-check-selftest``
   * - R1
     - The false path removes every bound between the two stages' releases,
       so a stage-2 release a period after stage 1 could go metastable.
     - medium
     - Fixed: the proof script also requires both reset pins of each
       synchroniser to be fed from one net, with at most buffers between.
     - ``make measure`` (reset synchroniser proof)
   * - R2
     - An exception written to the stage pins would also drop the soft-reset
       paths through the reset combination.
     - medium
     - Fixed: the exception is ``-from`` the ``rst_n`` port only, and the
       script fails on any other start point. The soft-reset flops are
       cleared by the register file's synchroniser, which ``rst_n`` alone
       feeds.
     - ``make measure`` (reset synchroniser proof)
   * - R3
     - Several synchronisers of one domain may release a cycle apart after
       ``rst_n``.
     - medium
     - None needed: nothing passes between the groups of one domain in those
       cycles. The engine is disabled and no SPI request can arrive; the
       flush is raised on both sides in reset, so the engine and the transmit
       fetch hold whichever group leaves first; the clock monitors hold the
       receive groups for 64 receive clock cycles; transmitters act only on
       slot starts, 128 ticks apart, and a queue side in reset reads empty.
       After a soft reset the ``clk_core`` synchronisers release on one edge.
     - analysis, run record Review cases R3 and R8, section R3; no directed
       test
   * - R4
     - A core soft reset that clears only the core side of a queue leaves
       the pointers of its two sides apart.
     - high
     - None needed: every reset group clears both sides of each queue it
       touches (interface specification, section Resets).
     - ``+test=reset_soft``
   * - R5
     - After ``rst_n`` with a receive clock stopped, the receive side's ready
       time has no bound in ns.
     - medium
     - None needed: its ready time is given in cycles of its own clock (four
       cycles, then lock from the 8th header).
     - no directed test
   * - R6
     - Release flops in the scan chains would reset their units whenever a 0
       shifts through them.
     - medium
     - Fixed: each release flop is bypassed in test mode, as the
       synchronisers are.
     - ``make measure`` (scan flush on the final netlist)
   * - R7
     - ``rst_n`` into the SPI flops is released asynchronously to
       ``spi_sclk``.
     - low
     - None needed: ``spi_sclk`` runs only inside a frame, and the path is
       bounded as a ``clk_core`` to ``spi_sclk`` crossing.
     - sign-off slack, functional mode
   * - R8
     - An asynchronous reset reaches an SRAM wrapper's enable and address
       flops at different times, so a clock edge between them could write a
       calendar entry that a reset is meant to keep.
     - medium
     - Not changed. The core soft reset holds: its asserting edge clears the
       enables of every wrapper it reaches inside one period at all three
       corners (worst setup slack +0.650 ns, hold +1.531 ns), and no calendar
       write can be in flight when it starts. ``rst_n`` does not: at
       ``cal_ram0`` its clear can reach an address pin 1.3 ns before the
       enables, so a write held in the pin registers when ``rst_n`` falls in a
       window of up to 2.40 ns (27.6 % of the period, slow corner) goes to an
       entry beside it or lands part cleared. Proposed RTL change: no reset on
       the calendar wrappers' address and data pin registers (the mask pins
       are tied), which leaves an enable that clears inside the macro's own
       setup and hold window, about 0.7 ns of the cycle at slow. A review of
       the proposal found that the SPI port's held address and data must keep
       their reset: the wrappers' enables already cancel any write their
       clear could move, and without it a write whose last edge comes just
       after ``rst_n`` rises would be executed.
     - ``make measure-reset-assert`` on run R11 (b8aebaa) at three corners,
       run record Review cases R3 and R8; open: the RTL change, which run
       R12 tried and which missed setup at slow by 0.231 ns there (run
       record of R12)
   * - R9
     - A core soft reset asserts in the cycle in which a resequencer
       write-back to flow ``f`` is granted. The units' clears reach the flow
       table's pin registers through the arbiter up to 2.377 ns after the next
       edge's setup (slow corner), so that edge can write zeros into the
       release offset and egress queue of a flow whose number has bits of
       ``f`` cleared, which the core reset must keep.
     - high
     - Proposed RTL change (not made): the register file grants neither
       client from the cycle in which CONTROL[0] is set until both units'
       release flops are out of reset, so the arbiter's select is constant
       while their flops clear.
       Not in this release: an RTL change that isolates the running side
       from the reset's source register is made and reviewed on branch
       wt-rst and was taken to layout in run R16 (run record Soft reset
       isolation in the RTL).
     - ``make measure-reset-assert`` (core soft reset fails at slow), run
       record Review cases R3 and R8; open
   * - R10
     - A transmit soft reset asserts while a transmit fetch read is presented
       to ``cbuf_ram0`` and a segmenter write waits. ``core_flush`` rises in
       mid cycle and reaches the buffer's pin registers up to 2.385 ns late,
       so the next edge can take the waiting write with address bits partly
       from the read and put the segmenter's word into a queued cell, which
       the transmit reset must keep.
     - high
     - Proposed RTL change (not made): ``u_flush_sync`` takes ``rst_n`` only,
       so the transmit reset raises the flush through ``clk_tx`` and the
       synchroniser and ``core_flush`` changes only at ``clk_core`` edges.
       Not in this release: an RTL change that isolates the running side
       from the reset's source register is made and reviewed on branch
       wt-rst and was taken to layout in run R16 (run record Soft reset
       isolation in the RTL).
     - ``make measure-reset-assert`` (transmit soft reset fails at slow), run
       record Review cases R3 and R8; open
   * - R11
     - The host clock stops, or the host receive soft reset is written, while
       a frame arrives. The receive queue's read side clears in mid cycle and
       reaches the queue manager's free map and the segmenter up to 3.482 ns
       late, so at the next edge the two can take different sides of the
       change and lose or double a cell buffer slot, and a doubled slot lets
       another flow's cell overwrite a queued one.
     - high
     - Proposed RTL change (not made): the queue's read side takes the host
       receive soft reset and the lost clock as a synchronous clear from the
       group flop, and keeps its asynchronous reset for ``rst_n`` alone.
       Not in this release: an RTL change that isolates the running side
       from the reset's source register is made and reviewed on branch
       wt-rst and was taken to layout in run R16 (run record Soft reset
       isolation in the RTL).
     - ``make measure-reset-assert`` (both events fail at slow), run record
       Review cases R3 and R8; open
   * - R12
     - A receive soft reset of link 3, or its lost clock, clears the receive
       queue's read side in mid cycle, and the change reaches five deframer
       registers 0.179 ns and its descrambler clock gate 0.831 ns after the
       next edge's setup at the slow corner.
     - medium
     - None needed: the deframer's flush input is the register that raised
       the reset an edge before, so at the next edge it takes its flush
       values whatever the queue shows. With that input held, no path is left
       to a running register at any corner, for any of the four links.
     - ``make measure-reset-assert`` (eight receive events pass at three
       corners), run record Review cases R3 and R8
   * - R13
     - ``rst_n`` that rises two or three core cycles before the 24th
       ``spi_sclk`` edge of a read frame: the frame logic leaves reset with
       ``rst_n`` and flips the request toggle at that edge, while the SPI core
       side's request synchroniser and acknowledge toggle are still in reset.
       After their release the core side sees the request pending and answers
       it with the register's value, where the specification (section Resets)
       gives all ones for a read requested while the core side is in reset.
       A write whose 64th edge falls in the same window is executed too, but
       at address 0 (ID, read only), since ``rst_n`` held the SPI port's held
       address at 0 through the address edges, so it is ignored, as the
       specification asks.
     - low
     - Not changed. Proposed: the core side takes a request toggle that has
       flipped before its release as already acknowledged.
     - found by reading the RTL in the review of the change proposed for R8; the
       ``reset_cases`` sweep places ``rst_n`` around the request edges but
       not 17 to 26 ns before them; open, no test
   * - R16
     - A core soft reset asserts while a link sends or a flush runs. The core
       group clears the transmit queues' read sides, on ``clk_tx``, while
       the link transmitters and the slot timer's flush request, reset only
       by the transmit reset, keep running and read the queues' empty flags
       and data without a gate, asynchronously to ``clk_tx``.
       ``make measure-reset-assert`` times ``clk_core`` registers only and
       does not show these paths.
     - medium
     - Not changed. At worst a spurious flush or an early flush end while
       the core is in reset; whether that can be seen at the ports was not
       decided.
     - found by a review of the isolation change on branch wt-rst (RTL read,
       no run); open, no test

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
     - Not changed. Each ``clk_tx`` synchroniser clears a different reset
       group (transmit, the transmit queues' core sides, fabric time); a
       one-cycle spread among them was not worked through.
     - open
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
     - Not changed; the wrappers' enables are not gated by the reset.
     - open

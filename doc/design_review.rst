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
     - None needed: its ready time is given in cycles of its own clock (64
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
     - Changed in release 1.8, the first ECO on release 1.7 (design plan,
       section Changes after release 1.7): the address and write-data pin
       registers of ``cal_ram0`` and ``cal_ram1`` take no reset, so a write
       held there when ``rst_n`` falls is made whole at its own entry or
       cancelled by the enables; the RAM's own setup and hold window on
       ``A_MEN`` is left. In the layout the 82 reset pins are moved to tie
       cells, without resynthesis. Before (release 1.7): the core soft reset
       held: its asserting edge cleared the
       enables of every wrapper it reaches inside one period at all three
       corners (worst setup slack +0.650 ns, hold +1.531 ns), and no calendar
       write can be in flight when it starts. ``rst_n`` did not: at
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
     - ``make measure-reset-calendar``, failing first: on release 1.7's
       database (run R18) with the sign-off's parasitics it fails at three
       corners, 36 address and 128 data pins reached by a clear, windows
       1.654 ns (address) and 1.936 ns (data, 22.3 % of the period) at slow,
       1.028 and 1.176 ns typical, 0.675 and 0.753 ns fast; on the ECO's
       database of run E1 it passes at three corners (no address or data
       pin reached, no such register with a reset). The same run shows that
       the core soft reset's clear now reaches those registers, which run
       through it, after the next edge's setup (-0.599 ns at slow, ``make
       measure-reset-assert``), while it clears the enables in time
       (+1.256 ns): harmless, since the macro takes address and data only
       while ``A_MEN`` is high, which that clear takes low; that check now
       judges such running pin registers by the rule it applies to pin
       registers that a reset clears (settled before the edge after next):
       trial E5, -0.641 ns at slow against that bound of -8.695 ns (run
       record ECO 1). A reset from the core soft reset alone, first
       considered, would have broken the plan's rule that no reset reaches
       those registers. Before: ``make measure-reset-assert`` on run R11 (b8aebaa) at
       three corners, run record Review cases R3 and R8; the RTL change with
       resynthesis, tried in run R12, missed setup at slow by 0.231 ns there
       (run record of R12)
   * - R9
     - A core soft reset asserts in the cycle in which a resequencer
       write-back to flow ``f`` is granted. The units' clears reach the flow
       table's pin registers through the arbiter up to 2.377 ns after the next
       edge's setup (slow corner), so that edge can write zeros into the
       release offset and egress queue of a flow whose number has bits of
       ``f`` cleared, which the core reset must keep.
     - high
     - Changed in the RTL: while CONTROL[0] is set the register file grants
       neither the segmenter nor the resequencer and grants SPI whatever
       they request, so the arbiter's select is constant while their flops
       clear. They are in reset from the next edge until after the bit
       clears, and hold their reset values, with no request, until their
       release. A read-modify-write that the reset cuts is lost with the
       cells in flight, as before, one cycle earlier.
     - ``make measure-reset-assert`` on the database after the repair stage
       of the change, which has wire estimates and no clock tree, so only the
       structure is final: the core soft reset reaches no running
       ``clk_core`` register or clock gate at any of the three corners, where
       it reached 156 on the main line's database of the same stage. The
       RTL bench cannot show the spread, since every flop clears at once
       there, but it can show the rule: bench run ``reset_soft`` starts the
       core reset in successive core cycles of a train of short host frames,
       and ``make isolation-check`` runs it with a checker bound into the
       register file, which fails the run when either unit is granted while
       CONTROL[0] is set (RTL only; the sign-off bench may not reach inside
       the design, so its runs do not check this).
       On the routed layout of the closing run R17, with the sign-off's
       parasitics, the core soft reset reaches no running register at any of
       the three corners; the same event's check at ``rbank_ram1``'s enable
       pins missed at slow: the enable register's output passed two hold
       delay cells (2.8 ns) on the way to ``A_MEN``, one of them placed
       240 um from the pin, and the cleared enable arrived 1.478 ns after the
       next edge's setup (run record Closing run R17). With the flow's fix
       (those strings join the pin-edge fence; run record Closing run R18)
       the closing run R18 passes every event at every corner, the enables
       1.264 ns before the next edge's setup at slow at worst
   * - R10
     - A transmit soft reset asserts while a transmit fetch read is presented
       to ``cbuf_ram0`` and a segmenter write waits. ``core_flush`` rises in
       mid cycle and reaches the buffer's pin registers up to 2.385 ns late,
       so the next edge can take the waiting write with address bits partly
       from the read and put the segmenter's word into a queued cell, which
       the transmit reset must keep.
     - high
     - Fixed in the RTL by isolation from the source register, CONTROL[1].
       ``u_flush_sync`` takes ``rst_n`` only, and while CONTROL[1] is set its
       input is held at the raised flush, so ``core_flush`` rises two core
       edges after CONTROL[1] and changes only at ``clk_core`` edges. While
       CONTROL[1] is set the transmit fetch does not look at the transmit
       queues' full flags, and the host transmit core side takes its byte
       queue as down. From then until the queues' write sides leave reset
       the flush holds the fetch. Each link's late-head level is not passed
       to the core side's synchroniser while CONTROL[1] is set, since the
       transmit reset clears it in mid cycle; the stretcher itself stays on
       the transmit reset (taking it off ``rst_n``'s group, as first made,
       left it running on inputs that clear asynchronously to ``clk_tx``,
       which a review of the change found could count a late head of a
       cleared cell). A late head in the three ``clk_tx`` cycles before
       the write of CONTROL[1] may go uncounted. Cells dequeued by the
       transmit fetch in the two cycles between the write and ``core_flush``
       are lost, not returned (one cycle more than before); the
       specification does not fix that instant, and the review left it not
       decided. The transmit reset's ready times and what it keeps are
       unchanged.
     - ``make measure-reset-assert`` on the placed database of the change
       (wire estimates, no clock tree): the transmit soft reset reaches no
       running register at three corners, and on the routed layout of the
       closing run R17 with the sign-off's parasitics the transmit soft reset
       passes at three corners. The RTL bench cannot show the case,
       since every flop clears at once there. Its runs ``reset_soft`` and
       ``reset_cases`` (with the transmit soft reset swept around a slot
       boundary) pass with the change
   * - R11
     - The host clock stops, or the host receive soft reset is written, while
       a frame arrives. The receive queue's read side clears in mid cycle and
       reaches the queue manager's free map and the segmenter up to 3.482 ns
       late, so at the next edge the two can take different sides of the
       change and lose or double a cell buffer slot, and a doubled slot lets
       another flow's cell overwrite a queued one.
     - high
     - Changed in the RTL: the segmenter takes the queue's outputs through
       gates that the condition raising the host group (CONTROL[7], the lost
       host clock or CONTROL[0]) closes from the edge at which it rises, one
       edge before the group flop. While they are closed the queue reads as in
       reset (empty, flush) and is not popped, and the read side keeps its
       asynchronous reset. The synchronous clear first proposed was not
       taken, since the queue's storage and write pointer, cleared from the
       host clock's synchroniser, would still reach the segmenter and the read
       side's synchroniser in mid cycle.
     - ``make measure-reset-assert`` on the placed database before the clock
       tree (wire estimates, no parasitics): both events pass at three
       corners with no running register reached, where 329 were reached
       before. On the routed layout of the closing run R17 with the sign-off's
       parasitics both events pass at three corners. Function: bench runs ``reset_soft``, ``reset_sweep`` and
       ``reset_cases``; the RTL bench cannot show the mid-cycle spread itself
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
     - Changed in release 1.8 (ECO 1): the request toggle takes the SPI core
       side's reset in place of ``rst_n``, so it stays at 0 until the core
       side has left reset, and a request edge before that raises no
       request: the read returns all ones and the write is not made. A
       request edge that meets the release is taken whole or not at all,
       since the held address, data and direction keep ``rst_n``. In the
       layout one reset pin moves to an existing net. (The proposal first
       made, to take a toggle that had flipped before the release as
       acknowledged, needed new logic in the core side.)
     - bench case ``r13`` of the ECO's bench (``make eco-fail-first`` runs
       it on release 1.7's RTL, where it fails, and ``make eco-bench-cases``
       on the ECO's, where it passes); found by reading the RTL in the review
       of the change proposed for R8
   * - R14
     - A core soft reset asserts. The register file takes values from units
       in reset: the calendar's shadow port ready and read return, the link
       lock bits of STATUS and the counter events. Their clears reach the SPI
       core side's read data and acknowledge, the register file's wait flag
       and the counter clock gates' enables up to 3.188 ns after the next
       edge's setup (slow corner, run R11). A counter's gated clock can then
       be cut short, and the counters are kept by the core reset. The SPI
       side has no request in flight then, since the write of CONTROL has
       just completed and the next request needs another frame.
     - medium
     - Changed in the RTL: while CONTROL[0] is set the register file reads
       the shadow port as not ready with no read return, the link lock bits
       as 0 and the counter events as none, which are the values those units
       give in reset. An event in the cycle after the write of CONTROL is not
       counted, since the core reset starts with that write.
     - ``make measure-reset-assert`` on the repair-stage database, as for R9,
       and on the routed layout of R17: no running register reached at three
       corners. ``make isolation-check`` (see R9) also fails
       when any of these values is not read as in reset while CONTROL[0] is
       set
   * - R15
     - A core soft reset asserts while a calendar swap is armed. The engine's
       terms of the swap decision clear in mid cycle and reach the copy
       select, which the core reset keeps, and the register file's swap flag
       2.087 ns after the next edge's setup (slow corner, run R11). The
       select can then toggle while the flag stays armed, or the other way
       round.
     - medium
     - Changed in the RTL: the engine's terms are ignored while CONTROL[0] is
       set and until the engine leaves reset (masking only while the bit is
       set, as first made, let a start seen in the four cycles between the
       bit falling and the release take the swap on a restart that does not
       happen; found by a review of the change). A swap while the engine is
       disabled still happens at once. An armed swap then waits for the
       restart, which takes it when it lands on entry 0, or for the next
       wrap, as after a core reset that cuts the engine anywhere else.
     - ``make measure-reset-assert`` on the repair-stage database, as for R9,
       and on the routed layout of R17: no running register reached at three
       corners
   * - R16
     - A core soft reset asserts while a link sends or a flush runs. The core
       group clears the transmit queues' read sides, on ``clk_tx``, while
       the link transmitters and the slot timer's flush request, reset only
       by the transmit reset, keep running and read the queues' empty flags
       and data without a gate, asynchronously to ``clk_tx``. A gate from
       the source register cannot serve, since CONTROL[0] is a ``clk_core``
       register. ``make measure-reset-assert`` times ``clk_core`` registers
       only and does not show these paths.
     - medium
     - Changed in release 1.8 (ECO 1), design plan, section Changes after
       release 1.7: CONTROL[0] passes a two-stage synchroniser into
       ``clk_tx`` (``isolate_tx``); from it each link takes its queue as
       empty, and the queues' read sides are cleared from a ``clk_tx`` flop one
       edge later (in a transmit reset, with the transmitters, from its group
       flop); the queues' entries take no reset. What the links send is in the interface specification,
       section Resets. In the layout five new ``clk_tx`` flops join existing
       leaves, each link gets the gate on its empty flag, and 640 reset pins
       of the entries move to tie cells. Reviewed before the change landed
       (cases R18 to R22 below), and again in its revised form, after the
       sign-off's crossing check of run E1 rejected the first form's joined
       synchroniser input (case R23).
     - ``make measure-reset-tx``, failing first: on release 1.7's database
       (run R18) the core soft reset's clear reaches 62 inputs of running
       ``clk_tx`` registers at every corner (15 in each link transmitter,
       ``flush_clear`` and ``flush_wanted`` in the slot timer), the earliest
       6.400 ns after the ``clk_core`` edge at slow, through the queues'
       entries and read sides; on the ECO's database only the new
       synchroniser's first stage may be reached (run record ECO 1). Bench
       case ``r16`` of the ECO's bench at the link pins (RTL: it passes on
       both releases, since the race needs delays); the gate-level
       simulation with SDF delays of ``tests/gate_sdf`` decides the open
       question for release 1.7: on R18's final netlist with the slow
       corner's delays, 90 core soft resets at chosen nibbles and random
       ``clk_tx`` phases gave 11 faults at the link pins, all from a reset in
       the last 15 nibbles of a cell being sent: nine idle cells with stray
       header bits, one with the valid bit set (header 0x4000080000000000),
       and one lost cut, a data cell with a wrong payload followed by a
       framing header, so taken by the far end
       (run record ECO 1). On trial E6's netlist the same bench, 90 trials
       (18 of them in a cell's last nibbles), gave no fault at the link pins
       and no transmitter register's window violated. Found by a review
       of the isolation changes
   * - R17
     - In test mode the host receive isolation is masked by ``test_mode``
       while the core and transmit isolations are not, so a CONTROL write in
       test mode gates counters, STATUS and the flush request without
       resetting anything.
     - low
     - Changed in release 1.8 (ECO 1): CONTROL's soft-reset bits do not set
       while ``test_mode`` is 1, so a CONTROL write in test mode changes
       nothing, and no isolation is left that it could close (interface
       specification, section Test mode).
     - bench case ``r17`` of the ECO's bench, in test mode (fails on release
       1.7's RTL in ``make eco-fail-first``, passes on the ECO's); found by
       the same review

Review of the transmit queue change (ECO 1)
===========================================

The structure for case R16 (design plan, section Changes after release 1.7)
was given, with the requirements and release 1.7's RTL, to a review that had
not seen it, before the RTL patch was applied. It worked timed sequences of
``clk_core`` and ``clk_tx`` edges through the core soft reset in each phase
of a slot (framing nibble, an on-time cell, its last nibbles, a later tag at
the head, a late head, skipping a cut cell, an empty queue) and of a flush
(about to begin, raised, acknowledged, draining, at its end, a new event
during the reset), the transmit reset with it in the same write and each
during the other, the first slot after release, ``rst_n`` and test mode, and
ran a zero-delay model of one link with 3,000 resets at random phases (no
garbage cell, no cell in a wrong slot, no duplicate, no stuck link). Every
slot and flush phase passed; a flush may end during the core reset, on an
acknowledge given before it and with the queues empty. These cases were
found:

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R18
     - In test mode the read sides' reset synchroniser is bypassed, so a
       source of ``rst_n`` and the new reset flop alone would let scan shift
       data reset the four queues' read sides and break the chains through
       them.
     - medium
     - The source is ``rst_n & (test_mode | ~isolate_tx_late)``, as for
       every other reset group, so only ``rst_n`` reaches the read sides in
       test mode (as the RTL patch has it).
     - scan flush on the ECO's final netlist (``make measure``, run record
       ECO 1)
   * - R19
     - ``clk_tx`` stops during a core soft reset alone: the read sides now clear
       only at ``clk_tx`` edges, once the synchroniser on ``clk_tx`` has
       taken CONTROL[0], while the write sides clear on ``clk_core``. A core
       soft reset that falls wholly inside the stop never reaches the read
       sides, and when the clock returns the links send stale queue contents,
       cells with good framing patterns among them, until the pointers agree
       again.
     - low
     - The interface specification (Resets, Minimum lengths) states it as a
       limit: ``clk_tx`` must run during a core soft reset for the read sides
       to be cleared; the forwarded link clocks stop with ``clk_tx``, so a
       far end that takes a stop of more than 139 ns as a lost clock hunts
       again before it takes a cell. No structural change.
     - reasoning only; no test
   * - R20
     - A transmit reset alone: the transmitters are cleared directly, in mid
       ``clk_tx`` cycle, while their queues' read sides run two or three more
       edges before their own clear, so a read pointer can step on a read
       enable that changed in mid cycle.
     - none
     - Not needed in the first form: nothing reads the read side in those
       cycles (the transmitters are in reset), and its clear follows before
       release. Gone in the revised form (R23), where the transmit reset
       clears the read sides with the transmitters.
     - reasoning; ``make measure-reset-tx`` counts those registers as
       cleared by the event
   * - R21
     - The queues' entries now run through the core reset. If the write
       side's clear reached their write enables after the next ``clk_core``
       edge's setup, a spurious write could land in an entry that the
       transmitter still reads before the isolation.
     - medium
     - First taken as a timing rule only (the write side's clear must reach
       the entries' enables inside one period); run E1 shows that it does
       not hold. Changed in the ECO's RTL patch since: the transmit fetch's
       write enable takes CONTROL[0], as it takes CONTROL[1], so no entry is
       written from the edge that sets CONTROL[0], one edge ahead of the
       write side's clear (design plan, section Changes after release 1.7).
     - ``make measure-reset-assert``, failing first on run E1's database with
       sign-off SE1's parasitics: the core soft reset's clear reaches the 640
       entries after the next edge's setup, -4.020 ns at slow; on trial E6
       with sign-off SE2's parasitics it reaches none at three corners (run
       record ECO 1)
   * - R22
     - The isolation must be seen on the read side no later than the write
       pointer's clear. This holds when the path from CONTROL into the new
       synchroniser meets the crossing bound and the pointer's clear, a core
       cycle later by construction, is slower than the clock skew between
       them plus setup.
     - low
     - None: the clear leaves from the group flop a whole ``clk_core`` cycle
       after CONTROL.
     - crossings check of the ECO's sign-off (the synchroniser is a listed
       crossing with its bound); ``make measure-reset-tx`` gives the
       arrivals
   * - R23
     - Sign-off SE1 (run E1): the synchroniser into ``clk_tx`` took
       ``(CONTROL[0] | CONTROL[1]) & ~test_mode``, logic that joins two
       registers ahead of its first stage and can glitch, which the crossing
       check rejects.
     - medium
     - Revised: the synchroniser takes CONTROL[0] alone, straight from its
       register; the transmit reset needs no isolation, since it resets the
       transmitters and the flush request themselves, and it now clears the
       read sides with them from its group flop. A second review, which had
       not seen the design, worked the core reset in each slot and flush
       phase, the transmit reset alone, both in one write and overlapping in
       either order, each release order, ``rst_n`` and test mode through the
       revised structure, with a zero-delay model of ``tfi_clkrst``: no
       failing case; the isolation is seen no later than the write
       pointer's clear with about one core period to spare, which depends
       on the real delay from CONTROL[0] to the synchroniser.
     - the ECO's sign-off crossing check on the revised layout: sign-off SE2
       on trial E6, 10 of 10 (run record ECO 1)

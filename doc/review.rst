============
Review table
============

The design review of the first plan worked concrete cases through it and
found twelve faults, DR-01 to DR-12, and each fix is part of the plan. For
each finding the table gives a short summary, the testbench run or flow run
that must show it closed, and the result. Testbench runs are named by their
plusargs. A result stays open until that run has passed on the final design.

.. list-table::
   :header-rows: 1
   :widths: 8 44 32 16

   * - ID
     - finding
     - closed by
     - result
   * - DR-01
     - Cells left in the wrong slot: the engine runs ahead of the transmit
       slots, restarts at entry 0 after a reset, and a swap at the transmit
       boundary takes the first entries of the new cycle from the old copy.
       Fixed by slot tags on every grant, a start at the timer's slot plus
       LEAD, a swap at the engine's wrap, and clearing the transmit side on a
       reset.
     - ``+test=workload`` (every transmitted cell checked against the
       calendar copy of its cycle, swap armed inside the lead window at
       timer slot 509, core soft reset mid-cycle, ``clk_tx`` soft reset
       mid-cell)
     - passes (commit ac9dc72, and on the final netlist in run S2's gate
       simulation); the case of an engine restart that passes entry 0 with a
       swap armed is not tested
   * - DR-02
     - Interleaved cells of two long frames in one egress queue would deadlock
       the host port or splice frames. Fixed by reassembly contexts, linking a
       frame into its queue when its last cell arrives, one release test per
       frame and back-to-back sending.
     - ``+test=dr02``
     - passes (commit b13112f)
   * - DR-03
     - Fabric time differs between cards reset at different times, so one
       card's stamps look far ahead at another. Fixed by loading the cycle
       count over SPI at a ``cycle_start``, clearing time only on ``rst_n``,
       and releasing at once while time is not valid.
     - ``+test=dr03``
     - passes (commit b13112f)
   * - DR-04
     - Flow-table read-modify-writes lose updates when several cells of one
       flow, or an SPI write, meet in the pipeline. Fixed by masked writes per
       field in one in-order access pipeline with same-address forwarding.
     - ``+test=dr04``; ``make model`` (flow-table pipeline model)
     - passes (commit b13112f); the model passes (207,032 states)
   * - DR-05
     - Sequence numbers kept per queue but checked per flow, and numbers taken
       by cells dropped at admission, leave gaps that hold every cell until
       the time-out. Fixed by per-flow numbers, taken only by enqueued cells;
       when a later cell of a frame is refused, the frame's last accepted
       cell, held until the next is admitted, goes out with ``last`` and
       ``abort`` set.
     - ``+test=dr05``
     - passes (commit b13112f)
   * - DR-06
     - The SPI domain's reset can't be released by its own clock, so the first
       command decodes late and an SPI soft reset never clears. Fixed by
       holding the frame logic in reset while ``spi_cs_n`` is high and
       applying ``rst_n`` and the soft reset on the core side.
     - ``+test=dr06``
     - passes (commit b13112f)
   * - DR-07
     - A stopped receive clock leaves a partial cell that the next partner's
       nibbles complete, and a runt edge can break the queue's write pointer.
       Fixed by a clock monitor per receive clock that discards the partial
       cell, forces a hunt and holds the path in reset until the clock has
       run 64 cycles.
     - ``+test=dr07``
     - passes (commit b13112f)
   * - DR-08
     - The pad ring did not fit the die: 24 pads on a side with room for 22.
       Fixed by a die of about 2.7 mm with 25 sites a side, resized from the
       first synthesis.
     - floorplan stage: pad sites used per side, failing when a side or the
       core does not fit
     - passes on the final layout (run R2: 27 sites a side, 24, 24, 23 and
       11 used; die 2812 um)
   * - DR-09
     - Macro rows were wider than the core and the calendar row covered the
       clock gap. Fixed by letting halos lie in the I/O bands and placing the
       calendar macros on either side of the north-centre gap.
     - macro placement check: halos, gaps and keep-out, failing on an overlap
     - passes on the final layout (run R2's macro stage: no overlap; sign-off
       macros check 15 of 15 in run S2)
   * - DR-10
     - Wide buses had to cross macro rows that block every vertical layer.
       Fixed by grouping the macros by data flow, ingress north and egress
       south, so only queue words cross a row.
     - global route with no overflow; report of the nets crossing each macro
       row
     - passes (run R2: no overflow on any layer, Metal2 at 34 %); crossing
       the rows: 5 signal nets at the calendar row, 355 at the cell buffers,
       291 at the upper banks, 444 beside the flow table, 98 at the lower
       banks
   * - DR-11
     - An early clock tap for the ``cycle_start`` register failed the port
       skew check. Fixed by capturing ``rst_n`` and ``cycle_start`` at the
       balanced latency and meeting their hold with delay on the data side.
     - sign-off skew at port registers; hold at the slow and fast corners
     - ``rst_n`` and ``cycle_start`` pass (no port-skew or hold miss at
       them in run S2); open for the transmit port registers, 0.53 ns from
       their clock's mean (limit 0.5), and the SPI output flop in shift
   * - DR-12
     - Utilisation was defined apart from the sign-off figure, so a 53 % plan
       would read 51.7 %. Fixed by counting standard cells (no fill or decap)
       plus SRAMs over the whole core, keep-out included.
     - project utilisation script on the final database against sign-off's
       ``utilisation_pct``
     - the definitions agree (55.39 % both, run S2 on R2); the figure itself
       misses the 53 % plan, since the tree, repairs and delay cells grew the
       cells by 26 % where the floorplan allowed 15 %


Reset cases
===========

The statement of work asks for each reset alone in mid-traffic, an access in
the first cycle after each reset ends, each reset at its minimum length alone
and together from a random start state, and resets in each cycle of a
transfer between clocks. The resets are those of the interface
specification, section Resets: ``rst_n``, the eight soft resets in CONTROL
and the lost receive clock. The table gives each case with the testbench run
that covers it (``+test=NAME``, vectors in ``tests/cases/NAME.txt``, rounds
and steps counted from 0 as in the bench) and what that run checks. Results
are from the RTL bench on this change. Every run also checks each cell on the links against the
calendar and the model and each frame at the host port against the frame
sent, and it lets a frame be lost only inside the window that a reset opens.

.. list-table::
   :header-rows: 1
   :widths: 18 22 44 16

   * - case
     - run
     - what it checks
     - result
   * - ``rst_n`` alone in mid-traffic
     - ``reset_hard`` (rounds 0 and 2)
     - ``rst_n`` for 100 ns, 4 to 9 us into ten best-effort frames; the
       accesses at the ready times below
     - passes
   * - core soft reset alone
     - ``reset_soft`` (round 7), ``workload`` (mid-cycle), ``dr07``
       (case 6, while a cell arrives), ``reset_cases``
     - the engine restarts at the timer's slot plus LEAD, cut cells are
       never committed, the links lock again, frames after it are whole
     - passes
   * - core soft reset while the flow table is in use
     - ``reset_soft`` (36 steps), ``make isolation-check``
     - the write of CONTROL ends a core cycle later in each step, inside a
       train of 8-byte host frames behind two long ones, and a frame after
       the last step is delivered. With the checker that ``make
       isolation-check`` binds into the register file, the run also fails
       when the segmenter or the resequencer is granted the flow table while
       CONTROL[0] is set, when the shadow port, link lock bits or counter
       events are not read as in reset then, and when no step starts the
       reset while the segmenter requests
     - passes; in the sign-off's runs the checker is not bound
   * - transmit soft reset alone
     - ``reset_soft`` (round 5), ``workload`` (mid-cell), ``dr03``,
       ``reset_cases``
     - fabric time runs on through it (``dr03``: 1200 to 1400 ticks
       across the write) and stays valid; the slot position after it
     - passes
   * - SPI soft reset alone
     - ``reset_soft`` (round 6), ``dr06``
     - no link discards a cell; the frame at the ready time is answered
     - passes
   * - link receive soft reset alone
     - ``reset_soft`` (rounds 1 to 4), ``reset_cases`` (link 0)
     - the link locks again; in ``reset_cases`` the other links discard
       nothing (``reset_soft`` does not check that for these rounds)
     - passes
   * - host receive soft reset alone
     - ``reset_soft`` (round 0), ``reset_sweep`` (steps 0 to 15)
     - a frame that starts in the reset is discarded whole, the links
       discard nothing
     - passes
   * - lost receive clock alone
     - ``dr07`` (each link mid-cell, the host mid-frame, stopped for about
       6 us), ``reset_cases`` (the shortest stop)
     - STATUS shows the clock lost, the link locks again, the other links
       discard nothing, the host frame in progress is discarded whole
     - passes
   * - first access after ``rst_n``
     - ``reset_hard``, ``reset_cases``, ``reset_sweep`` (steps 16
       to 19)
     - an SPI frame 100 ns after the release (ID, CALENDAR, a cleared
       flow-table word, STATUS) and a host frame 300 core cycles after it,
       delivered; the link monitor finds slot 0 within 3 ``clk_tx`` cycles
       of where it was after the first reset
     - passes; the link receive ready time (64 receive clock cycles) has no
       test, since the loopback shows only the lock at the 8th header, and
       the broken pattern of the first header after a reset is not checked
   * - first access after a soft reset
     - ``reset_soft``, ``reset_sweep``, ``reset_cases``, ``dr06``
     - a host frame 40 core cycles after the write's last ``spi_sclk``
       edge, delivered (``reset_soft``) or counted as taken in register
       0x10 (``reset_cases``, core, every step); an SPI frame at the ready
       time after the SPI soft reset; the link lock after a link reset
     - passes; no bound is checked on the time to lock
   * - first access after a lost clock
     - ``reset_cases``
     - a host frame 64 host cycles and 40 core cycles after the clock
       returns is delivered
     - passes; 64 clock cycles and 40 core cycles is the interface
       specification's ready time after a lost clock
   * - ``rst_n`` at its minimum alone
     - ``reset_hard``, ``reset_cases`` (24 times), ``reset_sweep``,
       ``dr03`` (case 3), ``dr06``
     - every ``rst_n`` in these runs is 100 ns long
     - passes
   * - soft resets at their length, alone and together
     - ``reset_soft`` (rounds 0 to 7 alone, round 8 all eight bits in one
       write), ``reset_hard`` (round 1: every soft reset, then ``rst_n``
       0 to 200 ns after the write)
     - a soft reset always lasts exactly 32 core cycles; CONTROL clears
       itself after each
     - passes
   * - lost clock at its minimum
     - ``reset_cases`` (lost clocks)
     - each receive clock stopped for 15 of its cycles (160 ns between
       edges, against 16 core cycles of 139 ns), in mid-traffic; STATUS
       read while the clock counts as lost
     - passes
   * - every reset together at its minimum
     - ``reset_cases`` (lost clocks, last part)
     - every soft reset, ``rst_n`` and lost link 1 and host clocks, each
       started at a random time within 250 ns; the ready-time accesses
       after it
     - passes
   * - random start state
     - every run; sign-off gate simulation
     - reset times, clock phases and traffic come from the seed, so the
       state met is whatever the traffic left. The bench runs seed 1, with
       Verilator's random initial values. Sign-off's gate simulation runs
       every test from seeds 1, 2 and 3 and from all ones on both netlists.
     - passes (run S4); ``reset_cases`` has had no gate simulation
   * - each cycle of the host receive crossing
     - ``reset_sweep``
     - host receive soft reset with the frame's first byte from 6 host
       cycles before the reset to 11 after, 1.087 cycles a step; ``rst_n``
       in four places 9 ns apart just before the first byte
     - passes
   * - each cycle of the SPI crossings
     - ``reset_cases`` (SPI sweeps)
     - ``rst_n`` in 12 places 9.5 ns apart, from 19 ns before the read
       request (24th rising edge) to 85 ns after, and the same around the
       write request (64th edge); a read returns the register or all ones,
       a write lands whole or not at all and is kept once 4 core cycles
       have passed, the entries beside it keep their values
     - passes since the fix below (reads missed before it); writes pass:
       dropped up to 28 ns after the 64th edge, kept from 38 ns on
   * - each cycle of the link crossings
     - ``reset_cases`` (link crossings)
     - core, transmit and link 0 receive soft resets with the write's last
       edge in 8 places 1.087 ``clk_tx`` cycles apart around a slot
       boundary, where every header crosses between the core and the link
       clocks
     - passes
   * - other crossings
     - none
     - not swept: the fabric time copy (``clk_tx`` to core), TIME_LOAD and
       the restart handshake (core to ``clk_tx``), the host transmit byte
       queue against a frame's start, the receive crossings of links 1 to
       3, and ``rst_n`` over any link crossing
     - no test

The miss and its fix. Every SPI read that ``rst_n`` hit, wherever in the
sweep, returned 0x0000_0000, where the interface specification allows only
the register's value or all ones. The specification has the SPI frame logic
reset by ``spi_cs_n`` only, but ``tfi_clkrst`` reset it with ``rst_n`` as
well, so the frame in progress started counting again, never reached its
data phase and left ``spi_miso`` at 0. The frame logic now takes ``rst_n``
in test mode only, and the held read data resets to all ones, so that a read
whose answer ``rst_n`` wiped (its request and acknowledge toggles both
cleared) reads all ones. ``reset_cases`` passes on the changed RTL, and the
crossing entry for ``rst_n`` into ``tfi_spi`` now gives the reason that
holds: a release inside a frame can disturb only that frame.

Each new check was seen to fail once. The SPI read check failed on the RTL
before the fix. On a copy of the RTL whose clock monitors wait 24 core cycles instead
of 16, the run stops at ``link 0's clock stopped for 15 cycles is not shown
lost (STATUS 0x000003fe)``. On a copy whose link 0 receive soft reset also
resets link 3's receive path, it stops at ``the link 0 receive resets
discarded cells on link 3``. Neither copy is kept.

The isolation check was seen to fail on a copy of the register file whose
segmenter grant lacks the isolation term (``make isolation-check-selftest``
builds it): the run stops at ``flow table granted to the segmenter while
CONTROL[0] is set``. The sign-off's mutant check runs the bench without the
checker, on the design as Yosys flattens it, so there the change can be seen
only at the ports. The one access it adds, a sequence number written back in
the cycle in which the core reset starts, moves the flow's next transmit
number on by one for a cell that the reset cuts before it is enqueued. The
ports cannot show whether that cell was enqueued, since the interface
specification does not fix the time from a host byte to the enqueue, so no
check at the ports can tell the two numbers apart.

Two more points came up while writing these tests: the clock monitors start
in the lost state after ``rst_n``, which shows at the ports in no run, and
the ready time after a lost clock. The interface specification, section
Resets, gives both.
Weaknesses: these runs allow the loss of any frame inside a reset's window
(about 20 to 40 us), so most of the traffic sent across a reset is lost and
only recovery is checked. ``reset_cases`` holds three parts in one run,
because the bench may have twelve runs at most and now has twelve, so a
failure in an earlier part fails the same run as the listed miss, and its
pending row then hides it. The run simulates 2.0 ms in about 10 s, and the
bench's runs took 45 to 47 s together in the runs that checked this change, against
the 40 s at which sign-off warns that gate simulation and mutants slow down.

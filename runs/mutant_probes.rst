==========================================
Surviving mutants: fourth and fifth rounds
==========================================

The sign-off mutant check drew the same 30 mutants over all modules in S7, S8
and S9, and caught 25 against a bar of 26. The survivors were 4, 6, 7, 15 and
22. Three earlier rounds of tests caught none of them (tick tolerance, host
frames across a long ``rst_n`` and a random start state; a test-mode
FABRIC_TIME probe; bank-fill trains of one-cell frames of 1 to 51 bytes). This
record covers a fourth round on the RTL of cd69dba. Mutants 4, 15 and 22 were
each worked through from the first internal difference to the ports, in
scratch benches outside the repository. Each scratch bench was built from
sign-off S9's mutant netlist (``+signoff_mutant=N``), and for 4 and 15 also
from a copy of the RTL with the mutant written in by hand and internal probes
added. None of the scratch benches is kept. Mutants 6 and 7 were worked
through on paper only.

The round found one design defect, the calendar pause below. It is fixed in
the RTL (the design plan's RTL freeze table), and it gave no further catch.

Mutant 4: calendar reads in flight
==================================

``rtl/tfi_cal.sv``: ``in_flight[1]`` stuck at 0, so the engine's room check
reads 2 and 3 reads in flight as 0 and 1. In steady state the engine reads one
entry per slot, so at most one read is in flight and nothing changes. Reads
come back to back only when ``CALENDAR[0]`` is set again while the engine is
close to the timer. Two SPI write frames are at least 6.5 us apart, just over
five slots, so the one burst that the ports can cause starts at distance 0 and
reads five entries, the first of them for the slot already in progress. In
that burst the mutant reads the fifth entry in cycle 7, where the design
reads it between cycles 8 and 14. The grant queues do not overflow: with all
four links on one queue the dequeues come every second cycle, and the count
stays at 4.

Both versions then restart the transmit side, because the first entry's
grants are late. The restart clears the grant queues and releases every
reservation, so every output pin showed the same signature in design and
mutant. This was checked in four variants: re-enable at tick 30 and tick 110
of the slot, and two other seeds, with core periods of 8.695 and 8.9 ns.
Counters 0x13 to 0x16 matched. The only state that could outlast the restart
is the sprayer's class pointer, and only if a host cell is enqueued inside the
gap of 1 to 7 cycles between the two read times. The specification does not
fix when the engine reads within a burst, so a test built on that race would
need a bound the specification does not state. A host enqueue swept against
that gap was not run.

Defect found: in the design the same scenario lost a frame. The engine read
entry 262 at 481,549 ns, during slot 262. All four of its cells were late at
the start of slot 263, and counters 0x13 to 0x16 read 1 each. The restart then
lost the fetched cells, and the 27-cell frame never reached the host port.
The specification said nothing about a pause of the engine, and the bench had
kept the engine off for more than LEAD + 1 slots. A calendar pause phase is
now in bench run ``dr06``. It writes CALENDAR[0] = 0 and then 1 back to back,
at four phases of a slot, and requires every frame to be delivered and
counters 0x13 to 0x16 to stay at 0. On the RTL of cd69dba it failed ("frame 4
did not leave the host port within 40000 ns"). The engine now stops when
CALENDAR[0] is cleared and starts again at the current slot plus LEAD. The
specification's Calendar section states this, and the phase passes. With the
fix no burst is left, so mutant 4 acts in no reachable case the probes found.

Mutant 15: host transmit reads in flight
========================================

``rtl/tfi_host_tx.sv``: ``flight_valid[2]`` stuck at 1 in ``flight_count``,
so host transmit reads at most three words ahead instead of four. It first
differs in a cycle where the buffer holds three words, counting those in
flight, with the third stage empty. There the design reads and the mutant
waits for two words, then reads twice three cycles apart. It ends about one
word behind. The next frame's first words come later, and this reaches
``host_tx_frame`` only where the 16-byte queue to ``clk_tx`` empties before
the next frame's first two bytes are in it.

The probes measured, at each frame boundary where the specification asks for
exactly one idle cycle, the time from the next frame's second byte entering
the byte queue to that frame's start at the port:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - condition
     - design
     - mutant
   * - smallest margin, links idle
     - 109 ns
     - 80 ns
   * - smallest margin, four links at line rate
     - 109 ns
     - 35 ns
   * - frame ran dry (strobe high, queue empty)
     - never
     - never

The patterns tried were 11 trains (worst: a 113-byte three-cell frame before
a 57-byte two-cell frame, with last cells of 1 to 8 bytes), 4 bench seeds and
several starting times of the link load. The one effect visible at a port is
the known one: the frame after a 2-byte one-cell frame starts 10 cycles after
it instead of 6. That is inside the specification's 32-cycle bound behind a
one-cell frame under 30 bytes. A train phase under link load, which checks the
one-idle-cycle rule in full, passed on both design and mutant and is not kept.

Mutant 22: the slot timer's core-side reset
===========================================

``rtl/tfi_core.sv``: ``rst_slot_timer_n`` stuck at 1. That reset clears the
slot timer's flush synchroniser and acknowledgement on the ``clk_core`` side.
After a transmit soft reset (CONTROL[1]), the mutant raises the
acknowledgement while the reset is still on. The design raises it one core
cycle after its release flop, so the mutant's reaches ``clk_tx`` about two
core cycles earlier. When a slot boundary falls in that window, the flush
ends one boundary earlier, the engine restarts a slot earlier, and the first
granted cell goes out one or two slots earlier. After a core soft reset the
mutant can start the engine one core-copy update (80 ns) earlier. After
``rst_n`` fabric time restarts, the first boundary comes about 128 ticks after
release, and there is no difference.

A sweep of 30 steps of 1.087 ``clk_tx`` cycles moved the end of the soft-reset
write from 450 ns to 135 ns before a slot boundary, with 81 best-effort cells
queued. In every step and in both versions, the first header carried the
broken pattern at the first slot boundary after release. Counted from that
header, the first granted cell came after:

* design: 3 slots (4 in three steps; 5 in step 9);
* mutant: 3 or 4 slots, never later than the design.

The specification gives only an upper bound ("granted cells follow within
LEAD + 1 slots"). The mutant is never later than the design, so a test that
caught it would need a lower bound, and the design itself gives 3 slots in
most phases. The same sweep with a core soft reset sent the first cells in
the same slot in all 30 steps. In one step the links that took the first
sprayed cells differed; the specification fixes neither the link pointer's
start nor the restart entry.

In step 9 the design's first granted cell came exactly LEAD + 1 slots (6,400
ns) after the first header. The acknowledgement arrived just after that
boundary, so the flush ran one slot more, and the core's copy then took the
later slot number. The design meets the rule at its bound only if the bound is
counted from the first slot boundary and includes it. Counted from the
release, it is over by 33 core cycles. This is listed as a weakness. A core
soft reset whose release coincides with a ``cycle_start`` boundary was not
measured.

Mutants 6 and 7
===============

Mutant 6 (``rst_n`` stuck at 1 in the host receive reset group's source)
leaves that group out of reset while ``rst_n`` is low. Two or three core
cycles after the release, the clock monitor, which starts lost, puts it into
reset anyway, and releases it only once the host clock has run. In test mode
the group ignores ``rst_n`` altogether. A host frame that runs across the
pulse, or starts during it, is dropped in both versions, because the segmenter
is reset too. The flow-table clear that ``rst_n`` starts then drops every
frame whose first byte arrives in the next 300 core cycles. In test mode an
SPI read is only possible within 64 edges of an ``rst_n`` release, inside that
clear. No port difference was found.

Mutant 7 (a transmit fetch word entry never reset) is read only when its
valid bit, which is reset, is set, and that bit is set by the write that also
loads the entry.

Result of the fourth round
==========================

No test of this round catches a surviving mutant. Mutant 4 now acts in no
case the probes reached, 15 and 22 show only inside bounds that the
specification states, and 6 and 7 show at no port. The class stays open with
its best figure. Under the sign-off's rules a survivor is answered with a
better test, and none of the five has one within the specification.

Fifth round: mutant 15 under queue manager load
===============================================

The fourth round loaded the host transmit side with link traffic into the
train's own queue, and the longest wait it made at a frame boundary was 16
core cycles from ``frame_done`` to the next frame's dispatch. This round
looked in the RTL for a longer legal wait, on R11's mutant netlist (the RTL
of b8aebaa) and a scratch copy of the RTL with probes, in scratch benches
that are not kept.

The wait, from the RTL. The last read of a frame is granted in cycle g
(``tfi_host_tx.sv``, read issue); ``frame_done`` is seen at g + 1, and the
egress queue manager loads the next head, reads it and dispatches at g + 7,
six cycles on. In its idle state the queue manager takes dispatch, then a
head read, then a time-out, then a new cell, and an operation it has started
runs to its end first. The longest is linking a one-cell frame (operate,
release read, three release waits, release add, release write, link: 8
cycles, 9 with a link write into a queue that is not empty). When that frame
goes into an empty queue of lower index than the train's, the head search
reads that queue first, 5 cycles more, and a frame not yet due there gives
no dispatch. A deframer word write, first at the bank, adds one. The longest
legal wait is then 19 or 20 cycles; the probes saw 18 and 19.

Thresholds, measured by delaying the dispatch on purpose in the scratch RTL
(a probe, not legal stimulus): behind a 57-byte frame (two cells, the last
of one byte) the mutant misses the one idle cycle from a wait of 18 cycles,
and the design from about 27. Waits of 18 to 26 cycles tell them apart, and
only the lower-queue head read reaches them.

The test. Bench run ``dr02`` begins with a phase "train under link load":
flow 156 holds egress queue 7 with an offset of 8,000 ticks; 80 frames of
57 bytes wait behind it; from 4 us before flow 156 is due, 60 one-cell
frames of 30 bytes go to egress queues 0 to 6, one a slot, with an offset
of 1,500 ticks, so each is not yet due when its header is read. The bench
first checks that every train cell was seen on a link at least two slots
before the release, so every train frame is ready, and then requires each
train frame to start exactly one idle cycle after the frame before it, the
interface specification's rule for the host port. The case is generated by
``model/gen_vectors.py`` (groups 9 to 11 of ``dr02``).

Results of the scratch runs, on R11's mutant netlist and RTL: with no mutant
the phase passes, from Verilator's zero and random start states, and on
bench seeds 1 to 4; with mutant 15 on it fails ("frame 212 of the train
under link load left 20 ns after the frame before it, not one cycle") with
the sign-off's plusargs, and on seeds 2 to 4 as well (1 or 2 late frames
each). The design's smallest margin in the phase is 91.6 ns, at a wait of 18
cycles. Grids of load with offsets from 800 to 1,800 ticks and other trains
(frames of 57, 62, 68, 81, 113 and 126 bytes, four frames of 30 and 31
bytes) gave no catch; one grid point of six caught it.

Limits of the test: only one or two of the 80 boundaries land in the
window, so the catch depends on the phase of the load against the train. A
sweep of that phase cycle by cycle did not fit in the banks and was not run.
Mutants 4, 6, 7 and 22 were not probed again. The sign-off result of the
test is that of the closing run that follows it.

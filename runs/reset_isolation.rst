==================================================================
Soft reset isolation in the RTL, runs R15 and R16 (branch wt-rst)
==================================================================

Design review cases R9 to R11 found that the asserting edges of the core,
transmit and host receive soft resets (and of a lost host clock) reach
registers that they leave running after the next clock edge's setup at the
slow corner (``review_r3_r8.rst``; ``make measure-reset-assert``). This
record covers the RTL change made for them, the review of that change, the
early measurement, and the runs that took it to layout.

The change
==========

Every case is closed in the same way: the running side ignores the resetting
side from the edge at which the event's source register rises (a CONTROL bit
or a clock monitor's lost flag), one ``clk_core`` edge before the group flop
clears the units, with the source register itself as the gating term. With
the source held at its asserting value, as the measurement holds it, the
gates' controlling value blocks every path from the clearing flops. The
changes, by case (rows of the design review):

* R9, R14, R15, core soft reset: while CONTROL[0] is set the register file
  grants neither the segmenter nor the resequencer a flow-table access (SPI
  is granted whatever they request), reads the calendar's shadow port, the
  link lock bits and the counter events as in reset, and the calendar
  engine's swap terms are ignored until the engine leaves reset.
* R10, transmit soft reset: the flush request's ``clk_core`` synchroniser
  takes ``rst_n`` only and its input is held at the raised flush while
  CONTROL[1] is set; while CONTROL[1] is set the transmit fetch does not
  look at the transmit queues' full flags, the host transmit core side takes
  its byte queue as down, and each link's late-head level is not passed to
  the core side.
* R11, host receive soft reset and lost host clock: the segmenter takes the
  host receive queue's outputs through gates that the condition raising the
  host group closes from the edge at which it rises; the queue then reads as
  in reset (empty, flush) and is not popped.

The synchronous clear first proposed for R11 was not taken: the queue's
storage and write pointer, cleared from the host clock's synchroniser, would
still have reached the segmenter and the read side's synchroniser in mid
cycle.

Review of the change
====================

A review of the change (the requirements, the interface specification and
the RTL read, nothing run) worked the cases through cycle by cycle. It found:

* The late-head stretcher, first moved onto ``rst_n`` alone, then ran on
  inputs that clear asynchronously to ``clk_tx``, and could count a late
  head of a cell that the transmit restart cleared. Changed: the stretcher
  stays on the transmit reset and its level is gated before the core side's
  synchroniser instead.
* The swap mask, first held only while CONTROL[0] is set, ended four cycles
  before the engine's release, so a start seen in those cycles could take a
  swap on a restart that does not happen. Changed: the mask holds until the
  engine leaves reset.
* The core soft reset clears the transmit queues' read sides while the link
  transmitters and the flush request on ``clk_tx`` keep running (case R16,
  open; it was there before the change, and the measurement times
  ``clk_core`` registers only).
* In test mode the host receive isolation is masked and the others are not
  (case R17, low, not changed).
* The crossing entry's reason said the flush synchroniser's input cannot
  pulse, and had the polarity of ``flush_clear`` wrong; it now says when a
  pulse can come and why it is harmless.

Early measurement
=================

``make place THREADS=4`` and then ``scripts/reset_assert_spread.tcl`` on the
repair stage's database at each corner (wire estimates, no clock tree, no
parasitics; the counts of running ends reached are exact, the slacks are
not): every one of the twelve events reaches no running ``clk_core``
register or clock gate at the three corners, where the core soft reset
reached 156, the transmit soft reset 911, and the host receive soft reset
and the lost host clock 329 each on the main line's database of the same
stage. The bench (``signoff run ... --only lock,design,bench``) passes.

Runs
====

R15, at commit 457750a (before the review's changes), was started as a
closing run and stopped by hand in global routing once the review had found
the first two cases above. Its second start, at 9bf4a1d, stopped in the
repair stage: the reset tree walk of ``flow/repair.tcl`` reached a bond pad
(``IO_BOND_pad_host_tx_data[5]``), which has no Liberty cell, and
``get_property`` stopped the stage (STA-2201). Commit 0ab0cda takes each
load's master name from the instance.

R16 is one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh
clone of 0ab0cda with an empty ``build/``.

Started at 23:54. Its flow reached the final database and GDS; the release
of this project (run R14) was cut while its sign-off S16 was still running,
so its later groups and its ``make measure`` are not on record. What it gave:

* Repair on the final routes (flow's extraction): setup at slow +0.102 ns,
  hold +0.210 ns at slow and +0.081 ns at fast (R14: +0.065, +0.161,
  +0.069 ns). Cells from synthesis 52,864 (main line 52,574).
* S16, the groups that had finished at 02:29: ``slack`` 36 of 36 pass,
  ``corners``, ``parasitics``, ``crossings`` (8 of 8, with the two gated
  entries), ``equiv``, ``structure``, ``placement``, ``grid``, ``antenna``,
  ``size``, ``routing``, ``coverage``, ``power``, ``constrained``, ``sdc``,
  ``clocks``, ``exceptions``, ``lvs``, ``bench`` (22 of 22), ``macros``,
  ``ir``, ``gatesim``, ``design`` and ``lock`` pass; ``drc``, ``mutants``,
  ``rtl`` and ``goals`` had not finished; ``electrical`` fails 13 of 19: one clock
  buffer of the tree, ``clkbuf_4_8__f_clk_core_gates``, drives 9 loads
  against the kit's fanout limit of 8, in both modes at every corner.
* ``scripts/reset_assert_spread.tcl`` on R16's final database with the
  flow's extracted parasitics at each corner (2 threads each, run by hand
  beside the sign-off; the sign-off's own parasitics were not yet written):
  all twelve events pass at slow, typical and fast. No running register
  is reached by any event; the core soft reset's own SRAM wrapper check
  passes (at slow: the enables' setup +1.185 ns and hold +3.684 ns; the other pins' hold +3.476 ns, and their setup -0.722 ns against the edge after next, which the check allows).
* ``scripts/clock_tree.tcl`` on the same parasitics at slow: ``clk_core``
  insertion 3.340 ns and skew 0.698 ns, over the 0.6 ns target. The clock
  tree step already gave 0.554 ns before its repair (R14's layout: 0.478 ns);
  the gated flops' branch comes latest (3.051 to 3.440 ns against 2.886 to
  3.274 ns for the free flops). Not traced further.
* A dry run of the CI targets on 0ab0cda (empty ``HOME``, 3 jobs, at low
  priority beside the runs): ``test-function``, ``test-xcheck`` and
  ``test-iqm`` pass; the flow and early targets were stopped before they
  ran. Its mutant run gives 26 of 30 caught, survivors 4, 6, 7 and 22 as on
  the main line, and in the control logic a new survivor, 90: the isolation
  gate ``~core_isolated`` in the flow-table arbiter's segmenter grant stuck
  at 1. The RTL bench cannot show it, since every flop clears at once there.
  Control logic: 85 % caught (17 of 20; bar 70 %), survivors 90, 107 and
  111, against 18 of 20 on the main line.

So the change closes the soft reset assertion on a routed layout, as far as
the flow's extraction shows, and costs nothing in setup; it is held back by
the clock tree of this layout (skew, one fanout), which the change did not
touch directly. Open: the clock tree on this layout, the control-logic
survivor, and cases R16 and R17 of the review.

The change reached layout again in the closing run R17 with the clock tree
stage on Metal4's wire figures (``clock_tree_estimates.rst``,
``closing_r17.rst``): no event reaches a running register at any corner on
its sign-off's parasitics; one check at an SRAM's enable pins misses at
slow.

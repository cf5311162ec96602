=====================================================================
Run R20 and its sign-off S20: the changes after release 1.7, laid out
=====================================================================

R20 is the first layout of the RTL that holds the changes after release 1.7
(design plan, section Changes after release 1.7, and the last rows of the
table in section RTL freeze): design review cases R8, R13, R16, R17 and R21,
the SPI inputs timed from the falling edge of ``spi_sclk``, and seven
behaviours mended to the interface specification. It replaces ECO 1 on
release 1.7's database (run record ECO 1), whose trial E9 of two of the
mends missed setup by 0.931 ns. It is a development run, not the release
run: it was made in a clone whose ``build/`` began empty, but by ``make gds``
first and ``make signoff`` after it, with other work on the machine.

Commands and times
==================

* ``make gds THREADS=8 ROUTE_THREADS=12`` on a fresh clone of commit 86d0569
  with an empty ``build/``: 16:04 to 17:55 (111 minutes), while bench builds,
  a flow trial (T20 below) and two other checkouts' bench builds shared the
  machine (load average 14 to 18 on 15 cores).
* The clone was then brought to commit 3d0ae45, which changes only the bench
  and the model against 86d0569 (``rtl/``, ``constraints/``, ``flow/`` and
  ``signoff/`` are equal), and ``make signoff THREADS=8 ROUTE_THREADS=12
  JOBS=12`` ran from 17:56: the flow was up to date by its content stamps,
  so the command ran the sign-off S20 with ``--record``, the measurements,
  the pad list and the views on R20's database.

Synthesis and the stages
========================

.. list-table:: R20 against R19 (release 1.7's RTL, the same flow and thread counts)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R19
     - R20
   * - cells after synthesis (``synth_stat.txt``, buffers included)
     - 52,818
     - 54,803
   * - clock tree: ``clk_core`` insertion at slow, max; skew (stage estimate)
     - 3.100 ns; 0.382 ns
     - 3.164 ns; 0.352 ns
   * - eco stage, setup at slow before and after its repair
     - -0.716, -0.039 ns
     - -0.851, -0.637 ns
   * - route repair stage, setup at slow before and after
     - -0.039, +0.117 ns
     - -0.637, -0.374 ns
   * - hold after the route repair, slow and fast
     - +0.139, +0.032 ns
     - +0.121, +0.030 ns
   * - hold buffers (``final.rpt``)
     - 2.79 % of cell area
     - 2.76 % of cell area
   * - router markers
     - 0
     - 0

Setup at slow
=============

S20's slack group fails on one item: setup in func at slow, -0.374 ns, three
endpoints of 23,919 (-0.374, -0.145 and -0.008 ns), all from the host receive
queue's read pointer ``u_core.u_host_rx.u_fifo.rd_bin[2]`` into the
segmenter (``frame_state[1]``, ``write_sequence[4]`` and ``[6]``). Read in
S20's report (``timing/func/slow_1p08V_125C/setup.rpt``): the path runs
through the queue's read multiplexer, now over 32 entries (the host receive
queue went from 16 to 32 entries, interface specification, section Host
port), and then through a string of 44 single-load ``rebuffer`` cells that
the timing repair left in series, which take about 5.3 ns of the path. The
closing notes of the sign-off command describe this pattern (repair strings
rebuffer cells on a side path and then fails on it). Trial R21 below takes
such strings out in the route repair stage; registering the queue's read data
ahead of the segmenter was not tried.

Sign-off S20
============

``signoff run signoff/beaumaris.toml -j 12 --record``, called by ``make
signoff``, 17:56 to 19:22, before ``signoff/pending`` had its rows::

    SIGNOFF FAIL beaumaris (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, slack; not applicable: frozen, rebuilt, levels, faults, record

* slack: setup at slow as above; typical +2.456 ns, fast +3.345 ns; hold
  +0.121 / +0.158 / +0.030 ns; shift setup +1.563 ns, hold +0.079 ns.
* bench: 21 of 22 items; the run ``dr03`` fails, "flow 133: frame 4 never
  left the host port, frame 7 did". A run of the bench with debug prints in
  the resequencer and the deframers (a scratch copy, not kept) showed the
  cause: the time load moves the slot boundaries, the chip's four receivers
  hunt for the framing again, and link 2 locks only 29 us after the load
  (links 1, 0 and 3 about 11, 19 and 20 us after it), while the run sends its frames
  once the bench's own link monitor has locked. Frame 4's cell number 3 and
  flow 130's number 6 went out on link 2 before it locked and were lost, and
  the resequencer's time-out then skipped them. The slot order mend changed
  which link carries those cells: on the RTL without it the run passes at its
  default seed. With the run also waiting for STATUS[4:1] (tried, not
  committed) the loss is gone, and the run fails on a time stamp instead:
  frame 16, the first one-byte frame of a line-rate run after an idle port,
  is stamped 27 ticks after the fabric time at its first byte, where the
  bench allows 8. On the RTL without the slot order mend the run fails that
  way at seeds 3, 5, 6 and 7. The cause of the late stamp was not
  established.
* gatesim: the run ``dr03`` fails the same way on the synthesised and the
  final netlist; the other runs pass.
* coverage and mutants: not judged, since they need every run to pass.
* Passed: design, size, placement, structure, antenna, crossings (10 of 10),
  grid, equiv, parasitics, electrical (19 of 19), corners, routing,
  constrained, exceptions, clocks, sdc, macros, power (229.9 mW), bench's
  other 21 items, ir (0.74 %), lvs, rtl, drc (no marker) and goals. The
  bench's runs took 83 s together, against the 40 s that sign-off asks for
  (a note).
* Figures: 50,510 logic cells, 72,381 placed, 11,479 registers, cell area
  1,361,210 um2, utilisation 53.85 % (the specification asks for 53 % within
  half a point), host rate 99.61 %, calendar latency 5 cycles.

Measurements
============

``make signoff`` ran the project's measurements on S20's parasitics after
it (from 19:22): ``clk_core`` insertion 3.201 / 2.037 / 1.377 ns and skew
0.455 / 0.322 / 0.240 ns (slow, typical, fast), hold buffers 2.932 %,
current density 0.4043 of the limit (Metal1), TM2.bR 0 faults, scan flush
on eight chains (1,434 to 1,435 flops each), the shift false path proof (0
unproved) and the reset synchroniser false path (0 faults), the soft reset
assertion check (36 of 36; core soft reset at the SRAM enables +1.404 ns at
slow) and ``make measure-reset-cases`` (R8: no calendar pin register
reached at three corners; R16: no race end) pass. Utilisation fails: 53.85 %
against the band of 52.5 to 53.5 %. The fill grounded in the extraction
fails at func setup at slow, -0.405 ns (-0.374 ns unfilled, the same path);
every other mode and corner passes with it. The pad list passes (no
difference against the final DEF). The hand-off views ran last and had not
ended when this record was written.

Trial R21: repair strings taken out
===================================

R21 is R20's eco stage database with the route repair stage of commit
51bea2a: on every path under 0 ns at slow, each run of eight or more
``rebuffer`` cells in series, each driving only the next, is removed before
the repairs on the extracted wires, and the far end of each string is
connected again inside the incremental global route so that its net is
routed anew (``flow/route_repair.tcl``, ``remove_repair_strings``). Run in a
copy of R20's build, ``make gds THREADS=8 ROUTE_THREADS=12`` from 18:58.
Two first tries stopped: removed inside the incremental global route, the
buffers stopped it (GRT-0703); and a string's far end that was itself a
removed buffer was not skipped. Result: 79 buffers removed in 3 strings, 51
cells new or resized, 101 nets with new global routes, 0 router markers;
setup at slow +0.039 ns, hold +0.119 ns, fast setup +3.346 ns and hold
+0.039 ns, by the flow's extraction (R20: -0.374 ns at slow). A partial
sign-off S21p (``signoff run signoff/beaumaris.toml -j 8 --only
slack,electrical`` on R21's build at 3d0ae45, 19:57 to 20:01) passed both:
setup at slow +0.039 ns, typical +2.459, fast +3.346; hold +0.119 / +0.157 /
+0.039 ns; shift setup +1.555 ns and hold +0.071 ns; electrical 19 of 19.
R21 had no full sign-off, and its measurements were not run.

Trial T20
=========

T20 (``make gds THREADS=6 ROUTE_THREADS=6`` on commit 38399fe: the changes of
ECO 1 and four of the seven mends, without those of the host receive queue,
the queue limit and the slot order) ran from 14:38 beside the bench builds;
its detailed route was stopped once by the loss of the shell that had started
it and restarted from the global route database. It reached the end of the
route repair stage: setup at slow -0.403 ns after the eco stage (at the
calendar's read enable register ``u_cal.cal_ram0.re_q``, from the slot timer's
``core_time`` through a ``buf_1`` driving 0.19 pF) and -0.676 ns after the
route repair, which made it worse. T20 was not signed off.

The layout picture ``routed_r20.png`` is of R20's final DEF (``make -f
flow/Makefile routed-picture`` in the run's clone).

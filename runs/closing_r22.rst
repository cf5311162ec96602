==============================================================
Run R22 and its sign-off S22: the changes after release 1.7
==============================================================

R22 lays out the RTL of the changes after release 1.7 with the flow of
commit 51bea2a, whose route repair stage takes out strings of single-load
repair buffers on failing paths (trial R21 in ``closing_r20.rst``). The RTL,
constraints and flow are those of R20 and R21; only the bench changed
against S20 (section Bench below). It is a development run, not the release
run: ``make gds`` and ``make signoff`` ran one after the other in one clone,
with other work on the machine.

Commands and times
==================

* ``make gds THREADS=8 ROUTE_THREADS=12`` on a fresh clone of commit 0ff29ee
  with an empty ``build/``, from 02:50 to 06:46, while trial R23 (below), bench builds
  and a functional sign-off run shared the machine (load average up to 25
  on 15 cores).
* The clone was then brought to commit edf999c, which changes the bench,
  the vectors, ``signoff/pending``, the Makefile's ``test`` target, CI and
  documents against 0ff29ee (``rtl/``, ``constraints/``, ``flow/`` and the
  sign-off configuration are equal), and ``make signoff THREADS=8
  ROUTE_THREADS=12 JOBS=12`` ran from 06:46: the flow was up to date by its
  content stamps, so the command ran the sign-off S22 with ``--record``, the
  measurements, the pad list and the views on R22's database.

R22 repeats R20 up to the eco stage (setup at slow -0.851 ns before the eco
stage's repair and -0.637 ns after it, as in R20) and R21 in the route
repair stage (79 buffers taken out in 3 strings).

Stages and slack
================

.. list-table:: R22 against R20 and trial R21
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - R20
     - R21
     - R22
   * - eco stage, setup at slow before and after its repair
     - -0.851, -0.637 ns
     - (R20's database)
     - -0.851, -0.637 ns
   * - route repair stage: repair buffers taken out
     - none
     - 79 in 3 strings
     - 79 in 3 strings
   * - setup at slow (sign-off)
     - -0.374 ns (S20)
     - +0.039 ns (S21p)
     - +0.039 ns (S22)
   * - hold at slow, typical, fast (sign-off)
     - +0.121, +0.158, +0.030 ns
     - +0.119, +0.157, +0.039 ns
     - +0.119, +0.157, +0.039 ns
   * - shift setup, hold (sign-off)
     - +1.563, +0.079 ns
     - +1.555, +0.071 ns
     - +1.555, +0.071 ns

R22's worst setup endpoint at slow is the ingress queue manager's count of
queue 8 (``u_core.u_iqm.g_queue[8].queue_count[5]``), from the calendar's
``fifo_count[0]``, at +0.039 ns; the host receive queue's path that failed
in S20 is no longer among the worst.

Bench: the run dr03 and the isolation check
===========================================

S20 failed the run ``dr03`` on a lost frame: the time load restarts the
slots, the chip's receivers hunt for the framing again (link 2 locked 29 us
after the load), and the run sent its frames once the bench's own link
monitor had locked. The run now also waits for STATUS[4:1] after the load.

With that wait, the run failed on a stamp: the cell taken for frame 16 was
stamped 27 ticks after the fabric time at its first byte, where 8 are
allowed. A run with the link, slot and sequence number added to the
``+trace_stamps`` lines showed the cause in the bench. Frames 16 and 20 are
one-byte frames of flow 142 with the same byte, so the bench cannot tell
their cells apart by content, and it took the first such cell it saw for
the first frame sent. Both cells left in slot 69, number 1 (frame 20) on
link 1 and number 0 (frame 16) on link 3, and the monitor checks link 1's
cell first::

    stamp frame 16 flow 142 seq 1 length 1 link 1 slot 69 lag -27 ticks
    stamp frame 20 flow 142 seq 0 length 1 link 3 slot 69 lag 17 ticks

The chip stamped both frames correctly. Among identical one-cell frames
of a flow, the bench now takes the first sent whose stamp window holds the
cell's stamp, and the first sent only if none does. The run then passes at
seeds 1, 3, 5, 6 and 7, and the twelve sign-off runs pass on the RTL.

``make isolation-check`` failed because none of the twelve core soft reset
steps of ``reset_soft`` started the reset in a cycle in which the segmenter
requested the flow table. A scratch copy of the checker that printed the
requests around each step showed why: the reset started 35 to 87 ns after
the segmenter's last request in every step, and the offset did not move by
a core cycle from step to step as the run intends, since the segmenter's
requests wait for its cell writes, which wait behind the transmit fetch and
so keep no fixed phase to the host clock. The run now has 36 steps; the
checker then sees the segmenter request in 4 cycles with CONTROL[0] set,
grants none, and passes. ``make test-isolation`` is back in ``make test``.

Trial R23: five microns less between the pads and the core
============================================================

R20's utilisation, 53.85 %, is above the band of 53 % within half a point.
The floorplan sizes the core for 53 %, but the die-area goal (8.25e6 um2)
caps it: the floorplan's own estimate for R20's cells is 54.87 %, with the
core at 2151.84 x 2150.82 um. Against release 1.7 the changes after it
added about 29,000 um2 of cells at the same core. R23 is R22's flow with
``CORE_MARGIN`` at 35 um in place of 40 (the core ring's 29.5 um and 5.5 um
to the pads, over TM2.bR's 5 um), run beside R22 in a clone of its own
(not committed): core 2161.92 x 2158.38 um, floorplan estimate 54.42 %,
which at R20's cell area is about 53.41 %.

Its eco stage read -0.928 ns at slow before its repair and -0.448 ns after
it (``u_core.u_spi.read_data[3]``); the route repair stage found no repair
string on the failing paths, and its setup repair, on wire-load estimates
(EST-0027), found no violation. It was stopped in that stage's routing, so
that R22, which repeats the layout that passed setup in S21p, could be
signed off in the time left. Its utilisation and slack were not measured.

Sign-off S22
============

``signoff run signoff/beaumaris.toml -j 12 --record``, called by ``make
signoff``, from 06:46; the verdict came at about 09:02 and ``make signoff``, with its
measurements, pad list and views, ended at 09:26::

    SIGNOFF PASS beaumaris: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack: func setup +0.039 ns slow (``u_core.u_iqm.g_queue[8].queue_count[5]``
from ``u_core.u_cal.fifo_count[0]``), +2.459 typical, +3.346 fast; func hold
+0.119 / +0.157 / +0.039 ns; shift setup +1.555 ns, hold +0.071 ns. LVS 26 of
26 items, DRC no marker, router checker 0 violations,
static IR drop 0.74 % (8.879 mV), power 229.88 mW at typical (142.98 mW in
the pads). Size: 54,782 cells after synthesis, 50,510 logic cells and 72,303
placed, 11,479 registers, 1,360,450 um2 of cells, the sign-off's
``utilisation_pct`` 53.83. Bench: host rate 99.61 %, calendar latency 5
core cycles, the runs 119 s in all; coverage lines 98.24 %, branches 97.21 %;
mutants 26 of 30 (86.7 %), control 14 of 20 (70 %). S22 recorded its figures into
the clone's ``runs/signoff.csv``; that clone is gone, so the figures above
are read from S22's ``report.json``, kept in the build folder.

Measurements
============

The project's measurements were run on S22's parasitics beside the
sign-off, as ``make measure`` with ``MEASURE_OUT=build/measure_early`` once
the sign-off had written its parasitics (06:48), so that they could be
read before ``make signoff`` reached them; the current density there is
taken from the session's own grid analysis, since S22's IR folder did not
exist yet. ``make signoff`` then ran ``make measure`` on the same
parasitics with S22's IR folder: the same results, with the current
density at 0.4043 of the limit (Metal1) in place of the session's
estimate.

Results: ``clk_core`` insertion 3.204 / 2.036 / 1.374 ns and skew 0.458 / 0.326 / 0.244 ns
(slow, typical, fast), hold buffers 2.934 % of cell area (2,446 cells,
39,913 um2), TM2.bR 0 faults, scan flush on eight chains (1,434 to 1,435
flops each), the shift false path proof (0 unproved) and the reset
synchroniser false path (0 faults), the soft reset assertion check (36 of
36; core soft reset at the SRAM enables +1.388 ns at slow) and the R8
calendar reset check of ``make measure-reset-cases`` (no calendar pin
register reached at three corners) pass. Two fail:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - measurement
     - R22
     - limit
   * - utilisation, keep-out included
     - 53.83 % (cells 1,360,450 um2, SRAMs 1,130,904 um2, core 4,628,221 um2)
     - 53 % within half a point
   * - func setup at slow, fill grounded
     - -0.028 ns at ``u_core.u_spi.read_data[5]`` (+0.173 ns unfilled);
       the worst unfilled endpoint goes from +0.039 to +0.010 ns
     - not negative

With the fill grounded, six pins go over a slew and five over a capacitance
limit at slow in func; hold improves at slow and fast. Each miss has a row
in ``signoff/pending``.

Open
====

* Utilisation 53.83 % (pending row ``measure-utilisation``); trial R23's
  core is the candidate for the next layout.
* Func setup at slow with the fill grounded, -0.028 ns (pending row
  ``measure-fill``).
* Setup at slow has 0.039 ns of margin, met only after the route repair
  stage took out 79 repair buffers.
* No release run was made.

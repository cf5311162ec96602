===============================================================
Run R24 and its sign-off S24: the resequencer's full-table skip
===============================================================

R24 lays out the RTL of the changes after release 1.7 with the resequencer
change of commit 328977b (design plan, section RTL freeze: a held cell's age
in core cycles, and with the table full a skip once a held cell has waited
256 core cycles), together with a larger core: the core ring's two lines are
8 um wide in place of 10 um and the margin between the pads and the core is
31 um in place of 40 um, so that the core that the die-area goal caps grows
from 2151.84 x 2150.82 um (R22) to 2169.60 x 2169.72 um. It is a development
run, not the release run: ``make gds`` and ``make signoff`` ran one after the
other in one clone, with other work on the machine.

Commands and times
==================

* ``make gds THREADS=8 ROUTE_THREADS=12`` on a fresh clone of commit 328977b
  with an empty ``build/``, from 15:54 to 19:29, while bench builds, bench
  runs, a functional sign-off run and floorplan trials shared the machine.
* The clone was then brought to commit 5ac8d24, which adds the bench case
  ``reseq_full_age`` and changes documents against 328977b (``rtl/``,
  ``constraints/``, ``flow/`` and the sign-off configuration are equal), and
  ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` ran from 19:29: the
  flow was up to date by its content stamps, so the command ran the sign-off
  S24 with ``--record``, the measurements, the pad list and the views on
  R24's database.

Stages and slack
================

.. list-table:: R24 against R22 (the flow's own reports; sign-off figures below)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R22
     - R24
   * - cells after synthesis
     - 54,782
     - 55,170
   * - floorplan estimate of utilisation
     - 54.87 %
     - 54.11 %
   * - eco stage, setup at slow before and after its repair
     - -0.851, -0.637 ns
     - -1.257, -1.336 ns (``u_core.u_txfetch.blocked[1]``)
   * - route repair stage: repair buffers taken out
     - 79 in 3 strings
     - 92 in 2 strings
   * - route repair stage, setup at slow on wire-load estimates, before and
       after its repair
     - +0.002, +0.052 ns
     - -0.655, -0.474 ns (91 endpoints left)
   * - setup at slow, flow's extraction of the final routes
     - (not read)
     - -0.77 ns at ``u_core.u_txfetch.cell_id[26]``
   * - standard-cell area, hold buffers
     - 1,360,450 um2, 2.76 %
     - 1,371,739 um2, 2.62 %

The failing paths start at ``u_core.u_slot_timer.u_flush_sync.q`` and run
through the transmit fetch's dequeue decision (the check that no other
link's head grant is for an earlier slot) into the fetch's cell number
registers ``u_core.u_txfetch.cell_id`` and the ingress queue manager's
``pop_cell``: about 8.8 ns of logic from the flush register, with a
``nand4_1`` that drives a long net for 1.62 ns. The eco stage's repair put
a string of single-load repair buffers on the path (the string that the
route repair stage took out), and the route repair stage's own repair on
wire-load estimates could not buffer the nets again (``RSZ-0075
makeBufferedNet failed``). In R22 the same logic met setup at slow with
0.039 ns to spare. The path is an RTL depth that the layout happens to meet
or not; it is open (below).

TopMetal2 strap against the core ring
=====================================

At R24's core the last horizontal TopMetal2 strap of the grid lay 4.02 um
from the core ring's inner line over the core's whole width, under the 5 um
of TM2.bR. The flow's floorplan check (``make -f flow/Makefile check
CHECKED=detail_place``, part of ``make test``) finds it on R24's database
(one fault); the floorplan's clearance rule had taken one net's strap pitch
(75.6 um) across the core's width, where the TopMetal2 straps of both nets
run every 37.8 um across its height. Commit 3f5e6d7 starts the TopMetal2
straps 2 um lower (11.6 um) and applies the rule to them: on R24's core the
strap then keeps 6.02 um, and the same check passes on a placement of that
flow (``build`` folder ``fp1``) with R24's scan chains. R24's own layout
keeps the fault.

Sign-off S24
============

``signoff run signoff/beaumaris.toml -j 12 --record``, called by ``make
signoff``, from 19:29. Its groups in the order they ended: lock, design,
size, placement, structure, antenna, crossings, grid, equiv, parasitics,
electrical and corners pass; slack fails (35 of 36 items): func setup at
slow -0.774 ns from ``u_core.u_slot_timer.u_flush_sync.q`` to
``u_core.u_txfetch.cell_id[26]``, 123 of 24,017 endpoints missing by
-40.34 ns in all; exceptions, constrained, clocks and sdc pass; LVS passes
(26 of 26 items); routing, coverage, macros, bench (22 of 22), gatesim (24
of 24), power, ir, rtl and mutants pass (survivors 5, 8, 9 and 23 of all,
90, 92, 99, 106 and 108 of control). The SPI inputs'
worst setup slack (``spi_cs_n``, from the falling edge of ``spi_sclk``) is
+2.048 ns at slow, +4.073 ns at typical and +5.251 ns at fast. DRC fails on one marker, TM2.bR at (1436.16, 2523.75), the strap of the
section above; the other DRC items pass. The run ended::

    SIGNOFF FAIL beaumaris (not signed off): 27 passed; failed: drc, slack; not applicable: frozen, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``, recorded by S24, and its report): func setup
at slow -0.774 ns, typical +2.301 ns, fast +3.295 ns; func hold +0.085 /
+0.153 / +0.077 ns; shift setup at slow +1.473 ns, hold at fast +0.077 ns;
55,149 cells after synthesis, 50,859 logic cells and 72,867 placed, 11,528
registers, 1,371,739 um2 of cells, the sign-off's ``utilisation_pct``
53.16; static IR drop 0.77 % (9.257 mV); power 231.50 mW at typical
(143.00 mW in the pads); wire 4.85 m, router checker 0 violations; host rate
99.61 %, the bench runs 132 s in all; coverage lines 98.23 %, branches
97.31 %; mutants 26 of 30, control 15 of 20.

Measurements
============

The project's measurements were run on S24's parasitics beside the
sign-off, as ``make measure`` with ``MEASURE_OUT=build/measure_early`` once
the sign-off had written its parasitics, so that they could be read before
``make signoff`` reached them; the current density there is the session's
own grid analysis, since S24's IR folder did not exist yet. Read so far:
``clk_core`` insertion 3.145 / 1.977 / 1.326 ns and skew 0.433 / 0.274 /
0.191 ns (slow, typical, fast), hold buffers 2.793 % of cell area,
utilisation 53.16 % (in the band of 52.5 to 53.5 %), current density at
0.2641 of the limit (Metal1), scan flush on eight chains (1,440 to 1,441
flops), the shift false path proof (0 unproved) and the reset synchroniser
false path (0 faults) pass; TM2.bR fails with one fault, the strap above.
The soft reset assertion check had passed its event checks at slow and
typical, and had not reached fast, when the work was committed; the fill
measurement, ``make measure-reset-cases``, the pad list and the views of
``make signoff`` had not been reached. Both runs were then stopped, so
these are not read for R24.

Bench
=====

The bench case ``reseq_full_age`` runs in ``reset_hard`` after the four
earlier cases. Alone (``+test=case_reseq_full_age``) on the RTL of commit
9f50225 it fails within its first trials: ``BENCH FAIL flow 242: frame 26
never left the host port, frame 27 did``, that is, flow ``f`` skipped at the
fill and its cell 0 was discarded as a late copy. On the RTL of 328977b it
passes: 0x1B counts 20 skips in 20 trials, one for flow ``h`` in each. All
twelve sign-off runs pass on the RTL bench of 5ac8d24. A functional sign-off
run (``make test-function JOBS=3``) at 5ac8d24 passes lock, design, bench
(the runs 128 s in all),
coverage (lines 98.23 %, branches 97.31 %) and mutants (26 of 30, control 15
of 20).

Open
====

* Setup at slow, -0.774 ns (pending row
  ``beaumaris:slack:setup/func/slow_1p08V_125C``): the transmit fetch's
  dequeue decision and the queue manager's head lookup in one cycle after
  the flush register. A change that keeps the flush off that cycle, or a
  repair on the routed wires that can buffer again, is the next step; each
  needs a new layout.
* The TopMetal2 strap clearance is mended in the flow (commit 3f5e6d7) but
  not in a routed layout.
* No release run was made.

=====================================================
Closing run R13 and its sign-off S13 (commit 0fde479)
=====================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh clone of
commit 0fde479 with an empty ``build/`` (18:04 to 20:38, 154 minutes). The
layout pictures ``routed.png`` and ``routed_small.png`` show its final DEF,
which is R11's byte for byte (below). The report excerpts in ``final/`` come
from ``make reports RUN="R13/S13 at 0fde479"`` on its build, and
``signoff.csv`` is the one that S13 recorded. S13 ended SIGNOFF PASS, and
``make signoff`` ended with status 2 (its recipe ended with 1, for the two
project measurements that miss).

A first start of the same command at commit b599845 (17:39) was stopped at
18:04, in global routing: its pending list still held the mutant row. The
scratch runs of the fifth round had caught mutant 15 with the sign-off's own
command lines, and sign-off fails a pending row with nothing failing under it
(tried on a clone with a made-up row under the design check). Commit 0fde479
takes the row out. A dry run of the CI targets on the earlier commit, with
the row, later gave exactly that: "nothing fails under the pending row
beaumaris:mutants:all: remove the row", mutant 15 caught by ``dr02``, and
survivors 4, 6, 7 and 22. Run R12, on a branch with the RTL change
of review case R8, had been stopped before (``trial_r12.rst``).

What changed against R11 (b8aebaa)
==================================

* Bench: a first phase of run ``dr02``, a train of frames under queue
  manager load, with its generated case (``mutant_probes.rst``, fifth
  round).
* Measurements: the standard-cell Liberty of the flow platform in every
  measurement script; ``make measure`` adds the metal fill's effect
  (``fill_effect.rst``) and the soft resets' asserting edges
  (``review_r3_r8.rst``).
* ``signoff/pending``: the mutant row out, the two project rows in.

No RTL, constraint, flow script or sign-off configuration changed. The flow
repeated R11 exactly: the synthesised netlist has the same checksum, and the
stage reports of synthesis, the clock tree, both routes, the repair on the
extracted wires and the repair on the final routes are the same files
as R11's, and the final DEF is R11's byte for byte. The pictures,
made from R11's final DEF, therefore show R13's layout as well.

Sign-off S13
============

::

    SIGNOFF PASS beaumaris: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that S13 recorded in ``signoff.csv`` equals S11's, as the
layout is the same; what changed is the bench and with it the mutant bar.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - group
     - result
   * - slack
     - 36 of 36 items pass. Setup at slow +0.065 ns (the slot timer's flush
       synchroniser into the ingress queue manager's ``pop_cell[4]``),
       typical +2.516, fast +3.346 ns; hold +0.161, +0.131, +0.069 ns; shift
       setup +1.522 ns, hold +0.069 ns (fast); as S11
   * - electrical
     - 19 of 19 items pass, as S11
   * - clocks, sdc, constrained, exceptions
     - pass
   * - drc, lvs, antenna, routing
     - pass: no marker of the kit's deck, LVS passes, no antenna violation,
       no open or short
   * - power, ir
     - 230.8 mW at typical on the workload run, 142.8 mW of it in the pads;
       IR drop 0.75 % (VDD) and 0.72 % (VSS)
   * - bench, coverage, gatesim, equiv, crossings
     - 12 bench runs pass (63 s together on the loaded machine, against the
       40 s that sign-off asks for, a note); lines 97.7 %, branches 96.5 %;
       gate simulation, equivalence and crossings pass
   * - mutants
     - pass: 26 of 30 caught (86.7 %, bar 85 %; one proved equivalent, two
       set aside), mutant 15 by ``dr02``; survivors 4, 6, 7 and 22. Control
       logic 18 of 20 (90 %, bar 70 %), survivors 107 and 111
   * - goals
     - host rate 99.79 %, calendar latency 5 cycles, die 8.2484e6 um2

Measurements, pad list and views (``make signoff``, after S13)
==============================================================

``make measure`` on S13's parasitics, inside ``make signoff``:

* ``clk_core`` insertion 3.242, 2.053 and 1.385 ns, and skew 0.575, 0.383 and
  0.270 ns (slow, typical, fast): pass.
* Hold buffers 3.00 % of cell area, utilisation 53.27 %, worst DC current
  density 0.44 of the limit (Metal1), no TM2.bR fault, scan flush through all
  eight chains, and the shift and reset false-path proofs: pass.
* Metal fill (``make measure-fill``): fail. With the fill grounded in the
  extraction, func setup at slow is -0.289 ns against +0.065 ns without it;
  every other mode and corner meets (``fill_effect.rst``, whose figures on
  R11's layout these repeat).
* Soft reset assertion (``make measure-reset-assert``): fail at slow for the
  core soft reset (-3.188 ns), the transmit soft reset (-3.107 ns), and the
  host receive soft reset and the lost host clock (-3.482 ns); the link
  receive resets and lost link clocks pass; typical and fast pass for every
  event (``review_r3_r8.rst``, whose figures on R11 these repeat).

``make pad-list`` found no difference against the final DEF. ``make views``: every view reads back, the three Liberty pairs among them
(``doc/views.rst``, Results on run R13).

Open after R13
==============

* Metal fill: with the fill grounded in the extraction, func setup at slow
  is -0.289 ns and ``clk_core`` skew at slow 0.608 ns; the real, floating
  fill adds less by an amount not known (``fill_effect.rst``).
* Soft reset assertion at slow, design review cases R9 to R11
  (``review_r3_r8.rst``); R8 and R13 are open too (``trial_r12.rst`` for the
  change tried on R8).
* Mutants 4, 6, 7 and 22 survive, inside the bar.
* The bench's twelve runs take about 49 s together against the 40 s that
  sign-off asks for; the note says it makes gate simulation and mutants
  slow.

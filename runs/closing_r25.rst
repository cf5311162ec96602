=====================================================
Run R25 and its sign-off S25: the dequeue path timed
=====================================================

R25 lays out the RTL of commit b22229b: the transmit fetch's dequeue turn
and queue found without the transmit flush, the head read through the
decoded queue, and the calendar's grant FIFO heads in registers (design
plan, sections Ingress dequeue and RTL freeze), with the TopMetal2 straps of
commit 3f5e6d7.

Commands and times
==================

* A first start at commit 77baa07 (the flush change alone) was stopped
  before its clock tree stage: its placement (``make place``, ideal clocks,
  slow corner) missed at ``u_core.u_txfetch.cell_id`` by 0.216 ns from the
  calendar's ``fifo_read_pointer``, which commit b22229b then took off the
  path.
* ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh clone of
  commit b22229b with an empty ``build/``, from 08:22; the flow ended with
  the GDS at 11:31 (189 minutes), and the sign-off ran from there, with a
  functional sign-off run and the xcheck, iqm and isolation checks on the
  same RTL sharing the machine.

Flow
====

Picture: ``runs/routed_r25.png`` (``make -f flow/Makefile routed-picture`` on R25's final DEF).


* 55,874 cells after synthesis (946,088 um2); floorplan estimate of
  utilisation 54.32 %.
* Eco stage: setup at slow -1.063 ns before its repair, -0.876 ns after
  (``u_core.u_eqm.head_pending``, 40 endpoints).
* Route repair stage: 104 repair buffers taken out in 3 strings; setup at
  slow -1.044 ns before its repair, +0.115 ns after, hold at slow +0.125 ns
  and at fast +0.064 ns, on the flow's extraction of the final routes.
* Hold buffers 37,640 um2 of 1,379,252 um2 of cells (2.73 %, flow report).

Sign-off S25
============

``signoff run signoff/beaumaris.toml -j 12 --record``, called by ``make
signoff``. It ended::

    SIGNOFF FAIL beaumaris (not signed off): 27 passed; failed: drc, slack; not applicable: frozen, rebuilt, levels, faults, record

slack fails on one item: ``nothing fails under the pending row
beaumaris:slack:setup/func/slow_1p08V_125C: remove the row``; drc fails on
one item: ``nothing fails under the pending row beaumaris:drc:rule/TM2.bR:
remove the row``. Every other group passes. Both rows were then removed
from ``signoff/pending``; the sign-off was not run again.

Figures (``runs/signoff.csv``, recorded by S25): func setup at slow
+0.115 ns, typical +2.595 ns, fast +3.421 ns; func hold +0.125 / +0.150 /
+0.064 ns; shift setup at slow +1.555 ns, hold at fast +0.064 ns; 55,853
cells after synthesis, 51,583 logic cells and 73,517 placed, 1,379,252 um2
of cells, ``utilisation_pct`` 53.32; static IR drop 0.77 % (9.297 mV);
power 232.31 mW at typical (143.00 mW in the pads); coverage lines 98.24 %,
branches 97.32 %; mutants 26 of 30 (survivors 5, 8, 9, 23), control 15 of
20 (survivors 90, 92, 99, 106, 108).

Measurements
============

``make measure`` and ``make measure-reset-cases`` on S25's parasitics, run
by ``make signoff``: every item passes. ``clk_core`` insertion 3.295 /
2.083 / 1.394 ns and skew 0.504 / 0.330 / 0.232 ns (slow, typical, fast),
hold buffers 2.901 % of cell area, utilisation 53.32 %, current density
0.3859 of the limit (Metal1), TM2.bR 0 faults, func setup at slow 0.115 ns
unfilled and 0.092 ns with the fill grounded (worst of all modes and
corners with the fill: +0.066 ns, shift hold at fast), scan flush on eight
chains of 1,445 flops, shift false path proof 0 unproved, reset
synchroniser false path 0 faults, soft reset assertion 12 of 12 at each
corner, the calendar RAM and transmit side reset checks at each corner.
``make pad-list``: 0 differences.

Not read
========

The views (``make views``) pass their read-back checks; make signoff ended with status 1, from the sign-off verdict.
Setup at slow has 0.115 ns of margin; which path holds it was not read.
The sign-off was not run again with the stale rows removed.

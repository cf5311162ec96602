=====================================================
Closing run R18 and its sign-off S18 (commit f28323e)
=====================================================

One ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh clone of
commit f28323e with an empty ``build/`` (10:42 to 14:22, 220 minutes, with a
CI dry run on three jobs on the machine for its first 45 minutes). The
report excerpts in ``final/`` come from ``make reports RUN="R18/S18 at
f28323e"`` on its build, and ``signoff.csv`` is the one that S18 recorded.
S18 ended SIGNOFF PASS, and ``make signoff`` ended with status 0: every
project measurement, the pad list and the views pass. The layout pictures
``routed.png`` and ``routed_small.png`` are of its final DEF (``make -f
flow/Makefile routed-picture``, and ``flow/picture.py`` with
``PICTURE_SIZE=800`` for the small one).

What changed against R17 (2b23721)
==================================

The RTL and constraints are R17's; the bench carries the core soft reset
steps of 71baa7a (run F17). The flow changes two things, both for the one
check that R17 missed: the core soft reset's asserting edge at
``rbank_ram1``'s enable pins, 1.478 ns after the next edge's setup at slow.

* Cause, read on R17's databases: the enable register
  ``u_eqm.rbank_ram1.en_q`` sits at the pin edge (2026, 1202 um), beside
  ``A_MEN`` (2034, 1225 um). Its output passes two hold delay cells.
  ``hold11953``, added in the clock tree stage, drives ``A_MEN`` and so joined
  the pin-edge fence. ``hold12926``, added ahead of it by the hold repair in
  the global route stage, drives only ``hold11953``, so it joined no fence,
  and the legaliser, which keeps cells that are not members out of an
  exclusive fence, put it at (2036, 964 um), 240 um south, just below the
  flow table's pin-edge fence (967.7 to 1009.3 um). The
  round trip made ``en_q`` drive 0.16 pF (0.97 ns) and ``hold12926`` drive
  0.18 pF (1.72 ns). Ahead of the enable register, the clear crossed
  ``u_clkrst.u_core_sync.held`` and ``reset_release_eqm`` by their clear
  arcs, with a ``buf_1`` driving 0.10 pF (0.68 ns) between them, and then
  seven ``buf_4`` fan-out stages (3.0 ns). The flow's timer leaves clear
  arcs out, so no repair saw that path. In R17's route repair database 870
  buffers and delay cells whose loads all lay in one fence, and which led to
  an SRAM pin through such a string, stood outside the fences: 298 of them
  50 um or more from their loads (120 at ``rbank_ram1``), 99 of those more
  than 100 um.
* Fix 1, ``join_pin_fences`` (``flow/load.tcl``): a buffer or delay cell
  whose loads all lie in one fence, one of them a member that is part of a
  string towards an SRAM pin, joins the fence as well; passes repeat until
  no cell joins, and clock cells join in the first pass only, as before.
* Fix 2, ``size_up_reset_assertion`` (``flow/load.tcl``), in the eco and
  route repair stages after the sizing of late paths: with the clear arcs
  timed for the moment, it finds the paths from the reset group flops to
  the SRAM enables under the stage's setup margin at slow and sizes up each
  buffer or gate on them whose output slew passes 0.25 ns. Registers and
  delay cells keep their size.

Trials and a failed first start
===============================

T9 (the flow of 25f9b73 before its commit, with the global route stage's
sizing limit at 0.5 ns; run with ``openroad`` and the flow's settings, not by
``make``): the clock tree and global route stages on R17's ``repair.odb`` (which R18's repair stage
reproduced byte for byte). In the clock tree stage the last fence join took
1,727 cells against R17's 897, and the legal placement after it moved cells
8,279 um in all (R17: 45,816 um), at most 176 um (R17: 252 um), and the
legaliser's wire length change read 0 % (R17: 2 %). In the global route
stage's database the fences fill to 0.56 to 0.62 of their area (R17: 0.52
to 0.55). In the global route stage no hold cell was added
on ``rbank_ram1``'s enable string; ``hold11953`` stands at (2031, 1210 um).
The reset assertion measurement at slow on placement estimates (no SPEF):
``rbank_ram1``'s enables +0.453 ns on R17's global route database, +1.682 ns
on T9's; the worst wrapper on T9's is ``cbuf_ram1`` at +0.911 ns (R17's
extraction read it +1.317 ns). On T9's database six cells sized by fix 2
took the worst path from +0.911 to +2.677 ns on the same estimates.

First start of R18 (25f9b73, 09:47): fix 2 also ran in the global route
stage after global routing, with a limit of 2.0 ns. It sized seven cells,
and the setup repair that followed stopped the stage with ``[ERROR
EST-0104] inconsistent parasitics state`` (10:03). Trials T10 and T11 ran
the global route stage on that start's clock tree database with the sizing
before global routing, on placement estimates (T10), and with the estimates
made again after it (T11): both stopped with EST-0104 right after global
routing. The global route stage was put back as in R17 (f28323e), and fix
2 runs only on extracted wires. A test of the eco stage's first steps on
R17's ``detail_route.odb`` (the flow's extraction, the late-path sizing,
then fix 2 and the repairs) sized eight cells (``buf_1`` to ``buf_4``, six
``buf_4`` to ``buf_8``, ``a21oi_1`` to ``a21oi_2``), took the worst enable
path from -1.862 to -0.562 ns on that extraction, and ``repair_design`` and
``repair_timing`` ran to their end.

The flow
========

The repair stage's database is R17's byte for byte, and the clock tree
stage's placement is T9's: the last fence join took 1,727 cells, and the
legal placement after it moved cells 8,279 um in all. The global route
stage added no hold cell on ``rbank_ram1``'s enable string. In the final
layout ``en_q`` drives one hold cell, ``hold11953``, in the fence at
(2031, 1210 um), and that drives ``A_MEN``. After detailed routing, on the
flow's extraction (``eco_before_slow.spef``), the reset assertion
measurement at slow passes: the core soft reset's enables +1.225 ns at worst
(``cbuf_ram1``), +1.337 ns at ``rbank_ram1``. The eco and route repair
stages found no asserting path under their margins (0.3 and 0.05 ns), so fix
2 sized no cell in R18. The eco stage ended with setup at slow -0.039 ns
(``u_seg.wr_data[22]``) on its own extraction of the new routes, against
+0.081 ns in R17; the route repair stage found no setup end under its 0.05 ns
margin after sizing nine cells on late paths, and its last round took up
two pins over a capacitance limit (the sign-off found none over). The finishing
stage's report: hold buffers 2.79 % of the standard-cell area, no antenna
violation.

Sign-off S18
============

::

    SIGNOFF PASS beaumaris: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at slow +0.117 ns (``u_regs.soft_reset[0]`` into the segmenter's
``close_word[1]``), typical and fast +2.459 and +3.305 ns (worst of setup and
recovery, as the sign-off records them); hold +0.139 ns slow (``host_rx_data[5]``
into its pad register), +0.089 ns typical and +0.032 ns fast; shift setup
+1.563 ns and hold +0.032 ns fast. Electrical 19 of 19. Bench 22 of 22 (the
runs took 79 s in all, a note), host rate 99.79 %, calendar latency 5
cycles; mutants 26 of 30 (survivors 4, 6, 7, 22), control 17 of 20 (90, 107,
111); coverage lines 97.7 %, branches 96.6 %. ``drc`` 0 markers, ``lvs`` 26
of 26, ``antenna``, ``routing`` and ``gatesim`` 24 of 24 pass. Power at
typical over the workload run 229.4 mW, of which 142.8 mW in the pads;
static IR drop 0.743 % VDD and 0.709 % VSS. Logic cells 49,386, placed
cells 70,248, standard-cell area 1,332,120 um2; die and core as R17.

Measurements, pad list and views (``make signoff``, after S18)
==============================================================

``make measure`` on S18's parasitics, inside ``make signoff``:

* ``clk_core`` insertion 3.130, 1.989 and 1.335 ns and skew 0.483, 0.327
  and 0.222 ns (slow, typical, fast); R17: 3.085 and 0.460 ns at slow.
* Hold buffers 2.96 % of cell area; utilisation 53.22 %; DC current density
  0.42 of the limit; no TM2.bR fault; scan flush through eight chains; the
  false-path proofs: pass.
* Soft reset assertion (``make measure-reset-assert``): 36 of 36 event and corner checks
  pass; no event reaches a register that it leaves running, at any corner.
  The core soft reset's clear reaches the SRAM enables before the next
  edge's setup by 1.264 ns at slow at worst (``rbank_ram1``; R17 -1.478 ns),
  4.227 ns at typical and 5.724 ns at fast. At slow the other wrappers pass
  with 1.42 to 2.61 ns.
* Metal fill (``make measure-fill``): pass. With the fill grounded in the
  extraction func setup at slow is +0.006 ns (+0.117 ns without it), typical
  +2.390 ns, fast +3.277 ns; shift setup at slow +1.490 ns; hold rises.
  Net capacitance rises 7.9 %. At slow with the fill grounded nine pins go
  over a slew limit in each mode, none over a capacitance limit; none at
  typical or fast. The largest change of slack at one end is -1.484 ns
  (shift, slow, the scrambler clock gate's enable on link 1); every end
  keeps positive slack (worst +0.006 ns).

``make pad-list``: no difference against the final DEF. ``make views``: every
view reads back (16 read-backs).

Open after R18
==============

* Review cases R8, R13, R16 and R17 (``doc/design_review.rst``).
* Mutants 4, 6, 7 and 22 survive, inside the bar; control mutant 90 survives
  the sign-off's mutant runs, and ``make isolation-check`` catches its
  change.
* Fix 2 sized no cell in R18; it was seen to size cells only in T9 and in
  the test of the eco stage's steps on R17's database. It cannot run in the
  global route stage (EST-0104), and why the resizer stops there was not
  established.
* The fences now fill to about 0.6 of their area; the fence depth was set
  for a fill of 0.45.
* The bench's runs take 79 s against the 40 s that sign-off asks for (a
  note).

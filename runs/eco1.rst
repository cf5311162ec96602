================================
ECO 1 on release 1.7: runs E0-E9
================================

The first functional ECO on release 1.7 (design review, cases R8, R13, R16 and
R17; design plan, section Changes after release 1.7) was run on release 1.7's
final database as run R18 built it (``build/flow/final.odb``, commit f28323e's
flow), in ``build/eco1``, with the stages of ``eco/`` at the commits named. None
of these runs is the release run: release 1.8 needs one ``make signoff`` from a
clean checkout, which builds release 1.7 again and then the ECO, and that was
not run.

Patch and edit list
===================

``eco/1_rtl.patch`` (commit 5c3fa5a) changes seven RTL files. Synthesis of the
patched copy with release 1.7's script gives 53,644 cells against 52,818
(+723 ties: one on each reset pin that is now constant, 82 calendar pin
registers and 640 transmit queue entries; +5 flops, the new ones).
``eco/eco_diff.py`` compared 25,009 register, macro and pad inputs of release
1.7's final netlist with the new synthesis and found 969 changed (154 D, 815
RESET_B); its edit list adds 590 cells (374 logic, 5 registers, 211 ties, each
tie shared by up to 8 pins), removes 458 and moves 880 pins. Every match it
used was proved (exhaustively or by yices), its self-check passed on 5,816
random patterns, and ABC's check of the patched netlist against the new
synthesis, registers cut, gave "equivalent" at 36,414 outputs (the register
correspondence and the scan pins are not part of that proof). 95 s.

The revised patch of commit 09ae779 adds the write side's stop (design review,
case R21): the transmit fetch's write enable also takes CONTROL[0]. That one
term changes the function of every entry of the four queues, and the cone
copies alone gave 866 changed D pins after the counterexample rounds (trial
E5's first edit list, stopped). ``eco_diff.py`` now first looks for a change
that many inputs share and makes it once where it enters (its method, step
4): one or2 of the old write enable's root ``_11243_`` and CONTROL[0] takes
that net's four loads and puts 553 changed inputs right, and the rest is made
by cones as before. Edit list of trial E5: 969 changed inputs (154 D, 815
RESET_B, as in E1), 590 cells added (374 logic with the or2, 5 registers, 211
ties), 453 removed, 884 pins, formal check "equivalent" after its
counterexample rounds, 115 s. The five new registers are the flow's scan flop
``sg13g2_sdfrbpq_1`` off the chains (SCE on the scan enable net of the
register whose clock leaf they join, SCD on their own output).

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - run
     - change
     - result
   * - E0a
     - edit, place (every release cell locked), route the 992 changed nets,
       antenna repair
     - ``repair_antennas`` crashed (segmentation fault in
       ``setDiodeLoc``): the edit list had removed 11 diodes named
       ``ANTENNA_n``, and the repair names its diodes by their count, so it
       made a name that existed. Fixed: a diode on a dying net follows the
       nearest pin that left the net, and while the repair runs each gap in
       the names is held by an unplaced diode
   * - E0b
     - the same, routed
     - setup at slow -4.181 ns at the slot timer's ``flush_clear`` (the new
       cells are synthesis's smallest sizes, and the empty flags of the four
       links run across the die: an and2_1 drove 0.145 pF, a nor3_1 0.136 pF
       with a 2.6 ns slew); one existing register at fanout 9
   * - E0c
     - new stage ``eco_repair``: on placement estimates, sizing of the new
       cells and buffering of the changed nets only, every other cell and net
       held
     - placement estimate -4.391 to -0.010 ns, routed -0.256 ns at a link's
       ``tx_data[0]`` (new nand2_1 and nor2_2 cells driving 0.2 pF)
   * - E1
     - new cells with an output slew over 0.5 ns at slow take the next size
       (68 cells), setup margin 0.35 ns on the estimates
     - routed: 1,051 nets routed again (1,047 changed, 3 clock trunk nets
       routed whole, 1 antenna), 340 other nets' wires moved by the router
       (37 clock nets among them), no router marker, no antenna left, no hold
       cell needed; the flow's own extraction: setup at slow -0.003 ns at
       ``g_link_tx[1].u_fifo.rd_gray[5]`` behind an old nand3_1 whose net the
       new logic lengthened (the resizer's size for it was given back, since
       release cells must keep their places), hold +0.139 / +0.092 / +0.033
       ns; sign-off SE1 below
   * - E2
     - on E1's edits: a release cell that the resizer sizes keeps the larger
       size where it fits beside its neighbours in its row (7 kept, 3 given
       back)
     - routed, the flow's extraction: setup at slow +0.152 ns, hold as E1, no
       marker, no antenna; the slew at ``g_link_tx[3].sending``'s D pin
       (below) is still 3.309 ns. Trial only, not signed off
   * - E3
     - the revised RTL patch (commit 389f873): the synchroniser into
       ``clk_tx`` takes CONTROL[0] alone, the read sides take the transmit
       reset's group flop beside the isolation; E2's repair. Edit list: 586
       cells added (370 logic, 5 registers, 211 ties), 457 removed, 880 pins,
       formal check "equivalent"
     - routed to GDS: 1,035 nets routed again, setup at slow +0.124 ns (at
       ``g_link_tx[3].sending``), hold +0.139 / +0.090 / +0.032 ns, no marker,
       no antenna. Trial only, not signed off
   * - E4
     - E3's edits; the repair stage also buffers new nets longer than 400 um
       (203 buffers, 49 new cells sized, 2 release cells kept larger in place)
     - routed (not finished to GDS, not signed off): 1,191 nets routed again,
       277 other nets' wires moved (34 clock nets), no marker, no antenna;
       the flow's extraction: setup at slow +0.156 ns, hold +0.140 / +0.088 /
       +0.031 ns, and the slew at ``g_link_tx[3].sending``'s D pin 0.125 ns
       (E1: 3.232 ns)
   * - E5
     - the patch of 09ae779 (R21's write side stop), the edit list above with
       the rectification and scan flops; E4's repair (189 buffers, 51 new cells
       sized, 3 release cells kept larger in place)
     - routed to GDS, trial only: no router marker, no antenna; the flow's
       electrical report shows two new cells of ``g_link_tx[3]``'s sending
       logic (an o21ai_1 and a nand4_1) that the legaliser had put across a
       macro 552 um from the buffers that the repair had placed at the far
       ends, with slews of 3.6 ns at slow (limit 2.51 ns). On its database
       with the flow's slow extraction: the shift false path proof passes
       (11,259 of 11,259 D pins, the scan flops included; E1: 5 unproved), and
       the soft reset assertion check passes at slow: the core soft reset's
       clear reaches no queue entry (E1: 640 at -4.020 ns) and only the 18
       calendar address pin registers, at -0.641 ns, inside their rule
   * - E6
     - E5's edits and placement; the repair stage then gives each new cell or
       repair buffer that lies over 400 um from a load, on the legal places,
       a buf_4 beside it (30: the o21ai_1 and nand4_1 above, seven other new
       cells, 21 repair buffers); 219 buffers in all
     - routed to GDS: 1,220 nets routed again (1,217 changed, 3 clock trunk
       nets whole), 299 other nets' wires moved (42 clock nets), no router
       marker, no antenna, no hold cell, no pin over a limit in the flow's
       electrical report (but the pads' own, as on release 1.7); the flow's
       extraction: setup at slow +0.150 ns (at ``u_iqm.move_cell[6]``, a
       release path), hold +0.140 / +0.082 / +0.026 ns. Sign-off SE2 below;
       layout picture ``runs/eco1_routed_e6.png``
   * - E7
     - ``make eco-gds`` from scratch in an empty folder at commit fcaa062's
       stages (thread counts pinned at 8), on R18's database
     - 22.5 minutes; final DEF, netlist and routed database equal to E6's
       byte for byte, the GDS equal but for its date records. Its edit list
       equals E6's; a hash seed of 0 moved two place hints in their last
       digit (a sum in set order), which commit 66a04a0 removes: hash seeds 0
       and 7 then give E6's edit list exactly
   * - E8
     - ``make eco-gds`` at commit 8dbf91c (the ECO's func constraints from
       ``eco/3_constraints.patch``, the SPI inputs timed from the falling edge
       of ``spi_sclk``), on release 1.7's database rebuilt on a new machine by
       ``make gds`` at commit 5832f97 (run R19, 8 and 12 threads, 95 minutes)
     - final DEF equal to E6's byte for byte (MD5 d10b2abf...): R19 gives
       R18's database, and the constraint patch changes no stage of the ECO.
       STA on R19's final database with the flow's slow and fast extraction
       and the ECO's func constraints (not a sign-off run): the SPI input
       paths have setup slack +2.95 ns at slow (``spi_mosi`` to
       ``u_spi.held_addr``), +5.50 ns at fast, recovery from ``spi_cs_n``
       +3.44 ns at slow; hold +1.19 ns at slow, +0.35 ns at fast (the minimum
       delay, on the rising edge, is release 1.7's). Sign-off groups sdc, constrained, crossings and
       exceptions on E8 with the ECO's configuration pass (excepted endpoints
       14,795)
   * - E9
     - the patches of ``eco/next`` on the resequencer's copy rule and the
       context time-out (commits of ``eco/next/4_rtl.patch`` before its timer
       parts), four tries on R19's database: a ninth age bit in the same
       array (renumbered every age flop by name), the ninth bit apart, the
       tick from a register a cycle ahead, and last the overdue flag
     - the first three stopped at the repair stage: setup at slow -0.57,
       -0.25 and -0.97 ns at ``u_eqm.context_expired`` on placement
       estimates, and an overlap of an upsized release buffer with a new cell
       in the legaliser's check (DPL-0033). The fourth routed to GDS: edit
       list 1,742 logic cells added and 1,787 removed, 4,089 nets routed
       again, no router marker or antenna left, hold +0.140 / +0.090 /
       +0.032 ns, but setup at slow -0.931 ns at
       ``u_eqm.flow_dropping[193]``: the flag changes the time-out's
       consumers, whose cones the edit list copies whole. Not signed off; the
       patches stay outside the ECO (``eco/next/README.rst``)

Sign-off SE1 on run E1
======================

``signoff run signoff/beaumaris_eco1.toml -j 10 --record`` on E1's database, with
the configuration and patches of commit 5c3fa5a and an earlier draft of the
bench patch (the committed ``eco/2_bench.patch`` of 8644bca differs from it
only in the R16 case's checker, which now judges each slot boundary together
with the slot before it, and in one message; the sign-off's bench ran that
draft). It ended, after 3,439 s::

    SIGNOFF FAIL beaumaris_eco1 (not signed off): 27 passed; failed: crossings, slack, electrical; not applicable: rebuilt, levels, faults, record


.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - group
     - result
     - detail
   * - frozen
     - pass
     - 7 of 7: ports, pins, pin order, outline, placement (the 447 removed
       cells listed), clock tree (the five added flops listed), and the goals'
       figures
   * - crossings
     - FAIL
     - the new synchroniser's input joined CONTROL[0] and CONTROL[1] and can
       glitch; the SPI request toggle's reset from ``reset_release_spi`` had
       no entry. Both are changed since (commit 389f873: design review, case
       R23, and a listed crossing)
   * - electrical
     - FAIL
     - three pins over the slew limit at slow in each mode, the worst
       ``g_link_tx[3].sending``'s D pin at 3.232 ns against 2.507 ns, driven
       by a new o21ai_1 that the legaliser had placed 266 um from its pins
       (the flow's own electrical report did not show it)
   * - slack
     - FAIL
     - setup at slow -0.003 ns (``g_link_tx[1].u_fifo.rd_gray[5]``), every
       other mode and corner met
   * - equiv, rtl
     - pass
     - the final netlist equals the patched RTL's synthesis (6 of 6) and the
       patched RTL (6 of 6)
   * - gatesim
     - pass
     - 24 of 24: the patched bench on the synthesis and on the final netlist
   * - mutants, coverage
     - pass
     - 26 of 30 caught (86.7 %), control 17 of 20 (85 %): the survivors are
       release 1.7's (numbered 5, 8, 9, 23; 90, 107, 111 here); lines 97.7 %,
       branches 96.6 %
   * - goals
     - pass
     - 8 of 8: cells_added 645 (at most 740), cells_removed 447 (at most
       458 in SE1's configuration, 457 in the committed one), cells_resized 0
       (at most 0 then, 20 now), cells_moved 0 (0), nets_rerouted 1,829
       (2,000), and the chip's three goals
   * - drc, lvs, routing, antenna, macros, grid, power, ir
     - pass
     - DRC no marker; LVS 26 of 26; power 229.5 mW; IR drop 0.74 %
   * - lock, design, size, structure, placement, parasitics, corners, bench,
       exceptions, constrained, clocks, sdc
     - pass
     - the bench passes all 12 runs on the patched copy; hold +0.139 /
       +0.092 / +0.033 ns (func, slow / typical / fast), shift setup +1.563
       ns and hold +0.033 ns

Measurements on E1 (``make measure`` and ``make measure-eco`` on SE1's
parasitics)
====================================================================

Pass: ``clk_core`` insertion 3.124 / 1.984 / 1.330 ns and skew 0.482 / 0.327 /
0.222 ns (slow, typical, fast); hold buffers 2.96 %; utilisation 53.26 %;
current density 0.27 of the limit; TM2.bR 0 faults; scan flush, eight chains;
reset synchroniser false paths; R8's ``measure-reset-calendar`` at three
corners (no address or data pin of a calendar RAM reached by a clear, no such
register with a reset; release 1.7 failed it). R16's ``measure-reset-tx``:
every register of the link transmitters and the slot timer passes at three
corners (release 1.7: 62 reached); the one end it still fails is the first
form's CONTROL[1] into the new synchroniser, which the revision removes.

Fail, each a finding for the next run:

* ``measure-reset-assert``, core soft reset at slow: the clear reaches the
  transmit queues' entries, which now take no reset and run through the core
  reset, after the next edge's setup (-4.020 ns, 640 registers in the four
  links; design review, case R21, which this shows to be a real failure: a
  partly cleared write pointer can write an entry that a transmitter may
  still read before the isolation), and the calendar's address pin
  registers, which now take no reset, at -0.599 ns (harmless while the
  enable clears in time, as it does, +1.256 ns, but outside the check's
  rule). The write side needs its own isolation from CONTROL, and the
  calendar pin registers a reset from the core soft reset alone; neither is
  made yet.
* ``measure-shift-paths``: 5 unproved shift false paths, the five new
  ``clk_tx`` flops, which the edit list adds as plain flops, not scan flops
  enabled by ``scan_en``.
* ``measure-fill``: with the fill grounded setup at slow goes from -0.003 to
  -0.152 ns.

Sign-off SE2 on run E6
======================

``signoff run signoff/beaumaris_eco1.toml -D eco=<E6's folder> -j 9`` with the
configuration, patches and stages of commit 6d431d7 (the goals' note and the
except list of 89f554c), not recorded. It ended, after 3,684 s, with every
group passing but ``record``::

    SIGNOFF FAIL beaumaris_eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

``record`` compared the run's figures with SE1's in ``runs/signoff.csv``:
excepted endpoints 14,795 against 14,794 (the write side's stop adds one
path end that the reset exceptions cover). The figure was renewed on E6 with
``--only exceptions --record`` (commit ce5d13b), as the sign-off's
help asks after a change that moves a figure; the release run records all
its figures again.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - group
     - result
     - detail
   * - frozen
     - pass
     - 7 of 7: ports, pins, pin order, outline, placement (442 removed cells
       listed), clock tree (the five added flops listed)
   * - crossings
     - pass
     - 10 of 10: the new synchroniser from CONTROL[0] into ``clk_tx`` and the
       SPI request toggle's reset as listed crossings
   * - electrical
     - pass
     - 19 of 19: no pin over a slew, capacitance or fanout limit (the 31
       board-facing pad pins held to their tables' range, as for the chip)
   * - slack
     - pass
     - 36 of 36: func setup +0.150 ns slow (``u_iqm.move_cell[6]``, a release
       path), +2.436 typical, +3.294 fast; hold +0.140 / +0.082 / +0.026 ns;
       shift setup +1.563 ns, hold +0.026 ns
   * - goals
     - pass
     - 8 of 8: cells_added 809 (at most 900), cells_removed 442 (457),
       cells_resized 3 (20), cells_moved 0 (0), nets_rerouted 1,957 (2,200),
       and the chip's three goals
   * - equiv, rtl, gatesim
     - pass
     - the final netlist equals the patched RTL's synthesis and the patched
       RTL with ``scan_en`` and ``test_mode`` at 0; the bench on the
       synthesis and the final netlist, 24 of 24
   * - bench, coverage, mutants
     - pass
     - 22 of 22, the twelve runs 47 s together (note: over the 40 s goal);
       lines 97.7 %, branches 96.6 %; mutants 26 of 30 (86.7 %), control 17
       of 20 (85 %), the survivors release 1.7's (5, 8, 9, 23; 90, 107, 111)
   * - drc, lvs, antenna, routing, macros, grid, power, ir
     - pass
     - DRC no marker; LVS 26 of 26; power 229.5 mW; IR drop 0.74 %
   * - lock, design, size, structure, placement, parasitics, corners,
       exceptions, constrained, clocks, sdc
     - pass
     - utilisation 53.31 %; 49,660 logic cells, 70,609 placed

Measurements on E6 (``make measure`` and ``make measure-eco`` on SE2's parasitics)
===================================================================================

Run target by target with the ECO's inputs (``ECO_MEASURE_VARS`` of the
Makefile, E6's folder and SE2's parasitics, report and IR maps), not as one
``make signoff``. Every one passes: ``clk_core`` insertion 3.135 / 1.991 /
1.334 ns and skew 0.497 / 0.336 / 0.228 ns (slow, typical, fast; limits 3.5
and 0.6 ns); hold buffers 2.955 %; utilisation 53.31 %; current density 0.425
of the limit (Metal1); TM2.bR 0 faults; clock-pin slew not judged, since the
SDC sets no clock-path limit (as on release 1.7); scan flush, eight
chains of release 1.7's lengths; shift false path proof, 0 unproved; reset
synchroniser false paths; soft reset assertion, every event at three corners
(the core soft reset reaches the SRAM enables +1.235 ns before the next
edge's setup at slow, no ordinary running register, and the 18 calendar
address pin registers inside their rule); fill grounded: func setup at slow
+0.150 to +0.080 ns, worst of all +0.034 ns (shift hold, fast); R8's
``measure-reset-calendar`` (no address or data pin reached, no such register
with a reset) and R16's ``measure-reset-tx`` (no race end, the two listed
crossings) at three corners. The pad list against E6's DEF: no difference.
The hand-off views from E6's database with SE2's parasitics (``make views``,
written to a scratch folder): every view written and read back.

Bench cases and failing first
=============================

``eco/2_bench.patch`` adds three cases inside existing runs, so the bench keeps
twelve runs; each also runs alone with ``+case=r13``, ``+case=r16`` or
``+case=r17``.

* R13 (in ``reset_cases``): nine reads of EGRESS (128 after reset, neither all
  ones nor the ID) with ``rst_n`` rising 0.1 to 7.7 core cycles before the
  24th ``spi_sclk`` edge: all ones before the third core edge after ``rst_n``,
  128 after the fourth plus 2 ns, either between; three calendar shadow
  writes around the 64th edge.
* R16 (in ``reset_soft``): 15 CONTROL writes placed against the slot
  boundaries seen at the pins (last nibbles, before, at and after the
  framing nibble, mid-cell, a later tag at the head, a cut and the skip that
  follows, a flush raised by ``cycle_start`` and the write while it is raised,
  acknowledged, draining, drained and at its end, and CONTROL = 0x03 twice).
  At every link nibble: each slot boundary 1011 or 0100 (0 under the transmit
  reset), at most one 0100 per link and only after a cut, a cell before 1011
  whole, a cut cell equal to its frame up to its last nonzero nibble, only
  zeros from 74.8 ns after the write until cells of frames sent after the
  release, and those arrive whole and in order, each frame's first cell
  within LEAD + 2 slots of the frame's end (an allowance derived from the
  interface specification, section Calendar, not a stated figure).
* R17 (at the end of ``contexts``): in test mode an EGRESS write read back as
  the positive control, then CONTROL written 0x01 and read back 28 core
  cycles later, inside the 32 cycles a soft-reset bit would read 1.

``make eco-fail-first`` (22 minutes at three jobs, two Verilator builds) ended
"FAIL-FIRST PASS": on release 1.7's RTL with the bench patch R13 failed ("read
requested 23.1 ns before the SPI core side can leave reset ... returns
0x00000080, not all ones") and R17 failed ("CONTROL written 0x01 in test mode
reads 0x00000001 28 core cycles later"); R16 passed there, as a race inside a
cycle cannot show in RTL simulation, and failed on a copy of that RTL whose
transmit queues are kept through the core reset ("valid cell ... of no frame
sent after the release"). ``make eco-bench-cases`` on the ECO's copy: all three
pass. R16 passed seeds 2 to 11 on both RTLs; R13 and R17 seeds 2 to 5 on the
ECO. The twelve runs took 46.9 s together against 45.3 s without the patch
(back to back on this machine; the goal is 40 s).

Left open by these cases: R13's writes cannot fail on release 1.7 either
(``rst_n`` clears the held address mid-frame, so that write lands at the
read-only ID); R17 writes CONTROL[0] only, since in test mode the write data's
low 16 bits equal the address, so bits 1 to 7 cannot be written from the
pins (a check bound into the register file would cover them; not written);
R17's read lands three core cycles inside the window, exact at RTL and at
zero delay, not checked with delays, and its frame restart drops
``test_mode`` for 0.5 ns, a pin sequence the specification does not
describe; R16's frames after the release are judged at the link pins only,
not at the host port.

R16 at gate level with SDF delays
=================================

``tests/gate_sdf`` simulates the final netlist in Icarus with SDF delays (the
slow corner, written by OpenROAD from the database and the sign-off's SPEF and
converted for Icarus; the kit's cell, pad and SRAM models), with a bench of its
own that drives the pins: clocks, ``rst_n``, an SPI master, a calendar load,
host frames and a receiver on each link. Each trial writes CONTROL[0] while
cells are sent, at a random ``clk_tx`` phase, and the link receiver judges
every cell; registers of the transmitters are watched for changes inside
their setup and hold windows.

On release 1.7 (R18's ``final.v`` with the slow SDF from S18's parasitics;
OpenSTA writes the clear arcs only with ``sta::set_preset_clr_arcs_enabled 1``,
and Icarus applies no timing check, so the bench watches the setup and
recovery windows of the 1,149 transmitter registers itself), 90 trials over
five seeds (seeds 1 and 11 on earlier versions of the same bench, with the
same pin checks), each about 21 us of simulated time at 0.25 us per second,
after 26 to 29 minutes of SDF annotation:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - where the reset landed
     - trials
     - with a fault
   * - cell being sent, nibbles 113 to 127
     - 49
     - 11
   * - cell being sent, nibbles 1 to 112
     - 19
     - 0
   * - idle slot, the next slot's tag at the head
     - 11
     - 0
   * - during a transmit flush
     - 6
     - 0
   * - elsewhere
     - 5
     - 0

All eleven came 4.1 to 6.9 ns after a ``clk_tx`` edge. Nine were idle cells
after a correctly cut cell with one or two stray header bits (valid 0) and a
framing header after them, so a receiver commits them, against the
specification's all-zero idle cell; one had the valid bit set (seed 1, trial
29, descrambled header 0x4000080000000000), which a receiver takes as a
valid cell; one lost its cut (seed 6, trial 23: link 0's ``cut`` register's
setup window violated 7.65 ns after the reset), so a data cell ending in
zeros was followed by the framing pattern and committed with a wrong
payload. Mechanism: the read side's clear reaches the transmitters' inputs
4.4 to 9.0 ns after the reset through the 7.0 ns queue read path, so
registers take it on different edges (33 window violations in 48 trials);
where ``tx_data`` and the scrambler disagree in one bit, the far end's
descrambler makes wrong bits 39 and 58 positions later, in the next cell's
header. With ``+x_on_window`` (a violated register made unknown, as the kit's
notifier would) the first end-of-cell trial put X on two links' data. So case
R16 shows at the link pins on release 1.7. Not covered: the fast and typical
corners and OCV, the SRAMs' and clock gates' own timing checks, the host
transmit output, a transmit reset alone; Icarus resolves each race one way,
so phases that passed are not shown safe.

On the ECO (trial E6's ``final.v``, the slow SDF written from E6's database
and the flow's slow extraction, which equalled SE2's figures; ``make -f
tests/gate_sdf/gate_sdf.mk gate-sdf GATE_SDF_SEEDS="1 2 3"`` with E6's
netlist, database and SPEF, 95 minutes with three seeds side by side), 90
trials of the same bench:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - where the reset landed
     - trials
     - with a fault
   * - on-time cell being sent
     - 34
     - 0
   * - cell being sent, its last nibbles
     - 18
     - 0
   * - idle slot, the next slot's tag at the head
     - 18
     - 0
   * - during a transmit flush
     - 18
     - 0
   * - elsewhere
     - 2
     - 0

Every seed ended "GATE_SDF PASS 30 trials, no fault at the link pins and no
timing window violated": no setup or recovery window of the 1,149
transmitter registers was violated (release 1.7: 33 in 48 trials), and only
the synchronisers' first stages saw their inputs change inside a window
(about 6,300 each run, as a synchroniser's first stage does). This bench's
draw put 18 trials in a cell's last nibbles, where release 1.7 showed all
its faults (11 of 49 there); at release 1.7's rate, 18 such trials without a
fault would come by chance about once in a hundred, and the mechanism, a
clear reaching the transmitters in mid cycle, no longer shows in their
windows. Not covered, as on release 1.7: the fast and typical corners and
OCV, the SRAMs' and clock gates' own timing checks, the host transmit
output, a transmit reset alone; Icarus resolves each race one way.

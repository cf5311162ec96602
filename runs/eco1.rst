================================
ECO 1 on release 1.7: runs E0-E3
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
     - a release cell that the resizer sizes keeps the larger size where it
       fits beside its neighbours in its row
     - see below (trial, not signed off)
   * - E3
     - the synchroniser into ``clk_tx`` takes CONTROL[0] alone (sign-off SE1's
       crossing check rejected the logic ahead of it), and the read sides take
       the transmit reset's group flop beside the isolation
     - see below (trial, not signed off)

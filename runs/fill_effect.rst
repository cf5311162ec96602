======================================================
Metal fill in the extraction, run R11 (commit b8aebaa)
======================================================

The GDS of run R11 carries 1,377,708 metal fill squares that flow/fill.py draws
after the last database is written, so neither the flow's nor the sign-off's
extraction sees them. The squares were put into a copy of R11's database as
grounded conductors, the copy was extracted as sign-off S11 extracts, and both
layouts were timed in both modes at the three corners.

With the fill grounded, setup in the functional mode at the slow corner fails:
the worst slack goes from +0.065 ns to -0.289 ns, with 19 endpoints under zero
(total -2.06 ns). Every other mode and corner keeps positive setup and hold
slack, and no pin goes over a slew or capacitance limit (the pads' package
pins, over their limits into the 10 pF board load in every run, aside). The
clk_core skew at the slow corner rises from 0.575 ns to 0.608 ns, over the
specification's 0.6 ns. Grounded fill is the upper bound of the effect.
Floating fill adds less, by an amount that this run does not give, so R11 is
not shown to fail with its real fill, and it is not shown to pass either.

What was run
============

``make -f scripts/measure.mk measure-fill`` from the project's root at commit
3ca3e24, on R11's ``final.odb`` and ``final.gds`` (commit b8aebaa), on 4
threads::

    make -f scripts/measure.mk measure-fill MEASURE_RUN="R11 at b8aebaa" \
        MEASURE_DB=<R11 build>/flow/final.odb MEASURE_LAYOUT=<R11 build>/flow/final.gds

Its recipe ended with status 1 (make: Error 1, the FAIL line below) after
207 s (213 s in an earlier run of the same scripts before they were
committed). The full report is ``fill_effect.txt`` beside this record, a copy of
the generated ``build/measure/fill/fill_effect.rpt``; its first lines name the
script, the make target, the run and the scripts' commit.

.. list-table::
   :header-rows: 1

   * - step
     - script
     - time
   * - fill squares from the GDS, by layer (datatype 22)
     - scripts/fill_parasitics.py
     - 9 s
   * - extraction without fill, then the squares added as shapes of VSS and
       extraction with fill
     - scripts/fill_extract.tcl
     - 22 s and 108 s (session of 4 threads; the extraction uses one)
   * - 12 timing sessions (two layouts, two modes, three corners), four at a
       time, one thread each
     - scripts/fill_timing.tcl
     - about 20 s each
   * - comparison, report and verdict
     - scripts/fill_compare.py
     - 3 s

The full chip was extracted with every fill square. No region was cut out.

The clock tree figures come from scripts/clock_tree.tcl, run on its own (it
is not part of ``measure-fill``) on the parasitics that ``measure-fill``
writes: without and with fill at the slow and fast corners, and on the layer
groups' files below at the slow corner. Each file goes in as
``MEASURE_SPEF``, one thread a session and four sessions at a time; the eight
sessions took 39 s::

    MEASURE_DB=<R11 build>/flow/final.odb MEASURE_CORNER=slow_1p08V_125C \
    MEASURE_SPEF=<folder>/slow_1p08V_125C.spef \
    openroad -no_init -exit -threads 1 scripts/clock_tree.tcl

Without fill at slow they give 3.242 ns insertion and 0.575 ns skew, the same
as ``make measure`` on S11's own parasitics.

``measure-fill`` is one of the targets of ``make measure``. On R11, with S11's
parasitics, report and IR folder as inputs and on 4 threads, the whole
``make -f scripts/measure.mk measure`` took 370 s, 242 s of it in
``measure-fill``. It ends with status 1 (make: Error 1) because of the fill
verdict alone; every other measurement passes. ``make signoff`` runs
``make measure``, so its status on R11's layout would be 1 as well (not run).

Method
======

Fill shapes. Every shape of datatype 22 on Metal1 to TopMetal2 in
``final.gds``, flattened into the top cell's coordinates: Metal1 263,155,
Metal2 321,732, Metal3 258,535, Metal4 241,114, Metal5 231,755, TopMetal1
31,654 and TopMetal2 29,763. All of them come from flow/fill.py's fill cells.
TopMetal2 fill is included as well, because the rules file has tables for a
Metal5 wire under TopMetal2, which counts where no TopMetal1 lies between.
Activ and GatPoly fill are not included, since the rules file has no layer
below Metal1.

Database copy. Each square becomes a special-wire shape (type FILLWIRE) of
VSS, the ground net of the Metal1 follow-pins. OpenRCX treats a power net's
shapes as ground for the signal wires beside, above and below them, so the
fill acts as grounded metal. A separate ground net, and the type STRIPE in
place of FILLWIRE, gave the same capacitance in the check below. The copy is
written as ``build/measure/fill/final_filled.odb``.

Extraction. As the sign-off's parasitics step: the kit's OpenRCX rules
(``IHP_rcx_patterns.rules``), process corner with model index 0, and the
technology LEF's cut resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and
TopVia2 2.2 ohm). The slow and fast files are the nominal one with its
``C_UNIT`` scaled by 1.12 and 0.88, as S11's own files are. The extraction
without fill is identical to S11's ``typ_1p20V_25C.spef`` apart from the date
line.

Timing. Standard-cell Liberty from the flow platform and the kit's pad and
SRAM Liberty (the files S11 reads), read by ``read_corner_liberty`` of
scripts/views.tcl as in every measurement, the project's SDC for each mode,
propagated clocks, OCV from the SDC, and recovery, removal and clock-gating
checks. Every endpoint of every path group is listed, and each endpoint's
slack is its worst over the groups. Without fill, all twelve worst slacks
equal S11's figures to the picosecond (table below).

Check of the method
===================

The check below, made before any full-chip figure, shows that a single square
moves a net's capacitance by the amount in the rules file. The net
``u_core.ftab_seg_addr[4]`` has a 213 um Metal3 wire (0.2 um wide, at
y = 1775.76 um), and R11's fill holds a 3.5 um Metal3 square 0.5 um above it
with no other Metal3 shape within 3.2 um of the square. scripts/fill_probe.tcl
added one square at a time to the database in memory, extracted the whole
chip and read the net's total capacitance (54.640 fF without a square). For
the real square::

    MEASURE_DB=<R11 build>/flow/final.odb MEASURE_OUT=build/fill_probe \
    MEASURE_PROBE_NET='u_core.ftab_seg_addr\[4\]' \
    MEASURE_PROBE_SQUARES='Metal3 2130.325 1776.360 2133.825 1779.860' \
    openroad -no_init -exit -threads 1 scripts/fill_probe.tcl

The rules give a wire a fringe capacitance f(d) per side, which depends on the
spacing d to the neighbour on that side and stops changing at 2.52 um. A
square of length L beside the wire should then add L * (f(d) - f(2.52)).
The column below uses the Metal3 table over Metal1 and under TopMetal2
(``Metal 3 OVER 1 UNDER 7``), interpolated linearly between the table's
spacings:

.. list-table::
   :header-rows: 1

   * - square (Metal3 unless named)
     - measured change (fF)
     - from the rules (fF)
   * - 3.5 um, 0.42 um away
     - +0.1499
     - +0.1513
   * - 3.5 um, 0.50 um away (the real square)
     - +0.1225
     - +0.1244
   * - 3.5 um, 0.525 um away
     - +0.1139
     - +0.1159
   * - 3.5 um, 0.63 um away
     - +0.0917
     - +0.0931
   * - 3.5 um, 1.05 um away
     - +0.0413
     - +0.0427
   * - 3.5 um, 1.68 um away
     - +0.0151
     - +0.0159
   * - 3.5 um, 2.52 um away
     - 0
     - 0
   * - 7.0 um, 0.525 um away
     - +0.2266
     - +0.2319
   * - Metal4, 3.5 um, over the wire
     - +0.1548
     - +0.134
   * - Metal5, 3.5 um, 1.05 um beside the wire's edge
     - 0
     - 0

The measured change follows the table's shape within 2 to 5 %. It matches
within 0.0002 fF at every spacing when 0.8 um of the square's length is taken
over the crossing Metal2 wire (``OVER 2 UNDER 6``) and the rest under
TopMetal2 only (``UNDER 7``), so OpenRCX takes the fill as the rules file
describes it. The Metal4 square above the wire adds 15 % more than the
tables' fringe difference for the two sides (UNDER 4 against UNDER 7 at
2.52 um). The cause of that difference was not traced.

Worst slack
===========

Slack in ns, functional (func) and scan shift (shift) modes.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - S11
     - without fill
     - with fill
     - change
   * - func, slow
     - setup
     - 0.065
     - 0.065
     - **-0.289**
     - -0.354
   * - func, slow
     - hold
     - 0.161
     - 0.161
     - 0.128
     - -0.034
   * - func, typical
     - setup
     - 2.516
     - 2.516
     - 2.326
     - -0.190
   * - func, typical
     - hold
     - 0.131
     - 0.131
     - 0.123
     - -0.008
   * - func, fast
     - setup
     - 3.346
     - 3.346
     - 3.225
     - -0.120
   * - func, fast
     - hold
     - 0.069
     - 0.069
     - 0.059
     - -0.010
   * - shift, slow
     - setup
     - 1.522
     - 1.522
     - 1.364
     - -0.158
   * - shift, slow
     - hold
     - 0.210
     - 0.210
     - 0.209
     - -0.001
   * - shift, typical
     - setup
     - 4.319
     - 4.319
     - 4.231
     - -0.088
   * - shift, typical
     - hold
     - 0.131
     - 0.131
     - 0.123
     - -0.008
   * - shift, fast
     - setup
     - 5.714
     - 5.714
     - 5.661
     - -0.053
   * - shift, fast
     - hold
     - 0.069
     - 0.069
     - 0.059
     - -0.010

From the measurement::

    MEASURE fill_worst_setup_ns func slow_1p08V_125C unfilled 0.065 filled -0.289 change -0.354 limit 0 FAIL
    MEASURE fill_largest_slack_change_ns -0.922 setup shift slow_1p08V_125C u_core.g_link_tx[1].u_link_tx.u_scrambler_gate.u_gate/GATE
    MEASURE fill_capacitance_total_pF unfilled 809.1 filled 881.8 change +9.0% nets changed 65594 of 65820
    MEASURE fill_largest_net_increase_fF 97.0 scan_in_pad_4 246.7 to 343.6
    MEASURE fill_worst_slack_ns -0.289 setup func slow_1p08V_125C limit 0 FAIL

Worst paths
===========

Setup at the slow corner, functional mode: the 20 worst endpoints without fill
and the 20 worst with fill (30 endpoints), by slack with fill, in ns.

   ======= ======= ======= =============================================================
   without    with  change endpoint
   ======= ======= ======= =============================================================
     0.272  -0.289  -0.561 u_core.g_link_tx[1].u_link_tx.u_fifo.storage[1]$_DFFE_PN0P_/D
     0.297  -0.264  -0.561 u_core.g_link_tx[1].u_link_tx.u_fifo.storage[0]$_DFFE_PN0P_/D
     0.335  -0.233  -0.568 u_core.g_link_tx[1].u_link_tx.u_fifo.wr_gray[5]$_DFF_PN0_/D
     0.399  -0.226  -0.626 u_core.u_spi.read_data[8]$_DFF_PN0_/D
     0.373  -0.189  -0.562 u_core.g_link_tx[1].u_link_tx.u_fifo.storage[2]$_DFFE_PN0P_/D
     0.382  -0.181  -0.563 u_core.g_link_tx[1].u_link_tx.u_fifo.storage[3]$_DFFE_PN0P_/D
     0.065  -0.160  -0.225 u_core.u_iqm.pop_cell[4]$_DFF_PN0_/D
     0.326  -0.158  -0.485 u_core.u_iqm.move_cell[4]$_DFF_PN0_/D
     0.582  -0.090  -0.671 u_core.g_link_rx[1].u_deframe.u_assembly_gate.u_gate/GATE
     0.156  -0.066  -0.222 u_core.u_txfetch.cell_id[11]$_DFFE_PN0P_/D
     0.497  -0.062  -0.560 u_core.g_link_tx[1].u_link_tx.u_fifo.wr_bin[4]$_DFF_PN0_/D
     0.633  -0.041  -0.674 u_core.g_link_rx[3].u_deframe.u_assembly_gate.u_gate/GATE
     0.254  -0.028  -0.282 u_core.u_iqm.g_queue[23].queue_count[5]$_DFFE_PN0P_/D
     0.203  -0.023  -0.226 u_core.u_txfetch.cell_id[4]$_DFFE_PN0P_/D
     0.218  -0.017  -0.235 u_core.u_seg.ftab_addr[0]$_DFFE_PN0P_/D
     0.220  -0.017  -0.237 u_core.u_seg.ftab_addr[1]$_DFFE_PN0P_/D
     0.229  -0.010  -0.239 u_core.u_iqm.g_queue[2].queue_count[5]$_DFFE_PN0P_/D
     0.239  -0.003  -0.242 u_core.u_iqm.g_queue[33].queue_count[4]$_DFFE_PN0P_/D
     0.223  -0.002  -0.224 u_core.u_txfetch.cell_id[25]$_DFFE_PN0P_/D
     0.242   0.000  -0.241 u_core.u_iqm.pop_cell[5]$_DFF_PN0_/D
     0.249   0.002  -0.246 u_core.u_iqm.g_queue[34].queue_count[5]$_DFFE_PN0P_/D
     0.253   0.006  -0.248 u_core.u_seg.ftab_addr[7]$_DFFE_PN0P_/D
     0.241   0.006  -0.235 u_core.u_iqm.g_queue[33].queue_count[5]$_DFFE_PN0P_/D
     0.243   0.011  -0.232 u_core.u_iqm.g_queue[17].queue_count[5]$_DFFE_PN0P_/D
     0.249   0.018  -0.231 u_core.u_iqm.g_queue[32].queue_count[5]$_DFFE_PN0P_/D
     0.245   0.024  -0.221 u_core.u_txfetch.cell_id[18]$_DFFE_PN0P_/D
     0.266   0.026  -0.240 u_core.u_iqm.g_queue[27].queue_count[5]$_DFFE_PN0P_/D
     0.262   0.026  -0.236 u_core.u_iqm.g_queue[19].queue_count[5]$_DFFE_PN0P_/D
     0.249   0.032  -0.217 u_core.u_iqm.g_queue[10].queue_count[5]$_DFFE_PN0P_/D
     0.259   0.048  -0.211 u_core.u_eqm.queue_count[35]$_DFF_PN0_/D
   ======= ======= ======= =============================================================

The worst path with fill starts at ``u_core.u_slot_timer.u_flush_sync.q`` and
ends in link 1's transmit FIFO. Its data path grows by 0.57 ns and its launch
clock by 0.11 ns, while its required time grows by 0.12 ns (capture clock
0.11 ns, clock reconvergence pessimism 0.01 ns). Most of the data path's
growth is in two small cells that drive long nets, each delay with the wire to
the cell's input: ``_50491_`` (``a21oi_1``, 119 to 129 fF, 1.22 to 1.32 ns)
and ``_50492_`` (``nand2_1``, 103 to 115 fF, 1.52 to 1.66 ns). The SPI read-data and clock-monitor gate
paths lose 0.63 to 0.67 ns in the same way.

Hold at the fast corner, functional mode: the 20 worst endpoints of either
layout (22 endpoints), in ns. Among them hold loses 14 ps at most, and the
worst hold slack with fill is 0.059 ns.

   ======= ======= ======= =======================================================
   without    with  change endpoint
   ======= ======= ======= =======================================================
     0.074   0.059  -0.014 u_core.u_reseq.expected[5]$_DFFE_PN0P_/SCD
     0.069   0.063  -0.006 u_core.u_iqm.g_link[68].link_cell[0]$_DFFE_PN0P_/SCD
     0.070   0.065  -0.004 u_core.u_eqm.state[2]$_DFF_PN0_/SCD
     0.071   0.066  -0.006 u_core.u_txfetch.words_received[4]$_DFFE_PN0P_/SCD
     0.078   0.066  -0.012 u_core.u_reseq.expected[6]$_DFFE_PN0P_/SCD
     0.072   0.069  -0.004 u_core.u_eqm.scan_time[11]$_DFF_PN0_/SCD
     0.073   0.069  -0.004 u_core.u_regs.soft_count[11]$_DFFE_PN0P_/SCD
     0.074   0.070  -0.004 u_core.u_eqm.scan_time[1]$_DFF_PN0_/SCD
     0.078   0.072  -0.006 u_core.u_txfetch.buffer_read_pointer[1]$_DFFE_PN0P_/SCD
     0.076   0.072  -0.004 u_core.u_eqm.flow_dropping[118]$_DFFE_PN0P_/SCD
     0.078   0.073  -0.004 u_core.u_eqm.scan_time[22]$_DFF_PN0_/SCD
     0.077   0.074  -0.003 u_core.u_eqm.scan_time[9]$_DFF_PN0_/SCD
     0.081   0.076  -0.005 u_core.u_txfetch.buffer_valid[2]$_DFFE_PN0P_/SCD
     0.082   0.076  -0.005 u_core.u_iqm.g_link[83].link_cell[2]$_DFFE_PN0P_/SCD
     0.077   0.077  +0.000 u_core.u_spi.read_data[19]$_DFF_PN0_/SCD
     0.091   0.077  -0.013 u_core.u_reseq.op_resync$_DFFE_PN0P_/SCD
     0.080   0.078  -0.002 u_core.u_eqm.rbank_ram1.wdata_q[11]$_DFF_PN0_/D
     0.078   0.079  +0.000 u_core.u_spi.read_data[20]$_DFF_PN0_/SCD
     0.082   0.080  -0.002 u_core.u_eqm.flow_dropping[20]$_DFFE_PN0P_/SCD
     0.084   0.080  -0.004 u_core.u_eqm.scan_time[31]$_DFF_PN0_/SCD
     0.074   0.081  +0.007 u_core.g_link_rx[1].u_deframe.header[56]$_DFF_PN0_/D
     0.080   0.081  +0.000 u_core.u_spi.read_data[21]$_DFF_PN0_/SCD
   ======= ======= ======= =======================================================

The shift mode's tables are in ``fill_effect.txt``. Its worst setup endpoint
at slow is ``spi_miso`` (1.522 to 1.364 ns), and its worst hold endpoints at
fast are the same as the functional mode's.

Net capacitance
===============

Total capacitance of every net at the typical scale rises from 809.1 pF to
881.8 pF (+9.0 %), and 65,594 of 65,820 nets change. The largest increases:

.. list-table::
   :header-rows: 1

   * - net
     - without (fF)
     - with (fF)
     - change
   * - scan_in_pad_4
     - 246.7
     - 343.6
     - +97.0 fF (39 %)
   * - net7676
     - 418.8
     - 515.3
     - +96.5 fF (23 %)
   * - net6320
     - 161.3
     - 257.6
     - +96.3 fF (60 %)
   * - net11904
     - 284.3
     - 362.2
     - +77.9 fF (27 %)
   * - pad_link2_tx_data[1].u_pad.core
     - 166.7
     - 240.5
     - +73.8 fF (44 %)
   * - net9697
     - 266.4
     - 337.8
     - +71.5 fF (27 %)
   * - net5944
     - 211.4
     - 280.0
     - +68.5 fF (32 %)
   * - clknet_leaf_14_core_host_tx_clk
     - 303.6
     - 368.4
     - +64.8 fF (21 %)
   * - scan_in_pad_1
     - 301.3
     - 365.7
     - +64.4 fF (21 %)
   * - net6213
     - 127.2
     - 188.9
     - +61.7 fF (49 %)

Among nets of 10 fF or more, the largest relative increases are on the pads'
core nets and the SPI nets (``core_spi_cs_n`` 25.9 to 48.1 fF, +86 %;
``core_rst_n`` +82 %; ``core_spi_mosi`` +80 %; ``core_cycle_start`` +74 %).
The full lists are in ``fill_effect.txt``.

Fill by layer
=============

To see which fill matters, the extraction with fill was repeated with only
some layers' squares (scripts/fill_extract.tcl on a box list of those layers),
and timed in the functional mode at the slow corner with
scripts/fill_timing.tcl. The clock tree figures come from
scripts/clock_tree.tcl on the same files.

.. list-table::
   :header-rows: 1

   * - fill in the extraction
     - net capacitance
     - worst setup, func, slow (ns)
     - clk_core skew, slow (ns)
     - clk_core insertion, slow (ns)
   * - none
     - 809.1 pF
     - 0.065
     - 0.575
     - 3.242
   * - Metal1 to Metal3 (0.5 um from wires)
     - +4.0 %
     - 0.004
     - 0.587
     - 3.302
   * - Metal4 and Metal5 (1.05 um from wires)
     - +3.6 %
     - -0.045
     - 0.583
     - 3.288
   * - TopMetal1 and TopMetal2
     - +1.5 %
     - -0.007
     - 0.582
     - 3.262
   * - Metal4 to TopMetal2
     - +4.8 %
     - -0.162
     - 0.592
     - 3.305
   * - all
     - +9.0 %
     - -0.289
     - **0.608**
     - 3.375

The upper layers cost the long routes more than their share of the added
capacitance: Metal4 and Metal5 fill lies over and under the long Metal4 and
Metal5 routes, and TopMetal1 fill over Metal5. No group of layers alone
breaks setup by more than 45 ps, but the groups add. At the fast corner the
clock tree figures with all fill are 1.434 ns insertion and 0.285 ns skew
(1.385 and 0.270 ns without).

Self-test
=========

``make -f scripts/measure.mk measure-selftest`` on R11's ``final.odb``,
``final.gds``, ``final.v`` and ``scan_chains.txt``, with ``MEASURE_OUT`` under
the build folder, 4 threads, 113 s, status 0. Three cases are the fill
measurement's: a copy of R11's GDS without its Metal3 fill
(``fill_empty_layer``, status 2), a slack limit of 20 ns that every slack
breaks (``fill_slack_limit``, status 1) and slack files without their hold
lines (``fill_no_hold``, status 2). Each case failed as expected, with these
lines (the MEASURE lines of each case left out)::

    SELFTEST clock_tree failed as expected
    SELFTEST hold_share failed as expected
    SELFTEST utilisation failed as expected
    SELFTEST clock_slew failed as expected
    SELFTEST current_density failed as expected
    SELFTEST tm2 failed as expected
    SELFTEST scan failed as expected
    SELFTEST shift_paths failed as expected
    SELFTEST reset_sync_paths failed as expected
    SELFTEST fill_empty_layer failed as expected
    SELFTEST fill_slack_limit failed as expected
    SELFTEST fill_no_hold failed as expected

The fill cases' failing lines::

    MEASURE fill_shapes ERROR no fill shapes on Metal3
    MEASURE fill_worst_slack_ns -0.289 setup func slow_1p08V_125C limit 20 FAIL
    MEASURE fill_effect ERROR build/measure/selftest/fill/slacks_unfilled_func_slow_1p08V_125C.tsv has no hold section

Not covered
===========

* Floating fill. OpenRCX has no floating conductor, so the fill was grounded.
  Floating fill couples a wire to ground through the squares in series, which
  adds less, so these figures bound the effect from above and give no lower
  bound.
* Activ and GatPoly fill, which the rules file cannot describe.
* The vertical case of the check: a Metal4 square over a Metal3 wire adds
  15 % more than the tables' fringe difference, and the cause was not found.
* The standard-cell Liberty is settled: every figure here, the clock tree's
  among them, is timed with the flow platform's standard-cell Liberty
  (``platforms/ihp-sg13g2/lib/sg13g2_stdcell_<corner>.lib``, release 0.1.3),
  the files that synthesis, the flow and the sign-off read, through
  ``read_corner_liberty`` of scripts/views.tcl. The kit's later release
  (0.1.4), which the clock tree figures of an earlier version of this record
  read (skew 0.581 ns without fill and 0.614 ns with it at slow), is not read.
* The sign-off command was not run on the parasitics with fill. Clock-pin
  slew, the port budgets and the other measurements were not repeated with
  fill; the clock tree figures above were.
* Only R11 was measured. The flow does not see the fill when it repairs
  timing, so a later layout can differ.

====
Runs
====

Every run below was made with ``make`` from the project's root at the commit
named, on 4 threads. Slack is at the slow corner (1.08 V, 125 C) with 5 %
OCV and the specification's uncertainty. Until the clock tree exists the
clocks are ideal, so the output ports timed against forwarded clocks read
their pad delay (2 to 3 ns into 10 pF) with no matching clock latency; those
ports are left out of the internal worst slack and are judged after the tree.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 12 10 10 10 12

   * - run
     - commit
     - stage reached
     - WNS clk_core (ns)
     - TNS all (ns)
     - hold (ns)
     - overflow
     - DRC
     - utilisation
   * - P1
     - 7fdd6f8
     - repair
     - -0.78
     - -882.9
     - -0.70
     - not routed
     - not routed
     - 51 %
   * - P2
     - f864d8c
     - repair
     - -0.505
     - -94.8
     - -0.70
     - not routed
     - not routed
     - 51 %
   * - P3
     - b13112f
     - repair
     - -0.076
     - -10.6
     - -0.70
     - not routed
     - not routed
     - 51 %
   * - P4
     - baf1713
     - repair, scan stitched
     - -0.082
     - -9.7
     - -0.64
     - not routed
     - not routed
     - 51.0 %
   * - R1
     - 61c08df
     - GDS (unjudged)
     - -1.800
     - not recorded
     - -1.00
     - 0
     - 1 short
     - 51.0 % (placement)
   * - S1
     - 2a9a5ea
     - sign-off of R1 (logic, layout, timing, decks)
     - -2.723
     - -450
     - -0.833 (transmit pins)
     - 0
     - 262,851 (Metal1 at the SRAMs), density
     - not read
   * - R2
     - a534ec3
     - GDS
     - -1.141 (S2)
     - -109.8 (S2)
     - -0.098 (S2, shift)
     - 0
     - 66,976 (S2)
     - 55.39 %
   * - S2
     - ac9dc72
     - full sign-off of R2, recorded
     - -1.141
     - -109.8
     - -0.098
     - 0
     - 66,976, all but three minimum-area
     - 55.39 %
   * - R3
     - df093b9
     - GDS (R2's repair stage again)
     - -1.141 (S3)
     - -109.8 (S3)
     - -0.098 (S3, shift)
     - 0
     - 0 (S3)
     - 55.39 %
   * - S3
     - df093b9
     - full sign-off of R3, recorded
     - -1.141
     - -109.8
     - -0.098
     - 0
     - 0
     - 55.39 %
   * - C1
     - b84a17e
     - global route, stopped by RSZ-3006
     - -0.02 (clock tree stage, estimate)
     - not read
     - not read
     - 0
     - not routed
     - not read
   * - C2, C3
     - 8a117fc, a67e7f7
     - stopped by hand (``closing_attempts.rst``)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - R4
     - 0f2262a
     - GDS, one ``make signoff`` from a clean clone
     - -1.268 (S4)
     - -36.17 (S4)
     - -0.149 (S4, slow)
     - 0
     - 0 router markers
     - 55.10 %
   * - S4
     - 0f2262a
     - full sign-off of R4, recorded
     - -1.268
     - -36.17
     - -0.149
     - 0
     - 6 (pSD.k)
     - 55.10 %
   * - R5
     - d6eef2f
     - global route (flow trials)
     - not read (tree trials a to h on its repair database)
     - not read
     - -0.043 (global route, slow)
     - 0
     - not routed
     - not read
   * - R6
     - 903f11b
     - global route, then the later stages by hand
     - -0.492 (after the repair on the final routes, flow's extraction)
     - not read
     - +0.107 slow, +0.061 fast
     - 0
     - 0 router markers
     - 53.11 % (finished database)
   * - T1
     - 46fda91
     - trial of the repair on the final routes on R4's database
     - not read
     - not read
     - not read
     - not read
     - stopped (710,000 router violations)
     - not read
   * - R7
     - d43b031
     - GDS, one ``make signoff`` from a clean clone
     - -0.128 (S7)
     - -6.33 (S7, setup)
     - +0.038 (S7, fast)
     - 0
     - 0 router markers
     - 53.12 %
   * - S7
     - d43b031
     - full sign-off of R7, recorded
     - -0.128
     - -6.33
     - +0.038
     - 0
     - 1 (NW.b)
     - 53.12 %
   * - R8
     - e03c8ad
     - GDS, one ``make signoff`` from a clean clone
     - -0.110 (S8)
     - -0.48 (S8, setup)
     - -0.018 (S8, shift fast)
     - 0
     - 0 router markers
     - 53.18 %
   * - S8
     - e03c8ad
     - full sign-off of R8, recorded in its clone only
     - -0.110
     - -0.48
     - -0.018 (shift, fast)
     - 0
     - 0
     - 53.18 %
   * - R9
     - cd69dba
     - GDS, one ``make signoff`` from a clean clone (closing run)
     - +0.069 (S9)
     - 0 (S9, setup)
     - +0.065 (S9, fast)
     - 0
     - 0 router markers
     - 53.21 %
   * - S9
     - cd69dba
     - full sign-off of R9, recorded
     - +0.069
     - 0
     - +0.065
     - 0
     - 0
     - 53.21 %
   * - T3
     - afaf2de
     - trial of a second repair on R10's final routes, scan input delay
       cells at their pads (a scratch copy of the stage, 4 threads)
     - +0.095 (flow's extraction)
     - not read
     - +0.074 (fast)
     - 0
     - 0 router markers; electrical worse (a delay cell 3.14 ns)
     - as R10
   * - V1
     - 26b1ad5
     - trial of ``make views`` (Liberty pairs) on R9's database and S9's
       parasitics
     - not timed again
     - not timed again
     - not timed again
     - not routed again
     - not checked
     - as R9
   * - R10
     - afaf2de
     - GDS, one ``make signoff`` from a clean clone (closing run)
     - +0.047 (S10)
     - 0 (S10, setup)
     - +0.076 (S10, fast)
     - 0
     - 0 router markers
     - 53.26 %
   * - S10
     - afaf2de
     - full sign-off of R10, recorded
     - +0.047
     - 0
     - +0.076
     - 0
     - 0
     - 53.26 %
   * - T4 to T7
     - f9ad527 and the stage's script as it stood at each trial
     - trials of the repair on the final routes on R10's ``eco.odb``
       (12 threads): scan input pad buffers and a last round
     - T4 +0.123, T7 +0.065 (flow's extraction); T5 and T6 crashed in the
       antenna repair
     - not read
     - T4 +0.079, T7 +0.069 (fast)
     - 0
     - 0 router markers; T7 no slew or capacitance pin over
     - as R10
   * - R11
     - b8aebaa
     - GDS, one ``make signoff`` from a clean clone (closing run)
     - +0.065 (S11)
     - 0 (S11, setup)
     - +0.069 (S11, fast)
     - 0
     - 0 router markers
     - 53.27 %
   * - S11
     - b8aebaa
     - full sign-off of R11, recorded
     - +0.065
     - 0
     - +0.069
     - 0
     - 0
     - 53.27 %
   * - R12
     - 39460ed (off the main line)
     - the repair on the final routes; stopped before GDS
     - -0.231 (flow's extraction)
     - not read
     - +0.072 (fast)
     - 0
     - 0 router markers
     - not read
   * - R13
     - 0fde479
     - GDS, one ``make signoff`` from a clean clone (closing run); the layout
       is R11's
     - +0.065 (S13)
     - 0 (S13, setup)
     - +0.069 (S13, fast)
     - 0
     - 0 router markers
     - 53.27 %
   * - S13
     - 0fde479
     - full sign-off of R13, recorded: SIGNOFF PASS
     - +0.065
     - 0
     - +0.069
     - 0
     - 0
     - 53.27 %
   * - R14
     - 9bb25cb
     - GDS, one ``make signoff`` from a clean clone (closing run); the layout
       is R13's, the fill new
     - +0.065 (S14)
     - 0 (S14, setup)
     - +0.069 (S14, fast)
     - 0
     - 0 router markers; S14 drc no marker
     - 53.27 %
   * - S14
     - 9bb25cb
     - full sign-off of R14, recorded: SIGNOFF PASS
     - +0.065
     - 0
     - +0.069
     - 0
     - 0
     - 53.27 %
   * - R15
     - 457750a, 9bf4a1d (branch wt-rst)
     - two starts of a closing run with the reset isolation change: the first
       stopped by hand in global routing, the second stopped in the repair
       stage (STA-2201)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - R16
     - 0ab0cda (branch wt-rst)
     - closing run with the reset isolation change: GDS; its sign-off S16
       was stopped unfinished (slack passes, electrical fails on one clock
       buffer's fanout); ``clk_core`` skew 0.698 ns on the flow's extraction
     - +0.102 (flow, route repair)
     - not read
     - +0.081 (flow, fast)
     - 0
     - 0 router markers
     - not read
   * - R17
     - 2b23721
     - GDS, one ``make signoff`` from a clean clone (closing run); the reset
       isolation change and the clock tree on Metal4's wire figures
     - +0.102 (S17)
     - 0 (S17, setup)
     - +0.044 (S17, fast)
     - 0
     - 0 router markers; S17 drc no marker
     - 53.22 %
   * - S17
     - 2b23721
     - full sign-off of R17, recorded: SIGNOFF PASS
     - +0.102
     - 0
     - +0.044
     - 0
     - 0
     - 53.22 %
   * - F17
     - 71baa7a
     - sign-off groups lock, design, bench, coverage, mutants on the new
       bench case (``--only``, 2 jobs): all pass, mutants 26 of 30, control
       17 of 20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
   * - R18
     - f28323e
     - GDS, one ``make signoff`` from a clean clone (closing run); hold and
       buffer strings into SRAM pins join the pin-edge fence, the reset's
       asserting path to the SRAM enables sized on extracted wires
     - +0.117 (S18)
     - 0 (S18, setup)
     - +0.032 (S18, fast)
     - 0
     - 0 router markers; S18 drc no marker
     - 53.22 %
   * - S18
     - f28323e
     - full sign-off of R18, recorded: SIGNOFF PASS; ``make signoff`` status 0
     - +0.117
     - 0
     - +0.032
     - 0
     - 0
     - 53.22 %
   * - R18 first start
     - 25f9b73
     - stopped in the global route stage: EST-0104 in the setup repair after
       the reset assertion sizing on the global routes' estimates
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - T9
     - 25f9b73 before its commit (global route sizing limit 0.5 ns)
     - trial of the clock tree and global route stages on R17's repair-stage
       database, run with ``openroad`` and the flow's settings, not by
       ``make``; the reset assertion measurement on placement estimates
     - not read
     - not read
     - not read
     - 0
     - not routed
     - not read
   * - T10, T11
     - a567976 (branch wt-ra; T11 with the estimates made again)
     - trials of the global route stage on the clock tree database of R18's
       first start: both stopped with EST-0104 after global routing
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - T8
     - a943e7c, f592af3 (branch wt-cts)
     - trials of the clock tree stage on R16's repair-stage database (base,
       a1 to a3), run with ``openroad`` and the flow's settings, not by
       ``make``; a2 routed (global and detailed) and extracted
     - not read
     - not read
     - not read
     - 0 (a2)
     - 0 router markers (a2)
     - not read
   * - S18r
     - af9b0b4 (configuration as f28323e)
     - ``signoff run --release`` on R18's own build, four jobs: SIGNOFF PASS
       (30 passed, the record check among them)
     - +0.117
     - 0
     - +0.032
     - 0
     - 0
     - 53.22 %
   * - E0
     - 5c3fa5a before its commit
     - ECO 1 on R18's final database: first routes of the edit list (a:
       antenna repair crash; b: routed without the repair stage; c: with it)
     - b: -4.181, c: -0.256 (flow's extraction)
     - not read
     - +0.139 (b, slow)
     - 0
     - 0 router markers
     - not read
   * - E1, SE1
     - 5c3fa5a
     - ECO 1 to GDS on R18's final database, signed off: SIGNOFF FAIL
       (crossings, electrical, slack; frozen passes)
     - -0.003 (SE1)
     - not read
     - +0.032 (flow, fast)
     - 0
     - 0 router markers; SE1 drc below
     - 53.26 %
   * - E2
     - 5c3fa5a with the repair change of 389f873
     - ECO 1 trial on E1's edits: release cells sized in place where they fit
     - +0.152 (flow's extraction)
     - not read
     - +0.033 (flow, fast)
     - 0
     - 0 router markers
     - not read
   * - E3
     - 389f873 before its commit
     - ECO 1 trial to GDS with the revised synchroniser input
     - +0.124 (flow's extraction)
     - not read
     - +0.032 (flow, fast)
     - 0
     - 0 router markers
     - not read
   * - E4
     - 389f873 with the repair change of its next commit
     - ECO 1 trial on E3's edits, routed: new nets over 400 um buffered
     - +0.156 (flow's extraction)
     - not read
     - +0.031 (flow, fast)
     - 0
     - 0 router markers
     - not read
   * - E5
     - 09ae779
     - ECO 1 trial to GDS with the write side's stop (R21), the edit list's
       rectification and scan flops; stopped at the flow's electrical report
       (two new cells with 3.6 ns slews)
     - not read
     - not read
     - +0.026 (flow, fast)
     - 0
     - 0 router markers
     - not read
   * - E6, SE2
     - 6d431d7
     - ECO 1 trial to GDS on E5's edits with buffers beside far drivers,
       signed off: SIGNOFF FAIL on ``record`` alone (30 passed), the one
       moved figure renewed; every project measurement passes
     - +0.150 (SE2)
     - 0
     - +0.026 (SE2, fast)
     - 0
     - 0 (SE2)
     - 53.31 %
   * - E7
     - fcaa062
     - ECO 1 from scratch to GDS: E6's final DEF, netlist and routed
       database byte for byte
     - as E6
     - as E6
     - as E6
     - 0
     - as E6
     - as E6
   * - T20
     - 38399fe
     - trial to the route repair stage of the changes after release 1.7
       without the host receive queue, queue limit and slot order mends
       (``THREADS=6 ROUTE_THREADS=6``); not signed off
     - -0.676 (flow's extraction)
     - not read
     - +0.057 (flow, fast)
     - 0
     - 0 router markers
     - not read
   * - R20
     - 86d0569 (sign-off at 3d0ae45, bench and model only changed)
     - GDS of the changes after release 1.7 (``make gds``, then ``make
       signoff``, in a fresh clone)
     - -0.374 (S20)
     - -0.527 (S20, 3 endpoints)
     - +0.030 (S20, fast)
     - 0
     - 0 router markers; S20 drc no marker
     - 53.85 %
   * - S20
     - 3d0ae45
     - full sign-off of R20, recorded: SIGNOFF FAIL (slack, bench, gatesim;
       coverage and mutants not judged, since the run ``dr03`` fails)
     - -0.374
     - -0.527
     - +0.030
     - 0
     - 0
     - 53.85 %
   * - R21, S21p
     - 51bea2a (its route repair stage, on R20's eco stage database)
     - trial: the route repair stage takes out strings of single-load repair
       buffers on failing paths (79 buffers in 3 strings), then finish and
       GDS; partial sign-off ``--only slack,electrical``: both pass
     - +0.039 (S21p)
     - 0
     - +0.039 (S21p, fast)
     - 0
     - 0 router markers
     - not read
   * - R22
     - 0ff29ee (sign-off at edf999c, bench, vectors and documents only changed)
     - GDS of the changes after release 1.7 with the route repair stage of
       R21 (``make gds``, then ``make signoff``, in a fresh clone)
     - +0.039 (S22)
     - 0 (S22)
     - +0.039 (S22, fast)
     - 0
     - 0 router markers; drc no marker
     - 53.83 %
   * - S22
     - edf999c
     - full sign-off of R22, recorded: SIGNOFF PASS (29 passed)
     - +0.039
     - 0
     - +0.039
     - 0
     - drc no marker
     - 53.83 %
   * - R23
     - 0ff29ee with ``CORE_MARGIN`` 35 (not committed)
     - trial: 5 um less between pads and core (core 2161.92 x 2158.38 um),
       stopped in the route repair stage; not signed off
     - -0.448 (flow's extraction, eco stage)
     - not read
     - +0.072 (flow, fast)
     - 0
     - not read
     - not read (floorplan estimate 54.42 %)
   * - R24
     - 328977b (sign-off at 5ac8d24, bench and documents only changed)
     - GDS of the resequencer's full-table change with a core ring of 8 um
       lines and 31 um between pads and core (core 2169.60 x 2169.72 um)
       (``make gds``, then ``make signoff``, in a fresh clone)
     - -0.774 (S24, 123 endpoints)
     - -40.34 (S24)
     - +0.077 (S24, fast)
     - 0
     - 0 router markers; S24 drc: one TM2.bR marker; one TM2.bR fault (floorplan check)
     - 53.16 %
   * - S24
     - 5ac8d24
     - full sign-off of R24, recorded: SIGNOFF FAIL (27 passed; drc, slack)
     - -0.774
     - -40.34
     - +0.077 (S24, fast)
     - 0
     - one TM2.bR marker
     - 53.16 %
   * - T2
     - aa939a8
     - trial of the finishing stage on R7's routed database
     - unchanged (flow's report)
     - not read
     - unchanged (flow's report)
     - not routed again
     - NW.b 0 (kit's NWell tables over the die)
     - as R7

Hold is the worst over both corners before the tree and before hold repair.
Runs P2 to P4 used ``flow/repair.tcl`` as committed in a3c0b45 (repair without
``-skip_last_gasp``, slack by capturing clock in the report); P1 used the earlier
script.
TNS includes the forwarded-clock output ports. R1's slack is from the
routed database with extracted parasitics, both corners in one session, so
the forwarded clocks' figures mix corners. S1 and S2 are sign-off runs: their slack is the sign-off command's, one corner
at a time on extracted parasitics (S1's TNS is setup over all endpoints). R2's
figures are S2's. Records: ``signoff_first.rst``, ``routed_second.rst``,
``signoff_second.rst``, ``signoff_third.rst`` (with ``signoff.csv``), ``routed_first.rst``,
``synthesis_sizing.rst``
(the ``N_FQ`` choice), ``placement_closing.rst`` (P1 to P4), ``pin_edge_placement.rst`` (P5),
``bench_first_pass.rst``, ``clock_closing.rst`` (clock tree and global route stages after S3,
no sign-off), ``closing_attempts.rst`` (C1 to C3), ``closing_run.rst`` (R4 and S4, with
``signoff.csv`` recorded by S4), ``closure_trials.rst`` (R5, R6, T1, R8 and S8 with the trials on R8's databases),
``closing_r14.rst`` (R14 and S14, whose ``signoff.csv`` and excerpts S17's have replaced; they stand at commit ca55a54), ``closing_r13.rst`` (R13 and S13,
whose figures S14 repeats), ``fill_kept_clear.rst`` (the fill of R14 with its trials on
R13's layout), ``reset_isolation.rst`` (R15 and R16, branch wt-rst), ``clock_tree_estimates.rst`` (T8), ``closing_r18.rst`` (R18 and S18, the closing run, its first start and trials T9 to T11, with the excerpts in ``final/``, and the ``signoff.csv`` that S18 recorded at commit 1cdb7d7; S18r is recorded in ``doc/release.rst``), ``closing_r20.rst`` (R20 and S20, the changes after release 1.7 laid out, with trials T20 and R21; its ``signoff.csv`` stands at commit 0ff29ee), ``closing_r25.rst`` (R25 and S25, with the first start at 77baa07; its ``signoff.csv`` is the one that S25 recorded), ``closing_r24.rst`` (R24 and S24, with the floorplan trial of the TopMetal2 strap; its ``signoff.csv`` stands at commit e27a799), ``closing_r22.rst`` (R22 and S22, with trial R23; S22's recorded ``signoff.csv`` was written in a clone that is gone, so the file holds S20's and the record gives S22's figures from its report), ``eco1.rst`` (ECO 1: E0 to E9, SE1 and SE2, and R19, release 1.7's flow rebuilt; ``signoff.csv`` holds SE1's figures under the name beaumaris_eco1, with the excepted endpoints renewed on E6), ``closing_r17.rst`` (R17, S17 and F17, whose ``signoff.csv`` and excerpts S18's have replaced; they stand at commit b58965d), ``closing_r11.rst`` (R11 and
S11, with trials T4 to T7; its ``signoff.csv`` figures are the same as S13's),
``closing_r10.rst`` (R10 and S10, whose ``signoff.csv``, excerpts and pictures
S11's have replaced; they stand at commit f9ad527), ``closing_r9.rst`` (R9 and S9, whose
``signoff.csv``, excerpts and pictures S10's have replaced; they stand at commit
35923d5), ``final_run.rst`` (R7 and S7, whose ``signoff.csv`` and excerpts stand at
commit cf90057); T2 is
recorded under "T2: the NW.b marker of S7", T3 in ``closing_r10.rst``, V1 in the hand-off views document
(Results on run R9), the scratch probes of the surviving mutants in
``mutant_probes.rst``, R12 in ``trial_r12.rst``, and the metal fill's effect on R11's layout in
``fill_effect.rst`` (``make measure-fill``, with ``fill_effect.txt``).
The placed picture of P4 is ``placed.png``, the routed picture of R18
``routed.png``, R20's ``routed_r20.png`` and R22's ``routed_r22.png`` R24's ``routed_r24.png`` and R25's ``routed_r25.png`` (R17's stands at commit b58965d, and R11's, whose final DEF R13 and R14 repeat byte for byte,
at commit ca55a54); report excerpts are in ``placed_timing.txt``,
``placed_area.txt``, ``signoff_first.txt``, ``routed_second.txt``,
``signoff_second.txt`` and ``signoff_third.txt``.

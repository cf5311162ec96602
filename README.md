# beaumaris

beaumaris is a four-link time-sensitive cell fabric interface chip in IHP
SG13G2. It sits on an industrial or automotive line card between the switch
ASIC and the backplane fabric, cuts host frames into 64-byte cells, sends them
over four 4-bit links in the slots of a 512-slot calendar, and puts the cells
it receives back into frames that leave for the host once fabric time has
passed their stamp. The chip is laid out flat with its pad ring (82 pads, an
84-pin QFN), nine SRAMs and a 115 MHz core clock.

<img src="runs/routed_small.png" width="400" alt="routed chip, run R18">

Release 1.7 (commit f28323e, `doc/release.rst`) is the signed-off release:
its layout and figures come from run R18, one `make signoff THREADS=8
ROUTE_THREADS=12 JOBS=12` on a fresh clone of f28323e, whose sign-off S18
ended **SIGNOFF PASS** with every project measurement passing (record
`runs/closing_r18.rst`, excerpts `runs/final/`, picture `runs/routed.png`).
The table under Targets and results gives release 1.7's figures.

## Release 1.8 (in preparation): run R25

The tree now holds the changes after release 1.7 in `rtl/`, `tb/` and
`constraints/` (design plan, sections Changes after release 1.7 and RTL
freeze): design review cases R8, R13, R16, R17 and R21; `spi_mosi` and
`spi_cs_n` timed from the falling edge of `spi_sclk` (interface
specification, section Timing at the pins); and eight mends of behaviours
that differed from the interface specification, each with a bench case that
fails on the RTL without its mend and passes with it:

| rule (interface specification) | bench case (run) | mend |
|---|---|---|
| Resequencer: a copy of a held number is discarded | `reseq_copy` (`reset_hard`) | `tfi_reseq` frees a cell whose flow and number are already held; a skip never passes numbers not lost |
| Resequencer: with the table full, a skip once a held cell has waited 256 core cycles | `reseq_full_age` (`reset_hard`) | `tfi_reseq` counts a held cell's age in core cycles from its hold |
| Reassembly and release: time-out N to N + 1 units | `context_timeout` (`reset_hard`) | `tfi_eqm` times a context out at the tick after its age reached N |
| Register map: TIME_LOAD[16] pending | `load_pending` (`reset_hard`) | `tfi_slot_timer` reads the `clk_tx` armed flag through its synchroniser |
| Fabric time, Counters: no late count at a timer move | `move_late` (`reset_hard`) | `tfi_slot_timer`, `tfi_link_tx`: the slot starts of a move neither send nor count the queue head |
| Calendar, Resequencer: a flow's cells in slot order | `slot_order` (`reset_sweep`) | `tfi_txfetch` dequeues a grant only when no other link's head grant is for an earlier slot |
| Flows and queues: at most 32 cells a queue | `queue_limit` (`reset_sweep`) | `tfi_iqm` counts a cell from its allocation |
| Host port: a run of six short frames taken whole | `short_run_busy` (`reset_sweep`) | host receive queue of 32 entries (`tfi_host_rx`) |

The sign-off bench allows twelve runs, so the eight cases run in series at
the end of the runs `reset_hard` and `reset_sweep`, each after an `rst_n`
pulse; each also runs alone as `+test=case_NAME`. The first four cases of
`reset_hard` were seen to fail there on the RTL without their mends; the
other four failed alone on the RTL without theirs.

The chip is laid out from this RTL by the project's flow, not as an ECO:
ECO 1 on release 1.7's database (`runs/eco1.rst`) is kept in `eco/`
outside the build and CI, and its scripts and patches run at commit 1cdb7d7
(`eco/README.rst`).

The transmit fetch's dequeue is timed from registers alone (design plan,
sections Ingress dequeue and RTL freeze): the turn and its queue are found
without the transmit flush, which stops a dequeue only at the select, each
link's head queue is decoded beside the turn and the queue manager reads the
head through the decoded queue, and the calendar holds each grant FIFO's
head in a register. No port sees a difference; the assertions
`dequeue_decoded` and `head_is_entry` check the equivalence in every bench
run.

Run R25 (`runs/closing_r25.rst`, picture `runs/routed_r25.png`) is `make signoff THREADS=8 ROUTE_THREADS=12
JOBS=12` on a fresh clone of commit b22229b with an empty `build/`: the
flow to GDS, the sign-off S25, the project's measurements, the pad list and
the views. The flow took 189 minutes. Sign-off S25 ended:

    SIGNOFF FAIL beaumaris (not signed off): 27 passed; failed: drc, slack; not applicable: frozen, rebuilt, levels, faults, record

Both failed items are the pending rows that S24 left, for setup at slow and
for TM2.bR: S25 reports that nothing fails under either and asks for the row
to go. The rows are now removed, so the same sign-off on R25 is expected to
pass, but it was not run again. S25's figures (`runs/signoff.csv`, recorded
by S25): func setup +0.115 ns slow, +2.595 typical, +3.421 fast; func hold
+0.125 / +0.150 / +0.064 ns; shift setup +1.555 ns, hold +0.064 ns; LVS 26
of 26, DRC no marker outside the pending row, IR drop 0.77 % (9.297 mV),
power 232.31 mW (143.00 mW in the pads); 55,853 cells after synthesis,
51,583 logic and 73,517 placed, 1,379,252 um2 of cells, `utilisation_pct`
53.32; coverage lines 98.24 %, branches 97.32 %; mutants 26 of 30, control
15 of 20; bench 22 of 22.

The project's measurements on S25's parasitics, run by the same `make
signoff`, all pass: `clk_core` insertion 3.295 / 2.083 / 1.394 ns and skew
0.504 / 0.330 / 0.232 ns (slow, typical, fast), hold buffers 2.90 % of cell
area, utilisation 53.32 % (band 52.5 to 53.5 %), current density at 0.386
of the limit (Metal1), TM2.bR 0 faults, func setup at slow +0.092 ns with
the metal fill grounded (+0.115 ns without), scan flush on eight chains of
1,445 flops, the shift and reset-synchroniser false path proofs, the soft
reset assertion at every corner (36 of 36) and `make measure-reset-cases`
(calendar RAMs and transmit side, every corner); the pad list has no
difference against the final DEF, and the views pass their read-back checks.

Status: **release 1.8 is not signed off.** S25's verdict is SIGNOFF FAIL,
on the two stale pending rows only; with them and the two measurement rows
removed, `signoff/pending` is empty, and the sign-off was not run again on
R25 (`runs/closing_r25.rst`).

## Targets and results

This table is release 1.7's (run R18, sign-off S18); run R24's figures are in
`runs/closing_r24.rst`. Targets are the
specification's. Timing is the sign-off command's, on the
extracted layout with 5 % OCV and the specification's uncertainty, one corner
at a time: slow 1.08 V 125 C (maximum RC), typical, fast 1.32 V -40 C
(minimum RC). The design is one flat level, so its flat timing is the
sign-off timing itself. All figures are from run R18 at commit f28323e and its
sign-off S18 (`runs/closing_r18.rst`).

| target | specification | measured | source |
|---|---|---|---|
| `clk_core` setup, func | 8.695 ns (115 MHz) | +0.117 ns slow (core soft reset register into the segmenter's `close_word`), +2.459 typical, +3.305 fast (worst of setup and recovery) | S18 |
| hold, func | not negative | +0.139 ns slow, +0.089 typical, +0.032 fast | S18 |
| setup / hold, shift (25 MHz) | not negative | setup +1.563 ns, hold +0.032 ns | S18 |
| recovery and removal | not negative | met | S18 |
| transmit pins, port skew | 4.5 ns into 10 pF; 0.5 ns | met | S18 |
| clock-pin slew at typical | 150 ps | met | S18 |
| `clk_core` insertion delay | at most 3.5 ns from the pad | 3.130 ns slow, 1.989 typical, 1.335 fast | `make measure`, R18 |
| `clk_core` skew, flops and SRAM clock pins | at most 0.6 ns | 0.483 ns slow, 0.327 typical, 0.222 fast | `make measure`, R18 |
| hold buffers | under 8 % of cell area | 2.96 % | `make measure`, R18 |
| utilisation, keep-out included | 53 % (within half a point) | 53.22 % (sign-off's `utilisation_pct` the same) | `make measure`, S18 |
| die, core | square, die at most 8.25e6 um2 | die 2872 x 2872 um (8.248e6 um2), core 2151.84 x 2150.82 um | S18 goals |
| slew, capacitance, fanout | Liberty limits | no pin over, at every corner in both modes | S18 |
| static IR drop | 3 % per rail | 0.74 % VDD, 0.71 % VSS | S18 |
| DC current density | technology LEF limits | worst 0.42 of the limit | `make measure`, R18 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 faults | `make measure`, R18 |
| standard cells | ceiling 92,000 | 49,386 logic cells, 70,248 placed; 1,332,120 um2 | S18 |
| scan | eight chains on host pins | eight chains, flush passes on the final netlist | `make measure`, R18 |
| power (typical, workload run) | recorded | 229.4 mW, of which 142.8 mW in the pads; an estimate from zero-delay activity over the whole 1.56 ms workload run | S18 |
| antenna | kit rules | no violation | S18 |
| DRC, LVS | clean | DRC no marker, LVS passes, routing check passes | S18 |
| host rate (bench) | at least 99 % of line rate | 99.79 % | S18 |
| calendar latency (bench) | at most 5 core cycles | 5 | S18 |
| coverage, mutants | 90 %; 85 % of 30, 70 % of 20 | lines 97.7 %, branches 96.6 %; 26 of 30 caught, control 17 of 20 | S18 |
| metal fill in the extraction | slack not negative with the fill grounded (an upper bound) | func setup at slow +0.006 ns (+0.117 without fill), every mode and corner met; nine pins over a slew limit at slow in each mode with the fill grounded | `make measure`, R18 |
| soft reset assertion | each soft reset's asserting edge inside one period at registers it leaves running, and at the enables of the SRAMs it resets | 36 of 36 event and corner checks pass; no running register reached; core soft reset at the SRAM enables +1.264 ns slow (`rbank_ram1`), +4.227 typical, +5.724 fast | `make measure`, R18 |
| hand-off views | read back | every view, the Liberty as a max and min pair per corner | `make views`, R18 |
| pad list | as placed | no difference against the final DEF | `make pad-list`, R18 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | S18 |

S18 is `signoff run signoff/beaumaris.toml --record`, called by `make signoff`
(its figures are in `runs/signoff.csv` at commit 1cdb7d7; the file now holds S20's, since S22 recorded into a clone that is gone; S22's figures, read from its report, are in `runs/closing_r22.rst`). The measurement scripts ran in the same `make
signoff` on S18's parasitics and were each seen to fail on a bad input (`make
measure-selftest`). Earlier runs are in `runs/index.rst`.

`N_FQ`, the number of scheduled flow queues, is 32: the first synthesis gave
50,123 logic cells at 64 and 44,378 at 32, both above the estimate, and 32 is
the allowed value nearest it (design plan, section N_FQ sizing).

## RTL freeze

The RTL was frozen at commit b13112f. A later RTL change needs a reason from a
sign-off report, a review or a failing test, and its commit names it; closure
fixes go into `rtl/` directly. The changes after release 1.7 were first made
as ECO 1, patches on release 1.7's database, and are now in `rtl/`. The design
plan, section RTL freeze, lists every change made since, with its reason and
the run or test that showed it.

## Open

- S25, the sign-off of run R25, ended SIGNOFF FAIL on two stale pending
  rows, which are now removed; no sign-off of R25 has run with them gone.
- Setup at slow has 0.115 ns of margin in S25 (0.092 ns with the fill
  grounded); which path holds it was not read.
- Control mutant 90 (the isolation term of the flow-table arbiter's
  segmenter grant) survives the sign-off's mutant runs, inside the bar
  (control 15 of 20 in S24): they see only the ports, where its one extra access
  changes a sequence number of a cell that the reset cuts. `make
  isolation-check`, with a checker bound into the register file, fails on
  its change (`doc/review.rst`).
- Review cases R8, R13, R16 and R17 are not fixed in release 1.7; their
  changes are in the RTL of release 1.8 (runs R22 and R24, not signed off). Their
  failing-first checks failed on release 1.7 (run record ECO 1): R8 `make
  measure-reset-calendar` (windows up to 1.936 ns at slow on R18), R16 `make
  measure-reset-tx` (62 running `clk_tx` inputs reached on R18), R13 and R17
  the bench cases `r13` and `r17`, and for R16 at the link pins a gate-level
  simulation with SDF delays (`tests/gate_sdf`) gave 11 faulty cells taken by
  the far end in 90 core soft resets on release 1.7's netlist and none on
  ECO 1's trial E6. Both reset checks run in `make signoff` as `make
  measure-reset-cases`; their self-test needs release 1.7's database by name.
- Mutants 4, 6, 7 and 22 survive, inside the bar: 7 is never read before it
  is written, 6 is covered by the clock monitors' reset, 4 acts only in a
  burst of calendar reads that a pause no longer causes, and 22 makes the
  first cell after a transmit soft reset come one slot earlier, inside the
  specification's bound.

Weaknesses:

- The reset cases without a test are listed in `doc/review.rst`.
- No test reads the clock monitors' start state after `rst_n` (design plan,
  section RTL freeze).
- The repairs after routing size changed nets on wire-load estimates
  (`EST-0027`), so each round loses part of its gain to the new routes.
- The clock tree stage now balances on Metal4's wire figures, a choice
  fitted on two layouts (R14 and R16); its leaf window and SRAM lead come
  from trials on R16's placement (`runs/clock_tree_estimates.rst`). On R17
  the step from the stage's estimate to the sign-off's extraction was
  +0.076 ns of skew (0.384 to 0.460 ns); R18 reads 0.483 ns at slow. The repair on the final routes
  routes the whole design again, clock nets included, and the clock routes
  are not held fixed in that stage (`runs/closing_r11.rst`, section on the
  skew).
- The last round of the repair on the final routes runs once. In R11,
  R13, R14, R17 and R18 it left no pin over a limit, but a later layout could need a second
  round.
- Setup at slow had 0.039 ns of margin in R22 (the calendar's FIFO count
  into the ingress queue manager's count of queue 8), met only after the
  route repair stage took out 79 repair buffers, and R24 misses it (above).
- Setup at slow had 0.117 ns of margin in R18 (the core soft reset
  register into the segmenter), 0.102 ns in R17 (the host receive queue's
  read pointer into the segmenter) and 0.065 ns
  in R13 and R14 (the ingress queue manager's pop). In R12 an RTL change
  elsewhere moved synthesis enough to leave the pop path 0.231 ns short
  (`runs/trial_r12.rst`), so the margin depends on how synthesis happens to
  fall.
- The bench's runs take 128 s together in a functional sign-off run at commit 5ac8d24 (119 s in S22, 79 s in S18), against the 40 s that
  sign-off asks for (a note, not a failure).
- With the fill grounded in the extraction (an upper bound), nine pins go
  over a slew limit at slow in each mode in R18 (R17: three over a
  capacitance limit; R14: two over a slew and four over a capacitance limit); `measure-fill` judges slack only, and the
  keep-out selects nets by setup slack, not by their margin to those limits
  (`runs/fill_kept_clear.rst`).
- The fill's slack limit of 1.0 ns was set on R13's layout, where endpoints
  above it lost up to 0.574 ns with the fill grounded; a new layout can
  differ, and `measure-fill` in each full run shows it.
- Trial T4 stopped after its last extraction with a Tcl error whose cause
  was not established (`runs/closing_r11.rst`). R11 and trial T7 did not
  meet it.
- `make isolation-check` was seen to fail only on its two grant checks; its
  checks of the shadow port, link lock bits and counter events while
  CONTROL[0] is set were never seen to fail. Its `reset_soft` steps reach
  the segmenter in 4 cycles and the resequencer in none; which of the
  segmenter's requests (frame-start read or write-back) they reach was not
  read. Its Verilator build
  waives ASSIGNIN for the kit's pad models, and its two builds add about
  30 minutes to `make test` at one job.
- Among identical one-cell frames of a flow the bench tells the cells apart
  by their stamps, so for those frames the stamp check holds each stamp only
  to the window of one of them.
- The sizing step of the asserting path sized no cell in R18 (no path
  under its margins after the fence change); it was seen to size cells only
  in trial T9 and in a test of the eco stage's steps on R17's database. In
  the global route stage the resizer stopped with EST-0104 after it
  (R18's first start, trials T10 and T11), so it runs only on extracted
  wires; why the resizer stops there was not established.
- The pin-edge fences now fill to about 0.6 of their area in the global
  route stage's database (R17: about 0.53); their depth was set for a fill
  of 0.45.
- After a transmit soft reset, the first granted cell came exactly LEAD + 1
  slots (6.4 us) after the first header in one phase of a scratch sweep
  (`runs/mutant_probes.rst`, mutant 22). That is the specification's bound,
  which counts from that slot boundary (interface specification, section
  Calendar), with no margin.

## Documents

- `doc/plan.rst`, the design plan: design, clocking, reset and test,
  floorplan, pad list and bonding, budgets, protocol models, RTL freeze.
- `doc/interface.rst`, the interface specification: ports, formats,
  registers, and the rules where requests meet.
- `doc/pads.rst`, the pad list and bonding plan: every package pin with its
  pad, position, cell and supply, checked against the final DEF by
  `make pad-list`.
- `doc/exceptions.rst`, the timing exceptions: each with its reason and the
  proof, assertion or sign-off check behind it.
- `doc/integration.rst`, notes for board and package integration, and
  `doc/views.rst`, the hand-off views that `make views` builds.
- `doc/release.rst`, the release, its commit and the command that rebuilds it.
- `doc/review.rst` and `doc/design_review.rst`: the review findings with the
  run that closes each.
- `runs/`: the run table (`index.rst`), the records of the runs that decided
  something, sign-off figures (`signoff.csv`), pictures and report excerpts.

## Tools

- `signoff`, the sign-off command installed on the machine (only its SIGNOFF
  PASS counts as signed off)
- Verilator 5.046, Icarus Verilog 13, Yosys 0.69 with `read_slang`, OpenROAD
  and OpenSTA, KLayout with its Python module, Python 3
- rumur (Debian package `rumur`), for `make model`
- the IHP SG13G2 PDK at `$PDK_ROOT` and the ORFS platform at `$FLOW_HOME`

## Use

    make test       # CI: functional sign-off groups, four-state reset check, queue manager check, isolation check, flow through placement, early sign-off
    make place      # synthesis to timing repair, databases in build/flow
    make check      # floorplan and scan targets on the placed database
    make gds        # clock tree, routing, repair on extracted wires, finishing, GDS with fill
    make vectors    # bench vectors from the reference model
    make xcheck     # four-state reset check in Icarus (and make xcheck-selftest)
    make iqm-check  # queue manager against reference lists in Verilator (and make iqm-check-selftest)
    make isolation-check  # register file's core reset isolation, checker bound in the bench, in Verilator (and make isolation-check-selftest)
    make model      # protocol models, outside CI
    make measure    # own measurements on the final database (and make measure-selftest)
    make reports RUN="RUN at COMMIT"  # report excerpts of the final run into runs/final (and make reports-selftest)
    make views      # hand-off views from the final database (and make views-selftest)
    make pad-list   # pad list against the final DEF (and make pad-list-selftest)
    make signoff    # flow to GDS, the sign-off command, the measurements, the pad list and the views

Each flow stage depends on content stamps of its sources, so a checkout laid
anew reruns only the stages whose sources changed.

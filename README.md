# beaumaris

beaumaris is a four-link time-sensitive cell fabric interface chip in IHP
SG13G2. It sits on an industrial or automotive line card between the switch
ASIC and the backplane fabric, cuts host frames into 64-byte cells, sends them
over four 4-bit links in the slots of a 512-slot calendar, and puts the cells
it receives back into frames that leave for the host once fabric time has
passed their stamp. The chip is laid out flat with its pad ring (82 pads, an
84-pin QFN), nine SRAMs and a 115 MHz core clock.

<img src="runs/routed_small.png" width="400" alt="routed chip, run R17">

This is release 1.6 (doc/release.rst). Its layout and sign-off figures come
from run R17, the closing run: one `make signoff THREADS=8 ROUTE_THREADS=12
JOBS=12` on a fresh clone of commit 2b23721 with an empty `build/`, 213
minutes with other runs on the machine (record `runs/closing_r17.rst`,
excerpts `runs/final/`, full-size picture `runs/routed.png`). Its sign-off
run S17 ended **SIGNOFF PASS**: every group of the sign-off command passes,
and none of its checks is on the pending list.

The design is not signed off: every project measurement must pass as well,
and `make signoff` exited with status 2 (its recipe with 1), since one check
of the soft reset assertion measurement misses at slow, with a project row in
`signoff/pending`. R17 carries the RTL change that isolates the running
side of each soft reset from the edge at which the reset's source register
rises (design review, cases R9 to R11, R14, R15): no reset event now reaches
a register that it leaves running, at any corner, where R14's core,
transmit and host receive events reached them up to 3.5 ns late. What is
left is the core soft reset's check at one SRAM that it resets: its clear
reaches `rbank_ram1`'s enable pins 1.478 ns after the next edge's setup,
behind two hold delay cells on the enable register's output. Every other
measurement passes.

Commits 71baa7a and 6eb3cd3, after R17's, add a bench case to run
`reset_soft`, `make isolation-check` (the core reset isolation seen inside
the register file) and its CI target; the sign-off's function groups were
run again on that bench (run F17 in `runs/closing_r17.rst`). The RTL,
constraints and flow are R17's. The other later commits change documents,
README and runs/ only.

## Targets and results

Targets are the specification's. Timing is the sign-off command's, on the
extracted layout with 5 % OCV and the specification's uncertainty, one corner
at a time: slow 1.08 V 125 C (maximum RC), typical, fast 1.32 V -40 C
(minimum RC). The design is one flat level, so its flat timing is the
sign-off timing itself. All figures are from run R17 at commit 2b23721 and its
sign-off S17 (`runs/closing_r17.rst`).

| target | specification | measured | source |
|---|---|---|---|
| `clk_core` setup, func | 8.695 ns (115 MHz) | +0.102 ns slow (host receive queue's read pointer into the segmenter), +2.382 typical, +3.263 fast (worst of setup and recovery) | S17 |
| hold, func | not negative | +0.225 ns slow, +0.112 typical, +0.044 fast | S17 |
| setup / hold, shift (25 MHz) | not negative | setup +1.628 ns, hold +0.044 ns | S17 |
| recovery and removal | not negative | met | S17 |
| transmit pins, port skew | 4.5 ns into 10 pF; 0.5 ns | met | S17 |
| clock-pin slew at typical | 150 ps | met | S17 |
| `clk_core` insertion delay | at most 3.5 ns from the pad | 3.085 ns slow, 1.965 typical, 1.323 fast | `make measure`, R17 |
| `clk_core` skew, flops and SRAM clock pins | at most 0.6 ns | 0.460 ns slow, 0.312 typical, 0.213 fast | `make measure`, R17 |
| hold buffers | under 8 % of cell area | 2.97 % | `make measure`, R17 |
| utilisation, keep-out included | 53 % (within half a point) | 53.22 % (sign-off's `utilisation_pct` the same) | `make measure`, S17 |
| die, core | square, die at most 8.25e6 um2 | die 2872 x 2872 um (8.248e6 um2), core 2151.84 x 2150.82 um | S17 goals |
| slew, capacitance, fanout | Liberty limits | no pin over, at every corner in both modes | S17 |
| static IR drop | 3 % per rail | 0.74 % VDD, 0.71 % VSS | S17 |
| DC current density | technology LEF limits | worst 0.42 of the limit (Metal1) | `make measure`, R17 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 faults | `make measure`, R17 |
| standard cells | ceiling 92,000 | 49,386 logic cells, 70,326 placed; 1,332,441 um2 | S17, R17 |
| scan | eight chains on host pins | eight chains, flush passes on the final netlist | `make measure`, R17 |
| power (typical, workload run) | recorded | 229.4 mW, of which 142.8 mW in the pads; an estimate from zero-delay activity over the whole 1.56 ms workload run | S17 |
| antenna | kit rules | no violation | S17 |
| DRC, LVS | clean | DRC no marker, LVS passes, routing check passes | S17 |
| host rate (bench) | at least 99 % of line rate | 99.79 % | S17 |
| calendar latency (bench) | at most 5 core cycles | 5 | S17 |
| coverage, mutants | 90 %; 85 % of 30, 70 % of 20 | lines 97.7 %, branches 96.5 %; 26 of 30 caught, control 17 of 20 (S17; F17 on the new bench the same) | S17, F17 |
| metal fill in the extraction | slack not negative with the fill grounded (an upper bound) | func setup at slow +0.020 ns (+0.102 without fill), every mode and corner met; three pins over a capacitance limit at slow with the fill grounded | `make measure`, R17 |
| soft reset assertion | each soft reset's asserting edge inside one period at registers it leaves running | no running register reached by any event at any corner; the measurement's check at the SRAMs that an event resets misses at slow: core soft reset at `rbank_ram1`'s enable pins -1.478 ns; typical and fast met | `make measure`, R17 |
| hand-off views | read back | every view, the Liberty as a max and min pair per corner | `make views`, R17 |
| pad list | as placed | no difference against the final DEF | `make pad-list`, R17 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | S17 |

S17 is `signoff run signoff/beaumaris.toml --record`, called by `make signoff`
(figures in `runs/signoff.csv`). The measurement scripts ran in the same `make
signoff` on S17's parasitics and were each seen to fail on a bad input (`make
measure-selftest`). Earlier runs are in `runs/index.rst`.

`N_FQ`, the number of scheduled flow queues, is 32: the first synthesis gave
50,123 logic cells at 64 and 44,378 at 32, both above the estimate, and 32 is
the allowed value nearest it (design plan, section N_FQ sizing).

## RTL freeze

The RTL was frozen at commit b13112f. A later RTL change needs a reason from a
sign-off report, a review or a failing test, and its commit names it; closure
fixes go into `rtl/` directly, and ECO patches are only for changes asked for
after release. The design plan, section RTL freeze, lists every change made
since, with its reason and the run or test that showed it.

## Closed and open

Closed in R17 against R14:

- Soft reset isolation (design review, cases R9 to R11, R14 and R15): at
  slow the asserting edges of the core, transmit and host receive soft
  resets and of a lost host clock reached registers that they leave
  running, up to 3.5 ns after the next clock edge. The running side now
  ignores the resetting side from the edge at which the reset's source
  register rises, gated by that register (`runs/reset_isolation.rst`; the
  design plan's RTL freeze table). On R17's routed layout no event reaches
  a running register at any corner. A review of the change found two cases
  that it then fixed and two that stay open (R16, R17).
- Clock tree: run R16, the first layout of that change, missed the
  `clk_core` skew target (0.698 ns) and the fanout limit at one clock buffer.
  The tree stage had balanced its branches on the platform's clock wire
  figures, near Metal2's, which put the register branch's long feeders
  0.11 ns slow against the gate branch; it now estimates clock wires at
  Metal4's figures, fills a tap only to the fanout limit, and keeps a
  narrower leaf window. R17: skew 0.460 ns and insertion 3.085 ns at slow
  (`runs/clock_tree_estimates.rst`).

Held in R17: the metal fill kept clear of clock and late nets (R14,
`runs/fill_kept_clear.rst`), mutant 15 (R13), the electrical fixes of R11
(`runs/closing_r11.rst`), the calendar pause fix and the Liberty pairs of
R10 (`runs/closing_r10.rst`) and the setup, clock-pin slew, SRAM pin slew,
NW.b and Liberty `rst_n` fixes of R9 (`runs/closing_r9.rst`). `make
xcheck`, `make iqm-check` and `make isolation-check` pass.

Open:

- Soft reset assertion (row `reset_assert_one_period`): the measurement also
  checks that an event's clear settles at the enable pins of the SRAMs that
  it resets within one period. At slow the core soft reset's clear reaches
  `rbank_ram1`'s enable pins 1.478 ns after the next edge's setup: the
  enable register's output passes two hold delay cells (2.8 ns) on the way
  to `A_MEN`, behind a reset fan-out of 3.0 ns from `reset_release_eqm`.
  The same check read +0.650 ns in R14 and +1.185 ns in R16 (whether their
  layouts had delay cells on that path was not read). Not tried: hold repair kept
  off the SRAM enable paths, or a shorter reset fan-out to the pin
  registers. Attempts on the reset assertion so far: the isolation change
  on R16's layout (every event passed on the flow's extraction; its clock
  tree missed), and the same change with the new clock tree in R17 (this
  check misses).
- Control mutant 90 (the isolation term of the flow-table arbiter's
  segmenter grant) survives the sign-off's mutant runs, inside the bar
  (control 17 of 20): they see only the ports, where its one extra access
  changes a sequence number of a cell that the reset cuts. `make
  isolation-check`, with a checker bound into the register file, fails on
  its change (`doc/review.rst`).
- Review case R16: a core soft reset clears the transmit queues' read sides
  while the link transmitters and the flush request on `clk_tx` keep running
  and read them without a gate; the measurement times `clk_core` registers
  only. Found by the review of the isolation change; open, no test.
- Review case R8: `rst_n` can send a calendar write in flight to another
  entry. The proposed change (no reset on the calendar wrappers' address
  and data pin registers) was tried in run R12, which missed setup at slow
  by 0.231 ns on the ingress queue manager's move path and was stopped
  (`runs/trial_r12.rst`); the change is not in this release.
- Review case R13: a read whose request edge comes two or three core cycles
  after `rst_n` rises is answered with the register's value, not all ones.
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
  +0.076 ns of skew (0.384 to 0.460 ns). The repair on the final routes
  routes the whole design again, clock nets included, and the clock routes
  are not held fixed in that stage (`runs/closing_r11.rst`, section on the
  skew).
- The last round of the repair on the final routes runs once. In R11 and
  R13, R14 and R17 it left no pin over a limit, but a later layout could need a second
  round.
- Setup at slow has 0.102 ns of margin in R17 (the host receive queue's
  read pointer into the segmenter) and 0.065 ns
  in R13 and R14 (the ingress queue manager's pop). In R12 an RTL change
  elsewhere moved synthesis enough to leave the pop path 0.231 ns short
  (`runs/trial_r12.rst`), so the margin depends on how synthesis happens to
  fall.
- The bench's runs take 78 s together in S17, against the 40 s that
  sign-off asks for (a note, not a failure).
- With the fill grounded in the extraction (an upper bound), three pins go
  over their capacitance limit at slow in R17 (R14: two over a slew and four
  over a capacitance limit); `measure-fill` judges slack only, and the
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
  the segmenter's write-back (2 steps) and the resequencer (1 step, not
  required), never the segmenter's frame-start read. Its Verilator build
  waives ASSIGNIN for the kit's pad models, and its two builds add about
  30 minutes to `make test` at one job.
- F17, the function groups (lock, design, bench, coverage, mutants) on the
  bench of 71baa7a, ran apart from S17; `gatesim` has not run that bench,
  and no single `make signoff` has run it with R17's layout.
- After a transmit soft reset, the first granted cell came exactly LEAD + 1
  slots after the first header in one phase of a scratch sweep
  (`runs/mutant_probes.rst`, mutant 22). That meets the specification's
  bound only when the bound is counted from the first slot boundary and
  includes it.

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

    make test       # CI: functional sign-off groups, four-state reset check, queue manager check, core reset isolation check, flow through placement, early sign-off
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

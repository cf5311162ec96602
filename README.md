# beaumaris

beaumaris is a four-link time-sensitive cell fabric interface chip in IHP
SG13G2. It sits on an industrial or automotive line card between the switch
ASIC and the backplane fabric, cuts host frames into 64-byte cells, sends them
over four 4-bit links in the slots of a 512-slot calendar, and puts the cells
it receives back into frames that leave for the host once fabric time has
passed their stamp. The chip is laid out flat with its pad ring (82 pads, an
84-pin QFN), nine SRAMs and a 115 MHz core clock.

<img src="runs/routed_small.png" width="400" alt="routed chip, runs R11, R13 and R14 (the same layout)">

This is release 1.5 (doc/release.rst). Its figures come from run R14, the
closing run: one `make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12` on a fresh
clone of commit 9bb25cb with an empty `build/`, 191 minutes with other runs
on the machine (record `runs/closing_r14.rst`, excerpts `runs/final/`,
full-size picture `runs/routed.png`). Its sign-off run S14 ended **SIGNOFF
PASS**: every group of the sign-off command passes, and none of its checks is
on the pending list.

The project's own measurements in the same `make signoff` do not all pass,
and it exited with status 2 (its recipe with 1). One miss stands as a project
row in `signoff/pending`: at slow the asserting edges of the core, transmit
and host receive soft resets reach registers that they leave running after
the next clock edge (design review, cases R9 to R11). The RTL change for it
is made and reviewed on branch `wt-rst` and was being taken to layout in run
R16 when this release was cut (`runs/reset_isolation.rst`); it is not in
this release. The metal fill measurement, which missed in R13, passes.
Later commits change documents and runs/ only.

## Targets and results

Targets are the specification's. Timing is the sign-off command's, on the
extracted layout with 5 % OCV and the specification's uncertainty, one corner
at a time: slow 1.08 V 125 C (maximum RC), typical, fast 1.32 V -40 C
(minimum RC). The design is one flat level, so its flat timing is the
sign-off timing itself. All figures are from run R14 at commit 9bb25cb and its
sign-off S14. R14's RTL and constraints are those of R11 (b8aebaa), and its
flow gave R11's layout up to the final DEF; only the fill in the GDS is new
(`runs/closing_r14.rst`).

| target | specification | measured | source |
|---|---|---|---|
| `clk_core` setup, func | 8.695 ns (115 MHz) | +0.065 ns slow (slot timer flush synchroniser into the ingress pop), +2.516 typical, +3.346 fast | S14 |
| hold, func | not negative | +0.161 ns slow, +0.131 typical, +0.069 fast | S14 |
| setup / hold, shift (25 MHz) | not negative | setup +1.522 ns, hold +0.069 ns | S14 |
| recovery and removal | not negative | met | S14 |
| transmit pins, port skew | 4.5 ns into 10 pF; 0.5 ns | met | S14 |
| clock-pin slew at typical | 150 ps | met | S14 |
| `clk_core` insertion delay | at most 3.5 ns from the pad | 3.242 ns slow, 2.053 typical, 1.385 fast | `make measure`, R14 |
| `clk_core` skew, flops and SRAM clock pins | at most 0.6 ns | 0.575 ns slow, 0.383 typical, 0.270 fast | `make measure`, R14 |
| hold buffers | under 8 % of cell area | 3.00 % | `make measure`, R14 |
| utilisation, keep-out included | 53 % (within half a point) | 53.27 % (sign-off's `utilisation_pct` the same) | `make measure`, S14 |
| die, core | square, die at most 8.25e6 um2 | die 2872 x 2872 um (8.248e6 um2), core 2151.84 x 2150.82 um | S14 goals |
| slew, capacitance, fanout | Liberty limits | no pin over, at every corner in both modes | S14 |
| static IR drop | 3 % per rail | 0.75 % VDD, 0.72 % VSS | S14 |
| DC current density | technology LEF limits | worst 0.44 of the limit (Metal1) | `make measure`, R14 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 faults | `make measure`, R14 |
| standard cells | ceiling 92,000 | 49,142 logic cells, 70,098 placed; 1,334,326 um2 | S14, R14 |
| scan | eight chains on host pins | eight chains, flush passes on the final netlist | `make measure`, R14 |
| power (typical, workload run) | recorded | 230.8 mW, of which 142.8 mW in the pads; an estimate from zero-delay activity over the whole 1.56 ms workload run | S14 |
| antenna | kit rules | no violation | S14 |
| DRC, LVS | clean | DRC no marker, LVS passes, routing check passes | S14 |
| host rate (bench) | at least 99 % of line rate | 99.79 % | S14 |
| calendar latency (bench) | at most 5 core cycles | 5 | S14 |
| coverage, mutants | 90 %; 85 % of 30, 70 % of 20 | lines 97.7 %, branches 96.5 %; 26 of 30 caught, control 18 of 20 | S14 |
| metal fill in the extraction | slack not negative with the fill grounded (an upper bound) | func setup at slow +0.009 ns (+0.065 without fill), every mode and corner met; `clk_core` skew at slow 0.592 ns with the fill; two pins over a slew and four over a capacitance limit at slow with the fill grounded | `make measure`, R14 |
| soft reset assertion | each soft reset's asserting edge inside one period at registers it leaves running | slow: core -3.188 ns, transmit -3.107 ns, host receive and lost host clock -3.482 ns (misses); typical and fast met | `make measure`, R14 |
| hand-off views | read back | every view, the Liberty as a max and min pair per corner | `make views`, R14 |
| pad list | as placed | no difference against the final DEF | `make pad-list`, R14 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | S14 |

S14 is `signoff run signoff/beaumaris.toml --record`, called by `make signoff`
(figures in `runs/signoff.csv`). The measurement scripts ran in the same `make
signoff` on S14's parasitics and were each seen to fail on a bad input (`make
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

Closed in R14 against R13:

- Metal fill: a new flow stage lists the wires of the clock nets and of the
  nets under 1.0 ns of setup slack from the final database, and the fill
  keeps 2.52 um beside their runs (1.05 um on Metal2), 0.3 um clear of them
  on the next layer and off them two layers away; it packs closer elsewhere
  to hold the density rules. With the fill grounded in the extraction, func
  setup at slow is +0.009 ns (R13's fill: -0.289 ns) and `clk_core` skew at
  slow 0.592 ns (0.608 ns); the sign-off's DRC passes on the new GDS
  (`runs/fill_kept_clear.rst`).

Closed in R13 against R11 and held in R14: mutant 15, caught by a first
phase of bench run `dr02` (`runs/mutant_probes.rst`, fifth round); the
measurement scripts read the flow's standard-cell Liberty. The electrical
fixes of R11 (`runs/closing_r11.rst`), the calendar pause fix and the
Liberty pairs of R10 (`runs/closing_r10.rst`) and the setup, clock-pin
slew, SRAM pin slew, NW.b and Liberty `rst_n` fixes of R9
(`runs/closing_r9.rst`) hold in R14. `make xcheck` and `make iqm-check`
pass.

Open:

- Soft reset assertion (row `reset_assert_one_period`, design review cases
  R9 to R11): neither the flow nor sign-off times a reset's asserting edge
  through the flops' clear pins. At slow the edge of the core soft reset
  reaches the flow table's pin registers, that of the transmit soft reset
  the cell buffers (through the slot timer's flush synchroniser), and that
  of the host receive soft reset or a lost host clock the ingress queue
  manager, up to 3.5 ns after the next clock edge, while those units keep
  running. Each can break a promise of the interface specification
  (section Resets). The RTL change is made on branch `wt-rst`: the running
  side ignores the resetting side from the edge at which the reset's source
  register rises, gated by that register. A review of it found two cases
  that it then fixed and two that stay open (R16, R17). On the placed
  database every event reaches no running register at three corners; the
  bench passes. Run R16 took it to layout: on its routed database, with the
  flow's extraction, all twelve reset events pass at three corners and
  setup at slow is +0.102 ns, but that layout's `clk_core` skew at slow is
  0.698 ns (target 0.6) and one clock buffer drives 9 loads (its sign-off's
  electrical group fails), and one control-logic mutant, the new arbiter
  gate, survives. Its sign-off was still running when this release was cut
  (`runs/reset_isolation.rst`). It is not in this release.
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
- `clk_core` skew at slow is 0.575 ns, 25 ps inside the 0.6 ns target and
  9 ps more than in R10 (0.566 ns). The repair on the final routes routes
  the whole design again, clock nets included, and in R11 it moved 18,242
  routes (769 of them clock nets); the clock wires' coupling grew (+0.16 pF
  over all clock nets) and the latest pin came 26 ps later. The clock routes are
  not held fixed in that stage (`runs/closing_r11.rst`, section on the
  skew).
- The last round of the repair on the final routes runs once. In R11 and
  R13 (R14) it left no pin over a limit, but a later layout could need a second
  round.
- The ingress queue manager's move and pop path is the tightest in every
  closing run (+0.065 ns at slow). In R12 an RTL change elsewhere moved
  synthesis enough to leave it 0.231 ns short (`runs/trial_r12.rst`), so
  the margin depends on how synthesis happens to fall.
- The bench's runs take about 60 s together, against the 40 s that
  sign-off asks for (a note in S14, not a failure).
- With the fill grounded in the extraction (an upper bound), two pins go
  over their slew limit (2.58 against 2.51 ns) and four over their
  capacitance limit (up to 0.32 against 0.30 pF) at slow; `measure-fill`
  judges slack only, and the keep-out selects nets by setup slack, not by
  their margin to those limits (`runs/fill_kept_clear.rst`).
- The fill's slack limit of 1.0 ns was set on R13's layout, where endpoints
  above it lost up to 0.574 ns with the fill grounded; a new layout can
  differ, and `measure-fill` in each full run shows it.
- Trial T4 stopped after its last extraction with a Tcl error whose cause
  was not established (`runs/closing_r11.rst`). R11 and trial T7 did not
  meet it.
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

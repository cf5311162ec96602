# beaumaris

beaumaris is a four-link time-sensitive cell fabric interface chip in IHP
SG13G2. It sits on an industrial or automotive line card between the switch
ASIC and the backplane fabric, cuts host frames into 64-byte cells, sends them
over four 4-bit links in the slots of a 512-slot calendar, and puts the cells
it receives back into frames that leave for the host once fabric time has
passed their stamp. The chip is laid out flat with its pad ring (82 pads, an
84-pin QFN), nine SRAMs and a 115 MHz core clock.

<img src="runs/routed_small.png" width="400" alt="routed chip, run R11">

This is release 1.3 (doc/release.rst). Its figures come from run R11, the
closing run: one `make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12` on a fresh
clone of commit b8aebaa with an empty `build/`, 152 minutes (record
`runs/closing_r11.rst`, excerpts `runs/final/`, full-size picture
`runs/routed.png`). **The design is not signed off.** Its sign-off run S11
ended SIGNOFF OPEN: every group passes except the mutant bar (25 of 30
caught, 26 needed), which stays open under its row in `signoff/pending`.
In that `make signoff`, `make views`, the pad list and every project
measurement then in place passed, and it exited with status 0. Later commits
add a measurement of the metal fill's effect, which fails on R11's layout
(below), make the measurement scripts read the same standard-cell Liberty as
sign-off, and change documents, runs/ and the pending rows.

## Targets and results

Targets are the specification's. Timing is the sign-off command's, on the
extracted layout with 5 % OCV and the specification's uncertainty, one corner
at a time: slow 1.08 V 125 C (maximum RC), typical, fast 1.32 V -40 C
(minimum RC). The design is one flat level, so its flat timing is the
sign-off timing itself. All figures are from run R11 at commit b8aebaa and its
sign-off S11.

| target | specification | measured | source |
|---|---|---|---|
| `clk_core` setup, func | 8.695 ns (115 MHz) | +0.065 ns slow (slot timer flush synchroniser into the ingress pop), +2.516 typical, +3.346 fast | S11 |
| hold, func | not negative | +0.161 ns slow, +0.131 typical, +0.069 fast | S11 |
| setup / hold, shift (25 MHz) | not negative | setup +1.522 ns, hold +0.069 ns | S11 |
| recovery and removal | not negative | met | S11 |
| transmit pins, port skew | 4.5 ns into 10 pF; 0.5 ns | met | S11 |
| clock-pin slew at typical | 150 ps | met | S11 |
| `clk_core` insertion delay | at most 3.5 ns from the pad | 3.242 ns slow, 2.053 typical, 1.385 fast | `make measure` on R11's database, scripts at a23da49 |
| `clk_core` skew, flops and SRAM clock pins | at most 0.6 ns | 0.575 ns slow, 0.383 typical, 0.270 fast | `make measure` on R11's database, scripts at a23da49 |
| hold buffers | under 8 % of cell area | 3.00 % | `make measure`, R11 |
| utilisation, keep-out included | 53 % (within half a point) | 53.27 % (sign-off's `utilisation_pct` the same) | `make measure`, S11 |
| die, core | square, die at most 8.25e6 um2 | die 2872 x 2872 um (8.248e6 um2), core 2151.84 x 2150.82 um | S11 goals |
| slew, capacitance, fanout | Liberty limits | no pin over, at every corner in both modes | S11 |
| static IR drop | 3 % per rail | 0.75 % VDD, 0.72 % VSS | S11 |
| DC current density | technology LEF limits | worst 0.44 of the limit (Metal1) | `make measure`, R11 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 faults | `make measure`, R11 |
| standard cells | ceiling 92,000 | 49,142 logic cells, 70,098 placed; 1,334,326 um2 | S11, R11 |
| scan | eight chains on host pins | eight chains, flush passes on the final netlist | `make measure`, R11 |
| power (typical, workload run) | recorded | 230.8 mW, of which 142.8 mW in the pads; an estimate from zero-delay activity over the whole 1.56 ms workload run | S11 |
| antenna | kit rules | no violation | S11 |
| DRC, LVS | clean | DRC no marker, LVS passes, routing check passes | S11 |
| host rate (bench) | at least 99 % of line rate | 99.79 % | S11 |
| calendar latency (bench) | at most 5 core cycles | 5 | S11 |
| coverage, mutants | 90 %; 85 % of 30, 70 % of 20 | lines 97.7 %, branches 96.5 %; 25 of 30 (misses), control passes | S11 |
| metal fill in the extraction | slack not negative with the fill grounded (an upper bound) | func setup at slow -0.289 ns (19 endpoints), every other mode and corner met; `clk_core` skew at slow 0.608 ns | `make measure-fill` on R11's layout, scripts at 3ca3e24 |
| hand-off views | read back | every view, the Liberty as a max and min pair per corner | `make views`, R11 |
| pad list | as placed | no difference against the final DEF | `make pad-list`, R11 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (mutants) | S11 |

S11 is `signoff run signoff/beaumaris.toml --record`, called by `make signoff`
(figures in `runs/signoff.csv`). The measurement scripts ran in the same `make
signoff` on S11's parasitics and were each seen to fail on a bad input (`make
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

Closed in R11 against R10:

- Electrical: S10 failed at three slew pins and one capacitance pin at slow.
  The worst was the `host_rx_data[5]` pad output (1.29 ns against 1.2). The
  pad drove its receive register and chain 5's scan input delay string
  1,960 um away on a held net, which no repair could buffer. A held buffer
  beside each scan input pad whose string lies 1,000 um or more away now
  drives the string. The other pins had been under their limits before the
  repair stage's full reroute and over them after it, so the stage now ends
  with a last round: the pins still over a limit on the final routes are
  repaired, and only their nets are routed again (`runs/closing_r11.rst`,
  trials T4 to T7). S11 finds no slew, capacitance or fanout pin over.

The calendar pause fix and the Liberty pairs of R10 (`runs/closing_r10.rst`)
and the setup, clock-pin slew, SRAM pin slew, NW.b and Liberty `rst_n` fixes
of R9 (`runs/closing_r9.rst`) hold in R11. `make xcheck` and `make iqm-check`
pass.

Open:

- Mutants: 25 of 30 against 26 (row in `signoff/pending`). Four rounds of
  tests catch none of the five survivors; the fourth round is in
  `runs/mutant_probes.rst`.
  - 7 is never read before it is written, and 6 is covered by the clock
    monitors' reset, so neither can show at a port.
  - 4 acts only in a burst of calendar reads, which a pause of the engine no
    longer causes.
  - 15 shows at the host port, but inside the specification's 32-cycle
    bound.
  - 22 makes the first granted cell after a transmit soft reset come one
    slot earlier, inside the specification's LEAD + 1 slots.

- Metal fill (row `fill-effect` in `signoff/pending`): the flow draws the
  fill on the GDS after its last database, so neither the flow's repair nor
  sign-off's extraction sees it. With the fill squares put into the
  extraction as grounded metal, func setup at slow goes from +0.065 to
  -0.289 ns (19 endpoints, the worst from the slot timer's flush
  synchroniser into link 1's transmit queue through small cells on long
  nets), net capacitance grows 9 %, and `clk_core` skew at slow reaches
  0.608 ns against 0.6. Grounded fill bounds the effect from above; the
  extraction has no floating conductor, so the real effect is not known,
  and R11 is shown neither to fail nor to pass with its fill
  (`runs/fill_effect.rst`). `make measure`, and so `make signoff`, now end
  with status 1 on R11's layout.

Weaknesses:

- Design review cases R3 and R8 are open (`doc/design_review.rst`).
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
- The last round of the repair on the final routes runs once. In R11 it left
  no pin over a limit, but a later layout could need a second round.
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

    make test       # CI: functional sign-off groups, four-state reset check, queue manager check, flow through placement, early sign-off
    make place      # synthesis to timing repair, databases in build/flow
    make check      # floorplan and scan targets on the placed database
    make gds        # clock tree, routing, repair on extracted wires, finishing, GDS with fill
    make vectors    # bench vectors from the reference model
    make xcheck     # four-state reset check in Icarus (and make xcheck-selftest)
    make iqm-check  # queue manager against reference lists in Verilator (and make iqm-check-selftest)
    make model      # protocol models, outside CI
    make measure    # own measurements on the final database (and make measure-selftest)
    make reports RUN="RUN at COMMIT"  # report excerpts of the final run into runs/final (and make reports-selftest)
    make views      # hand-off views from the final database (and make views-selftest)
    make pad-list   # pad list against the final DEF (and make pad-list-selftest)
    make signoff    # flow to GDS, the sign-off command, the measurements, the pad list and the views

Each flow stage depends on content stamps of its sources, so a checkout laid
anew reruns only the stages whose sources changed.

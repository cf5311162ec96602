# beaumaris

beaumaris is a four-link time-sensitive cell fabric interface chip in IHP
SG13G2. It sits on an industrial or automotive line card between the switch
ASIC and the backplane fabric, cuts host frames into 64-byte cells, sends them
over four 4-bit links in the slots of a 512-slot calendar, and puts the cells
it receives back into frames that leave for the host once fabric time has
passed their stamp. The chip is laid out flat with its pad ring (82 pads, an
84-pin QFN), nine SRAMs and a 115 MHz core clock.

<img src="runs/routed_small.png" width="400" alt="routed chip, run R9">

This is release 1.1 (doc/release.rst). Its figures come from run R9, the
closing run: one `make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12` on a fresh
clone of commit cd69dba with an empty `build/`, 129 minutes (record
`runs/closing_r9.rst`, excerpts `runs/final/`, full-size picture
`runs/routed.png`). **The design is not signed off.** Its sign-off run S9
ended SIGNOFF OPEN: every group passes except the mutant bar (25 of 30
caught, 26 needed), which stays open under its row in `signoff/pending`.
`make views` then failed to widen the chip's Liberty at the typical and fast
corners (`spi_miso`), so `make signoff` exited with status 2. Later commits
change documents, runs/ and the pending rows only.

## Targets and results

Targets are the specification's. Timing is the sign-off command's, on the
extracted layout with 5 % OCV and the specification's uncertainty, one corner
at a time: slow 1.08 V 125 C (maximum RC), typical, fast 1.32 V -40 C
(minimum RC). The design is one flat level, so its flat timing is the
sign-off timing itself. All figures are from run R9 at commit cd69dba and its
sign-off S9.

| target | specification | measured | source |
|---|---|---|---|
| `clk_core` setup, func | 8.695 ns (115 MHz) | +0.069 ns slow (segmenter flow-table address), +2.414 typical, +3.310 fast | S9 |
| hold, func | not negative | +0.166 ns slow, +0.152 typical, +0.065 fast | S9 |
| setup / hold, shift (25 MHz) | not negative | setup +1.575 ns, hold +0.076 ns | S9 |
| recovery and removal | not negative | met | S9 |
| transmit pins, port skew | 4.5 ns into 10 pF; 0.5 ns | met | S9 |
| clock-pin slew at typical | 150 ps | met | S9 |
| `clk_core` insertion delay | at most 3.5 ns from the pad | 3.136 ns slow, 2.010 typical, 1.357 fast | `make measure`, R9 |
| `clk_core` skew, flops and SRAM clock pins | at most 0.6 ns | 0.408 ns slow, 0.283 typical, 0.217 fast | `make measure`, R9 |
| hold buffers | under 8 % of cell area | 3.08 % | `make measure`, R9 |
| utilisation, keep-out included | 53 % (within half a point) | 53.21 % (sign-off's `utilisation_pct` the same) | `make measure`, S9 |
| die, core | square, die at most 8.25e6 um2 | die 2872 x 2872 um (8.248e6 um2), core 2151.84 x 2150.82 um | S9 goals |
| slew, capacitance | Liberty limits | met | S9 |
| static IR drop | 3 % per rail | 0.75 % VDD, 0.69 % VSS | S9 |
| DC current density | technology LEF limits | worst 0.38 of the limit (Metal1) | `make measure`, R9 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 faults | `make measure`, R9 |
| standard cells | ceiling 92,000 | 49,247 logic cells, 70,076 placed; 1,331,684 um2 | S9, R9 |
| scan | eight chains on host pins | eight chains, flush passes on the final netlist | `make measure`, R9 |
| power (typical, workload run) | recorded | 229.0 mW, of which 142.9 mW in the pads; an estimate from zero-delay activity over the whole 1.56 ms workload run | S9 |
| antenna | kit rules | no violation | S9 |
| DRC, LVS | clean | DRC no marker, LVS passes, routing check passes | S9 |
| host rate (bench) | at least 99 % of line rate | 99.79 % | S9 |
| calendar latency (bench) | at most 5 core cycles | 5 | S9 |
| coverage, mutants | 90 %; 85 % of 30, 70 % of 20 | lines 97.6 %, branches 96.4 %; 25 of 30 (misses), control passes | S9 |
| hand-off views | read back | GDS, LEF, netlists, SDC and the slow Liberty pass; the typical and fast Liberty fail to widen at `spi_miso` (misses) | `make views`, R9 |
| pad list | as placed | no difference against the final DEF | `make pad-list`, R9 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN (mutants) | S9 |

S9 is `signoff run signoff/beaumaris.toml --record`, called by `make signoff`
(figures in `runs/signoff.csv`). The measurement scripts ran in the same `make
signoff` on S9's parasitics and were each seen to fail on a bad input (`make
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

Closed in R9 against R7: setup (the egress time-out compare registered from
the next age and time-out; drivers on late paths sized up on the extracted
wires in both repair stages after routing), the clock-pin slew and the SRAM
pin slew at the pin-edge fences (clock cells and SRAM pin drivers join their
fence), the slew and capacitance pins (no `buf_1` in the repair on the final
routes), the NW.b marker (Activ-fill opening ends kept off the NWell edge of
the neighbouring row), and the Liberty's `rst_n` setup optimism (the views
widen the model where it reads above the flat design). The `clk_core` skew
fell from 0.576 to 0.408 ns. Run R8 at e03c8ad, between them, is recorded in
`runs/closure_trials.rst`. `make xcheck` and `make iqm-check` pass.

Open:

- mutants: 25 of 30 against 26 (row in `signoff/pending`). Of the five
  survivors, 7 is never read before it is written and 6 is covered by the
  clock monitors' reset, so neither can show; 4 makes the same calendar reads
  a few cycles earlier; 15 shows at the host port but inside the
  specification's 32-cycle bound; 22 ends a transmit flush one slot earlier,
  inside the specification's bound. The tests written for them catch none.
- `make views`: at the typical and fast corners the chip's Liberty cannot be
  made conservative at `spi_miso` with one delay table for both setup and
  hold (the model's hold reads about 0.02 ns above the flat design's), so the
  widening stops and the target fails (row `views_liberty` in
  `signoff/pending`; doc/views.rst).

Weaknesses: the fill is not in the extracted parasitics (Metal4 and Metal5
fill keeps 1.05 um from wires, Metal2 and Metal3 0.5 um; its effect on the
worst paths was not measured); design review cases R3 and R8 are open
(`doc/design_review.rst`); the reset cases without a test are listed in
`doc/review.rst`; no test reads the clock monitors' start state after
`rst_n` (design plan, section RTL freeze); the repairs after routing size
changed nets on wire-load estimates (`EST-0027`), so each round loses part of
its gain to the new routes.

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

# beaumaris

beaumaris is a four-link time-sensitive cell fabric interface chip in IHP
SG13G2. It sits on an industrial or automotive line card between the switch
ASIC and the backplane fabric, cuts host frames into 64-byte cells, sends them
over four 4-bit links in the slots of a 512-slot calendar, and puts the cells
it receives back into frames that leave for the host once fabric time has
passed their stamp. The chip is laid out flat with its pad ring (82 pads, an
84-pin QFN), nine SRAMs and a 115 MHz core clock.

<img src="runs/routed_small.png" width="400" alt="routed chip, run R7">

This is release 1.0 (doc/release.rst). Its figures come from run R7, the
closing run: one `make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12` on a fresh
clone of commit d43b031 with an empty `build/`, 141 minutes (record
`runs/final_run.rst`, excerpts `runs/final/`, full-size picture
`runs/routed.png`). **The design is not signed off.** Its sign-off run S7
ended SIGNOFF FAIL: setup misses by 0.128 ns at the slow corner, and the
clock-pin slew, one DRC marker, a few slew and capacitance pins and the
mutant bar are open. Each open item has a row in `signoff/pending`. Later
commits change documents, runs/ and the pending rows only.

## Targets and results

Targets are the specification's. Timing is the sign-off command's, on the
extracted layout with 5 % OCV and the specification's uncertainty, one corner
at a time: slow 1.08 V 125 C (maximum RC), typical, fast 1.32 V -40 C
(minimum RC). The design is one flat level, so its flat timing is the
sign-off timing itself. All figures are from run R7 at commit d43b031 and its
sign-off S7.

| target | specification | measured | source |
|---|---|---|---|
| `clk_core` setup, func | 8.695 ns (115 MHz) | -0.128 ns slow (101 endpoints, context time-out into the egress queue manager's drop bits; misses), +2.626 typical, +3.413 fast | S7 |
| hold, func | not negative | +0.204 ns slow, +0.103 typical, +0.038 fast | S7 |
| setup / hold, shift (25 MHz) | not negative | setup +1.559 ns, hold +0.038 ns | S7 |
| recovery and removal | not negative | met | S7 |
| transmit pins, port skew | 4.5 ns into 10 pF; 0.5 ns | met | S7 |
| clock-pin slew at typical | 150 ps | 171 ps on 17 of 11,245 pins (misses) | S7 |
| `clk_core` insertion delay | at most 3.5 ns from the pad | 3.238 ns slow, 2.042 typical, 1.371 fast | `make measure`, R7 |
| `clk_core` skew, flops and SRAM clock pins | at most 0.6 ns | 0.576 ns slow, 0.364 typical, 0.239 fast | `make measure`, R7 |
| hold buffers | under 8 % of cell area | 2.71 % | `make measure`, R7 |
| utilisation, keep-out included | 53 % (within half a point) | 53.12 % (sign-off's `utilisation_pct` the same) | `make measure`, S7 |
| die, core | square, die at most 8.25e6 um2 | die 2872 x 2872 um (8.248e6 um2), core 2151.84 x 2150.82 um | S7 goals |
| slew, capacitance | Liberty limits | 12 pins at slow 0.05 ns over, one fan-out buffer at 403.7 fF (misses) | S7 |
| static IR drop | 3 % per rail | 0.78 % | S7 |
| DC current density | technology LEF limits | worst 0.37 of the limit (Metal1) | `make measure`, R7 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 faults | `make measure`, R7 |
| standard cells | ceiling 92,000 | 49,026 logic cells, 69,838 placed; 1,327,411 um2 | S7 |
| scan | eight chains on host pins | eight chains, flush passes on the final netlist | `make measure`, R7 |
| power (typical, workload run) | recorded | 230.5 mW, of which 142.8 mW in the pads; an estimate from zero-delay activity over the whole 1.56 ms workload run | S7 |
| antenna | kit rules | no violation | S7 |
| DRC, LVS | clean | DRC one NW.b marker (misses), LVS passes, routing check passes | S7 |
| host rate (bench) | at least 99 % of line rate | 99.79 % | S7 |
| calendar latency (bench) | at most 5 core cycles | 5 | S7 |
| coverage, mutants | 90 %; 85 % of 30, 70 % of 20 | coverage passes; 25 of 30 (misses), control passes | S7 |
| hand-off views | read back | GDS, LEF, netlists, SDC pass; the chip's Liberty is optimistic at 4 port figures (misses) | `make views`, R7 |
| pad list | as placed | no difference against the final DEF | `make pad-list`, R7 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL | S7 |

S7 is `signoff run signoff/beaumaris.toml --record`, called by `make signoff`
(figures in `runs/signoff.csv`). The measurement scripts ran in the same `make
signoff` on S7's parasitics and were each seen to fail on a bad input (`make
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

Closed in R7 against R4: the hold miss at `host_rx_data[0]` (the receive
clock muxes beside their pads), utilisation (a 40 um pad margin and buf_8
clock leaves), `clk_core` skew (the tree changes of `runs/closure_trials.rst`),
the pSD.k markers (no lone fill cell at the ends of Activ-fill openings), most
of the setup miss (RTL stages in the egress and ingress queue managers and the
SPI read path, the flow's extraction as at sign-off, a repair stage on the
final routes), most slew and capacitance pins, and an SPI read that `rst_n`
met returning 0 (the frame logic is reset by `spi_cs_n` only, as the
specification says). `make xcheck` and `make iqm-check` pass.

Open, each with a row in `signoff/pending`:

- setup -0.128 ns at slow, 101 endpoints: one round of the repair on the
  final routes does not converge (a second round on run R6 gained 0.08 ns);
- clock-pin slew 171 ps at typical on 17 SRAM wrapper flops of `rbank_ram1`;
- slew on 12 pins of one net into `cal_ram0` (0.05 ns over) and one fan-out
  buffer at 403.7 fF;
- DRC: one NW.b marker, at an Activ-fill opening that ends two sites from
  the edge of `cal_ram1`'s halo in the row sharing its NWell; the finishing
  stage now keeps opening ends off such edges, shown on R7's routed database
  (trial T2) but not yet in a sign-off run;
- mutants: 25 of 30 against 26; of the five survivors two show at no port,
  two are margins no reachable traffic uses, and one is within what the
  specification allows;
- `make views`: the chip's Liberty is optimistic against the flat design at
  four port figures (doc/views.rst).

Weaknesses: the fill is not in the extracted parasitics (Metal4 and Metal5
fill keeps 1.05 um from wires, Metal2 and Metal3 0.5 um; its effect on the
worst paths was not measured); design review cases R3 and R8 are open
(`doc/design_review.rst`); the reset cases without a test are listed in
`doc/review.rst`.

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

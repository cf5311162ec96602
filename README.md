# beaumaris

beaumaris is a four-link time-sensitive cell fabric interface chip in IHP
SG13G2. It sits on an industrial or automotive line card between the switch
ASIC and the backplane fabric, cuts host frames into 64-byte cells, sends them
over four 4-bit links in the slots of a 512-slot calendar, and puts the cells
it receives back into frames that leave for the host once fabric time has
passed their stamp. The chip is laid out flat with its pad ring (82 pads, an
84-pin QFN), nine SRAMs and a 115 MHz core clock.

<img src="runs/routed_small.png" width="400" alt="routed chip, run R4">

The picture is the routed chip of run R4, the closing run: one `make signoff
THREADS=8 ROUTE_THREADS=12 JOBS=12` on a fresh clone of commit 0f2262a with an
empty `build/` (record `runs/closing_run.rst`, full-size picture
`runs/routed.png`). **The design is not signed off.** The sign-off run of R4
(S4) ended SIGNOFF FAIL. Part of that is rows of the previous run left in its
pending file (antenna, recovery, spi_miso, the port skews and the clock-pin
slew all passed, and their rows are removed). What failed for real is setup,
one hold, slew, capacitance, one crossing, six DRC markers and the mutant
bar, and the project's own skew and utilisation checks. Each stands on a row
in `signoff/pending`, except the crossing, whose configuration entry was added
after the run (`--only crossings` on R4's netlist then passes). Later commits
change documents, the bench, the pending rows, that entry and one flow
script (the `test_mode` repair, not yet run).

## Targets and results

Targets are the specification's. Timing is the sign-off command's, on the
extracted layout with 5 % OCV and the specification's uncertainty, one corner
at a time: slow 1.08 V 125 C (maximum RC), typical, fast 1.32 V -40 C
(minimum RC). The design is one flat level, so its flat timing is the
sign-off timing itself. All figures are from run R4 and its sign-off S4
unless the row says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| `clk_core` setup, func | 8.695 ns (115 MHz) | -1.268 ns slow (156 endpoints, egress queue manager and SPI read path), +1.986 typical, +3.097 fast | S4 |
| hold, func | not negative | -0.149 ns slow (one receive capture flop), +0.105 typical, +0.069 fast | S4 |
| setup / hold, shift (25 MHz) | not negative | setup +1.377 ns, hold +0.069 ns | S4 |
| recovery and removal | not negative | met | S4 |
| transmit pins, port skew, clock-pin slew | 4.5 ns into 10 pF; 0.5 ns; 150 ps | met | S4 |
| `clk_core` insertion delay | at most 3.5 ns from the pad | 3.461 ns slow, 2.165 typical, 1.461 fast | `make measure`, R4 |
| `clk_core` skew, flops and SRAM clock pins | at most 0.6 ns | 0.672 ns slow (misses), 0.412 typical, 0.291 fast | `make measure`, R4 |
| hold buffers | under 8 % of cell area | 2.88 % | `make measure`, R4 |
| utilisation, keep-out included | 53 % (within half a point) | 55.10 % (sign-off's `utilisation_pct` the same) | `make measure`, S4 |
| die, core | square, die at most 8.25e6 um2 | die 2866 x 2866 um (8.214e6 um2), core 2125.92 x 2124.36 um | S4 goals |
| static IR drop | 3 % per rail | passes | S4 |
| DC current density | technology LEF limits | worst 0.50 of the limit (Metal1) | `make measure`, R4 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 faults | `make measure`, R4 |
| standard cells | ceiling 92,000 | 52,364 at synthesis, 69,836 placed; 1,357,411 um2 | S4 |
| scan | eight chains on host pins | eight chains of 1390 and 1391 cycles, flush passes on the final netlist | `make measure`, R4 |
| power (typical, workload run) | recorded | 244.8 mW | S4 |
| antenna | kit rules | no violation | S4 |
| DRC, LVS | clean | DRC 6 markers (pSD.k at single-site fill cells), LVS passes, routing check passes | S4 |
| host rate (bench) | at least 99 % of line rate | 99.79 % | S4 |
| calendar latency (bench) | at most 5 core cycles | 5 | S4 |
| coverage, mutants | 90 %; 85 % of 30, 70 % of 20 | coverage passes; 24 of 30 (misses), 17 of 20 at S4; 18 of 20 with the bench changes after it | S4, then `--only mutants` |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL | S4 |

S4 is `signoff run signoff/beaumaris.toml --record`, called by `make signoff`
(figures in `runs/signoff.csv`). The measurement scripts ran in the same `make
signoff` on S4's parasitics and were each seen to fail on a bad input (`make
measure-selftest`). Earlier runs (R1 to R3, S1 to S3) are in `runs/index.rst`.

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

Closed in R4 against R3: the setup miss of the ingress queue's pop (the
transmit fetch no longer dequeues one queue in adjacent cycles); the recovery
misses (a release flop per unit after each `clk_core` synchroniser, a false
path from `rst_n` to those synchronisers only, proved on the netlist by
`make measure`, and size-4 buffers in the reset trees); antenna violations
(diodes at the SRAM pins inside pin-edge fences, a tie per constant); SRAM
A_BM slew and A_DOUT load (one kept flop per pin register bit, masks held at
ones as ties, the pin cells fenced at the pin edge); the transmit and shift
port skew, clock-pin slew, spi_miso in both modes and the scan-input hold (the
clock tree changes in `runs/clock_closing.rst`); three port behaviours that
differed from the interface specification (design plan, section RTL freeze).
The bench, coverage, gate simulation, equivalence, RTL match, structure,
constraints, placement, macros, grid, routing, power, IR drop, LVS and the
die-area goal pass; so do `make xcheck` (four-state reset check) and `make
iqm-check` (the queue manager against reference lists).

Open, each with a row in `signoff/pending` (the last two under the project's
own keys):

- setup -1.268 ns at slow: the egress queue manager's `op_flow` compare into
  its free map, and the SPI register read path;
- hold -0.149 ns at slow at `host_rx_data[0]`'s capture flop: the host
  receive clock passes its test multiplexer and two buffers;
- slew: the `test_mode` net (3.46 ns), which the repair on routed wires left
  alone under case analysis; the flow now frees it there, not yet run;
- capacitance: read-data flops at the SRAM pin edge drive long wires into the
  logic (up to 413.8 fF against 300);
- DRC: six pSD.k markers where two single-site fill cells stack;
- mutants: 24 of 30 against 26 since the RTL changes; the six survivors were
  worked through and the tests written for them catch none;
- `clk_core` skew 0.672 ns at slow, the fenced SRAM wrapper flops being late;
- utilisation 55.10 %: the core is the largest inside the die-area goal, so
  the cell area must come down to reach 53 %.

Weaknesses: mutant 1 (the reorder table's hold window) is caught only by the
phase of the age tick in `dr05`; the fill is not in the extracted parasitics
(Metal4 and Metal5 fill now keeps 1.05 um from wires, Metal2 and Metal3
0.5 um; its coupling per um is estimated in `runs/clock_closing.rst`, its
effect on the worst paths was not measured); design review cases R3 and R8
(a one-cycle spread between the `clk_tx` synchronisers, SRAM enables not
gated by the reset) are open (`doc/design_review.rst`).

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
    make signoff    # flow to GDS, the sign-off command and the measurements

Each flow stage depends on content stamps of its sources, so a checkout laid
anew reruns only the stages whose sources changed.

# beaumaris

beaumaris is a four-link time-sensitive cell fabric interface chip in IHP
SG13G2. It sits on an industrial or automotive line card between the switch
ASIC and the backplane fabric, cuts host frames into 64-byte cells, sends them
over four 4-bit links in the slots of a 512-slot calendar, and puts the cells
it receives back into frames that leave for the host once fabric time has
passed their stamp. The chip is laid out flat with its pad ring (82 pads, an
84-pin QFN), nine SRAMs and a 115 MHz core clock.

<img src="runs/routed_small.png" width="400" alt="routed chip, run R2">

The picture is the routed chip of run R2 (built at commit a534ec3; run R3
repeats its cells and wires); the full-size picture is `runs/routed.png`.
**The design is not signed off.** The last full sign-off run, S3 on R3's GDS,
found routing and DRC clean and LVS passing; it ended SIGNOFF FAIL only on
pending rows written for S2's markers, which matched nothing and are removed.
Every other failure (antenna, slack, clocks, electrical) stands on a row in
`signoff/pending`, so a full run on R3 would now end SIGNOFF OPEN; that run
was not made, only the routing check again, which passes
(`runs/signoff_third.rst`).

## Targets and results

Targets are the specification's. Timing is the sign-off command's, on the
extracted layout with 5 % OCV and the specification's uncertainty, one corner
at a time: slow 1.08 V 125 C (maximum RC), typical, fast 1.32 V -40 C
(minimum RC). The design is one flat level, so its flat timing is the
sign-off timing itself.

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` setup, func | 8.695 ns (115 MHz) | -1.141 ns slow, +1.228 typical, +2.489 fast (237 endpoints miss at slow) | S2 on R2, S3 on R3 |
| hold, func | not negative | +0.086 ns slow, +0.048 typical, -0.007 fast (one SRAM input) | S2 on R2, S3 on R3 |
| setup / hold, shift (25 MHz) | not negative | setup -0.905 ns slow (spi_miso, no scan output), hold -0.057 to -0.098 ns (one scan input) | S2 on R2, S3 on R3 |
| transmit pins against forwarded clocks | 4.5 ns into 10 pF, hold at the pin | met at every corner (no output hold miss) | S2 on R2, S3 on R3 |
| `clk_core` insertion delay | at most 3.5 ns from the pad | 3.171 ns slow, 2.018 typical, 1.363 fast | `make measure`, R2 and R3 |
| `clk_core` skew, flops and SRAM clock pins | at most 0.6 ns | 0.325 ns slow, 0.224 typical, 0.152 fast | `make measure`, R2 and R3 |
| hold buffers | under 8 % of cell area | 1.54 % | `make measure`, R2 and R3 |
| utilisation, keep-out included | 53 % | 55.39 % (sign-off's `utilisation_pct` the same) | S2 and `make measure`, R2 |
| die, core | square | die 2812 x 2812 um, core 2068.8 x 2071.4 um | R2 |
| static IR drop | 3 % per rail | 0.82 % (9.9 mV) | S2 on R2, S3 on R3 |
| DC current density | technology LEF limits | worst 0.30 of the limit (Metal1) | `make measure`, R2 and R3 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 faults | `make measure`, R2 and R3 |
| standard cells | about 31,000 (estimate) | 46,192 logic cells at synthesis (59,504 with buffers), 65,052 placed; 1,242,967 um2 | S2 on R2, S3 on R3 |
| scan | eight chains on host pins | eight chains of 1305 cycles, flush passes on the final netlist | `make measure`, R2 and R3 |
| power (typical, workload run) | recorded | 232 mW, 143 mW of it in the pads | S2 on R2, S3 on R3 |
| DRC, LVS | clean | DRC 0 markers (density included), LVS passes; routing check 0 markers | S3 on R3 |
| host rate (bench) | at least 99 % of line rate | 99.79 % (`FIGURE host_rate_pct`) | S2, bench at ac9dc72 |
| calendar latency (bench) | at most 5 core cycles | 5 (the pipeline's count; not observable at the ports) | S2, bench at ac9dc72 |
| coverage, mutants | 90 %; 85 % of 30, 70 % of 20 | lines 97.5 %, branches 95.8 %; 26 of 30, 17 of 20 | S2 |
| sign-off verdict | SIGNOFF PASS | S3: SIGNOFF FAIL on stale pending rows only (routing, drc); open: antenna, slack, clocks, electrical | S3 |

S2 and S3 are `signoff run signoff/beaumaris.toml --record` on runs R2 and
R3 (figures in `runs/signoff.csv`, the same for both; records
`runs/signoff_second.rst`, `runs/signoff_third.rst`); R3 differs from R2 only
in the router's patches, so slack, clock and area figures are the same. The
measurement scripts ran with `make measure` on R2 and again on R3, each with
its run's parasitics. The own scripts were each seen to fail on a bad input
(`make measure-selftest`).

`N_FQ`, the number of scheduled flow queues, is 32: the first synthesis gave
50,123 logic cells at 64 and 44,378 at 32, both above the estimate, and 32 is
the allowed value nearest it (design plan, section N_FQ sizing).

## RTL freeze

The RTL is frozen at commit b13112f, the last commit that changed `rtl/`
(design plan, section RTL freeze). Later RTL changes need a reason from a
report, a review or a failing test, and go in as an ECO.

## Closed and open

Closed: the bench's eleven runs pass on the RTL and on the synthesised and
final netlists (gate simulation, three random starts and all ones); coverage
and both mutant bars are met; the four-state reset check (`make xcheck`)
finds every output known after reset; equivalence, RTL match, structure,
crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners,
parasitics, sdc, constrained and exceptions pass; the clock tree meets its
insertion and skew targets at every corner; DR-01 to DR-09 pass (DR-01 with
the swap armed inside the lead window).

Open, each with a row in `signoff/pending`:

- antenna: six nets into `rbank_ram1` after three repair rounds;
- setup -1.14 ns at the slow corner (237 endpoints, the ingress queue's popped
  cell fanning out to every queue head), recovery -1.03 ns on the reset trunk,
  spi_miso -0.044 ns, one SRAM input hold -0.007 ns at fast; in shift,
  spi_miso and one scan input;
- clocks: transmit port skew 0.53 ns (limit 0.5), the SPI output flop's
  port skew in shift, ten clock pins over 150 ps at typical;
- electrical: SRAM mask-input slew and SRAM output capacitance, from wrapper
  flops that sit away from the macros' pin edges;
- utilisation 55.4 % against the 53 % planned: the tree, repair and delay
  cells added more than the 15 % the floorplan allowed;
- changes after the freeze (design plan, section RTL freeze): the host
  transmit gap after short last cells and the 0x1C count of frames that lost
  their first cell are fixed in the RTL, and the specification now states the host
  port's limits for short frames; the routed database and the sign-off runs
  predate these RTL changes;
- weaknesses: mutant 1 (the reorder table's hold window) is caught only by
  the phase of the age tick in `dr05`; the fill's metal squares lie 0.5 um
  from signal wires and are not in the extracted parasitics; the shift mode's
  spi_miso timing is not relevant to test but is constrained like a scan
  output.

## Documents

- `doc/plan.rst`, the design plan: design, clocking, reset and test,
  floorplan, pad list and bonding, budgets, protocol models, RTL freeze.
- `doc/interface.rst`, the interface specification: ports, formats,
  registers, and the rules where requests meet.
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

    make test       # CI: functional sign-off groups, four-state reset check, flow through placement, early sign-off
    make place      # synthesis to timing repair, databases in build/flow
    make check      # floorplan and scan targets on the placed database
    make gds        # clock tree, routing, repair on extracted wires, finishing, GDS with fill
    make vectors    # bench vectors from the reference model
    make xcheck     # four-state reset check in Icarus (and make xcheck-selftest)
    make model      # protocol models, outside CI
    make measure    # own measurements on the final database (and make measure-selftest)
    make signoff    # flow to GDS, the sign-off command and the measurements

Each flow stage depends on content stamps of its sources, so a checkout laid
anew reruns only the stages whose sources changed.

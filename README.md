# beaumaris

beaumaris is a four-link time-sensitive cell fabric interface chip in IHP
SG13G2. It sits on an industrial or automotive line card between the switch
ASIC and the backplane fabric, cuts host frames into 64-byte cells, sends them
over four 4-bit links in the slots of a 512-slot calendar, and puts the cells
it receives back into frames that leave for the host once fabric time has
passed their stamp. The chip is laid out flat with its pad ring (82 pads, an
84-pin QFN), nine SRAMs and a 115 MHz core clock.

<img src="runs/placed_small.png" width="400" alt="placed design, run P4">

The picture is the placed design of run P4 (commit baf1713); the full-size
picture is `runs/placed.png`. **The design is not signed off**: it has been
taken through placement with scan stitched, and the clock tree, routing, GDS
and the sign-off run are still to come.

## Targets and results

Targets are the specification's, at the slow corner (1.08 V, 125 C) with 5 %
OCV. Placement figures have ideal clocks and placement parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock `clk_core` setup | 115 MHz (8.695 ns) | -0.082 ns at placement, within 5 % of the period | P4, baf1713 |
| link transmit clock `clk_tx` setup | 100 MHz | +0.008 ns at placement | P4, baf1713 |
| forwarded-clock output ports | 4.5 ns output delay into 10 pF | -0.924 ns at placement with ideal clocks; judged after the tree | P4, baf1713 |
| hold | met at the slow and fast corners | -0.643 ns before the tree and hold repair | P4, baf1713 |
| `clk_core` insertion delay | at most 3.5 ns from the pad | not yet measured (no tree) | |
| `clk_core` skew | at most 0.6 ns, flops and SRAM clock pins | not yet measured (no tree) | |
| hold buffers | under 8 % of cell area | not yet measured (no hold repair) | |
| utilisation | 53 %, keep-out included | 51.0 % at placement (core sized for 53 % after the tree) | P4, baf1713 |
| die, core | square | die 2812 x 2812 um, core 2069 x 2071 um | P4, baf1713 |
| pad sites | at most the die's sites a side | 27 sites; 24 west, 24 south, 23 east, 11 north | P4, baf1713 |
| standard cells | about 31,000 (estimate) | 46,202 logic cells at `N_FQ` = 32 (10,441 flops) | synthesis, baf1713 |
| static IR drop | 3 % per rail | not yet measured | |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 faults in the placed grid | P4, baf1713 |
| scan | eight chains on host pins | eight chains of 1305 cycles, flush passes | P4, baf1713 |
| host rate (bench) | at least 99 % of line rate | 99.79 % (`FIGURE host_rate_pct`) | bench, b13112f |
| calendar latency (bench) | at most 5 core cycles | 5 (the pipeline's count; not observable at the ports) | bench, b13112f |
| sign-off verdict | SIGNOFF PASS | not run on a layout; functional groups below | |

`N_FQ`, the number of scheduled flow queues, is 32: the first synthesis gave
50,123 logic cells at 64 and 44,378 at 32, both above the estimate, and 32 is
the allowed value nearest it (design plan, section N_FQ sizing).

## Closed and open

Closed: the bench's eleven runs pass (from default, random and all-ones start
states, about 24 s together); coverage of lines and branches is above 90 %;
mutants in control logic are caught at 16 of 20 (bar 14); the early sign-off
check (lock, sdc, constrained, exceptions) passes on the placed database;
DR-02 to DR-07 and the six cases of the second design review pass their
bench runs; DR-08 and DR-09 pass at placement.

Open, with their pending rows in `signoff/pending` and `tb/pending`:

- mutants over all modules: 22 of 30 caught (bar 26); five survivors cannot
  be seen at the ports and three need tests not written yet (pending row);
- DR-01: the swap is armed before the lead window, not inside it;
- clock tree, routing and GDS have run once (run R1, `runs/routed_first.rst`:
  no global-route overflow, one short, setup -1.80 ns, hold -1.00 ns at the
  transmit ports, clk_core skew 0.95 ns before routing) but are not closed;
  IR drop, DRC, LVS and the full sign-off run have not been run; DR-10 to
  DR-12 need them;
- the logic of links 2 and 3 is placed up to 2 mm from its south pads.

## Documents

- `doc/plan.rst`, the design plan: design, clocking, reset and test,
  floorplan, pad list and bonding, budgets, protocol models.
- `doc/interface.rst`, the interface specification: ports, formats,
  registers, and the rules where requests meet.
- `doc/review.rst` and `doc/design_review.rst`: the review findings with the
  run that closes each.
- `runs/`: the run table and the records of the runs that decided something.

## Tools

- `signoff`, the sign-off command installed on the machine (only its SIGNOFF
  PASS counts as signed off)
- Verilator 5.046, Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA,
  KLayout with its Python module, Python 3
- rumur (Debian package `rumur`), for `make model`
- the IHP SG13G2 PDK at `$PDK_ROOT` and the ORFS platform at `$FLOW_HOME`

## Use

    make test       # CI: functional sign-off groups, the flow through placement, early sign-off
    make place      # synthesis to timing repair, databases in build/flow
    make check      # floorplan and scan targets on the placed database
    make vectors    # bench vectors from the reference model
    make model      # protocol models, outside CI
    make measure    # own measurements on the final database
    make signoff    # flow to GDS, the sign-off command and the measurements

# beaumaris

beaumaris is a four-link time-sensitive cell fabric interface chip in IHP
SG13G2. It sits on an industrial or automotive line card between the switch
ASIC and the backplane fabric, cuts host frames into 64-byte cells, sends them
over four 4-bit links in the slots of a 512-slot calendar, and puts the cells
it receives back into frames that leave for the host once fabric time has
passed their stamp. The chip is laid out flat with its pad ring: about 31,000
standard cells and nine SRAMs, with the core clock at 115 MHz, in an 84-pin
QFN.

![Placed design](runs/placed.png)

The picture is added with the first placed run. The design is not signed off.

## Targets and results

Targets are the specification's, at the slow corner (1.08 V, 125 C) with OCV
unless a row says otherwise.

| target | specification | measured |
|---|---|---|
| core clock `clk_core` | 115 MHz from a pad, setup met with OCV | not yet measured |
| link transmit clock `clk_tx` | 100 MHz, forwarded with its data | not yet measured |
| receive clocks (four links, host) | 100 MHz each | not yet measured |
| SPI clock | 10 MHz | not yet measured |
| clock uncertainty | setup 3 % of period, hold 50 ps | not yet measured |
| hold | met at the slow and fast corners | not yet measured |
| receive data | 4.0 ns max, 1.0 ns min input delay against its forwarded clock | not yet measured |
| transmit data | 4.5 ns output delay against its forwarded clock, 10 pF | not yet measured |
| SPI ports | 40 ns in and out | not yet measured |
| `rst_n`, `cycle_start` | 3.9 ns input delay | not yet measured |
| scan shift | 25 MHz on the `clk_core` pad, eight chains on host pins | not yet measured |
| SRAM BIST ports | held inactive | not yet measured |
| core | square, 53 % utilisation, keep-out included | not yet measured |
| GDS | seal ring and fill | not yet measured |
| signal layers | Metal1 to Metal5 | not yet measured |
| power grid | TopMetal1 and TopMetal2 within DC electromigration limits | not yet measured |
| TopMetal2 spacing | 5 um beside lines wider than 5 um over 50 um (TM2.bR) | not yet measured |
| static IR drop | 3 % per rail | not yet measured |
| `clk_core` insertion delay | at most 3.5 ns from the pad | not yet measured |
| `clk_core` skew | at most 0.6 ns across flops and SRAM clock pins | not yet measured |
| hold buffers | under 8 % of standard-cell area | not yet measured |
| standard cells | about 31,000 | not yet measured |
| calendar latency (bench) | at most 5 core cycles, SRAM read to slot grant | not yet measured |
| host rate (bench) | at least 99 % of line rate carried end to end | not yet measured |

## Closed and open

Closed: nothing yet.

Open: every target above; the review findings DR-01 to DR-12 (the review
table); the six cases of the second design review (the design review).

## Documents

- Design plan: design, clocking, reset and test, floorplan, pad list and
  bonding, budgets, protocol models.
- Interface specification: ports, formats, registers, and the rules where
  requests meet.
- Review table and design review: the review findings with the run that closes
  each.

## Tools

- `signoff`, the sign-off command installed on the machine
- Verilator 5.046
- Yosys 0.69 with `read_slang`
- Icarus Verilog, for the four-state reset simulation
- OpenROAD and OpenSTA
- KLayout
- Python 3
- rumur (Debian package `rumur`), for `make model`
- the IHP SG13G2 PDK at `$PDK_ROOT` and the ORFS platform at `$FLOW_HOME`

## Use

    make test       # testbench runs
    make model      # protocol models, outside CI, each under five minutes

=====================================
First sign-off run on a layout, S1
=====================================

The sign-off command was run on run R1's layout (commit 2a9a5ea, the
databases that ``make gds`` wrote from run P4) in two parts, on 8 and 4 jobs:
``signoff run signoff/beaumaris.toml --only logic,layout,timing`` (10 minutes)
and ``--only decks`` (DRC and LVS). The function groups (bench, coverage,
mutants, gatesim) were left out of S1; the bench, coverage and mutant figures
stand from the functional runs in the README. Excerpts of the command's own
lines are in ``signoff_first.txt``.

Passed: size, placement, structure, equivalence, RTL match, grid, macros,
parasitics, corners, power (234.8 mW at typical on the workload run), IR drop
(0.85 % on VDD, 0.73 % on VSS with the supply pads as sources), sdc,
constrained and exceptions.

Failed, with the diagnosis and what the next run changes:

* crossings: synthesis merged the host transmit FIFO's top read-pointer bit
  with its Gray twin, so the crossing bears the name ``rd_bin[4]``. The
  synchroniser entry lists it now.
* routing: the one Metal2 short of R1 (VSS against the bist address of
  ``rbank_ram3``), and 70 signal ports whose pins lie on the bond pads'
  TopMetal2, above the signal layers. The bond pad carries every metal from
  Metal2 up, so the finishing stage now draws each signal port's pin on its
  Metal5.
* antenna: one net on Metal4 at a ratio of 274 (limit 200). The new repair
  stage on the extracted wires checks and repairs antennas after its routes.
* slack: setup -2.72 ns into the ingress queue heads, through a buffer of
  size 1 driving 405 fF and a NAND driving 314 fF after detailed routing;
  recovery -0.64 ns from ``rst_n`` into the SPI frame registers; spi_miso
  -0.21 ns; hold -0.24 ns at ``rbank_ram1``'s data inputs; output hold
  -0.83 ns (slow), -0.67 ns (fast) at the link transmit data pins. The
  transmit pins' miss comes from the output pad, which rises 0.5 ns (fast) to
  0.67 ns (slow) slower than it falls into 10 pF, and from the forwarding gate
  hung 0.2 to 0.7 ns late on the tree. In shift: output setup -1.44 ns on the
  chain that ended on the SPI's falling-edge flop, removal -1.81 ns from
  ``rst_n``, and hold -3.07 ns from the receive data inputs into D pins that
  do not capture in shift. Changes: a repair stage on extracted wires after
  detailed routing (slew, capacitance, fanout, setup, hold, incremental
  routes); forwarding gates on their data flops' leaf and three delay cells
  ahead of each transmit data pad; spi_miso's flop clocked from the clock mux
  itself; falling-edge flops at the head of their chain; ``rst_n`` held high
  by case analysis in shift; the shift data inputs' paths to D pins declared
  false, with the netlist proof ``scripts/shift_paths.tcl``; six delay cells
  ahead of each chain's first scan pin.
* clocks: clock-pin slew up to 435 ps at typical (limit 150 ps) on 28 pins,
  and port skew in shift: the transmit domain's flops came 1.77 ns after the
  mean, since its test clock mux hung on the core clock tree. The mux now
  stays on the core clock pad's net.
* electrical: 178 slew, 80 capacitance and 26 fanout misses at the slow
  corner. The fanout misses are the tree builder's small gated branches with
  one buffer for 16 sinks, split now into groups of eight; the rest are taken
  by the repair on extracted wires.
* lvs: 300,764 faults where the Metal1 followpins of the rows ran across the
  SRAMs, whose abstracts block no Metal1, and the short above. The power grid
  stage now cuts the rows 2 um short of each SRAM.
* drc (72 minutes): the kit's density deck found GatPoly at 7.7 % over the
  die (minimum 15 %), Metal2 at 33.4 % (minimum 35 %) and 39 windows of 800 um
  on Metal2 to Metal5 under 25 %; the main deck found 189,921 Metal1 spacing
  (M1.b) and 72,930 wide-line spacing (M1.e) faults, all where the follow-pins
  meet the SRAMs' inner Metal1, the same places as the LVS faults. The fill
  is taken up in the GDS stage; the row cut removes the Metal1 faults.

The clock tree of R1 spread the core flops over 2.61 to 3.56 ns: one tree
over the whole core put branch points on the SRAM rows and fed the far half
of the south band over long repeated wires. Moving late leaves to earlier taps
was tried on this design and made it worse (no tap within 300 um came earlier
than the leaves' own feed). The register branch is now split into the halves
of the two tall logic bands, each with its own feeder from the trunk and its
own tree: the trial gave 2.67 to 2.97 ns over the flops before the SRAM taps.

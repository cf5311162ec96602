=============================================================
SRAM pin edges, ties, antenna diodes and core size, run P5
=============================================================

Sign-off run S3 (run R3) left three classes open at the SRAMs: A_BM slew up to
1.41 ns against 0.60 ns at the slow corner (``rbank_ram1``), A_DOUT load up to
247 fF against Liberty's 64 fF, and six antenna nets into ``rbank_ram1``
(Metal3, ratios 267 to 414 against 200). Its utilisation read 55.39 %
against the planned 53 %.

Causes
------

* Synthesis merged equal pin registers. ``rbank_ram*`` masks come in four
  groups of equal bits, so one flop drove up to 20 mask pins along the 784 um
  edge; the calendar and cell-buffer copies shared their write-data flops.
* Global placement put each read-data flop beside the logic it feeds, up to
  440 um from its A_DOUT pin, and the 40 um hard halo kept every cell, tie
  and antenna diode away from the pins.
* One tie cell (``hilomap -singleton``) drove every constant, split per load
  only at the floorplan, before the macros had a place.
* The floorplan counted 15 % growth; run R2 grew from 988,556 um2 (cells and
  scan twins at the floorplan) to 1,242,967 um2 routed, 25.7 %.

Changes
-------

* SRAM wrappers: one always_ff per pin register bit, with ``(* keep *)``;
  masks reset to ones, so that a mask held at ones is a constant and gets a
  tie at the pin (``cal_ram*``, ``cbuf_ram*``).
* Synthesis: ``hilomap`` gives each constant input its own tie.
* Macro placement: the halo is hard on the three sides without pins; along
  the pin edge a soft blockage as deep as the cells that belong there need at
  a fill of 0.45 (40 um at least, 47.36 um for ``rbank_ram*`` and
  ``ftab_ram``). The flow table moves down by the extra depth.
* Global placement: the cells on each macro's pins (its wrapper's pin
  registers and read-data flops, ties, and the inverter in front of a flop
  that resets to ones) stand fixed beside their pins while the rest is
  placed, then join an exclusive fence along the pin edge. The fences are
  made after global placement, since the global placer counts every fixed
  cell of the core against a region's room (GPL-0304, divergence).
* Global route: each SRAM antenna diode joins its macro's fence, or its
  gate's, so that legal placement keeps it by the pin.
* Floorplan: growth 0.257 from R2's figures. With the wrappers' extra flops,
  the core for 53 % needed 2132.6 um and a 2876 um die, over the die-area
  goal of 8.25 mm2 (2872 um); the core is then the largest inside the goal,
  2131.68 x 2131.92 um (run P5a). At that width the last TopMetal2 strap
  stood 3.8 um from the core ring (TM2.bR, ``make check``), so the core now
  ends before that strap: 2125.92 x 2124.36 um, die 2866 um (run P5).
  ``floorplan.rpt`` gives the expected utilisation after tree and repair,
  53.36 %.

Figures
-------

Run P5a is the flow at commit 4ed75f9 with the wider core, through the
clock tree; its global route was stopped for the core change. Run P5 is
commit ee4cf92 through detailed placement, with ``make check
CHECKED=detail_place`` (passed, utilisation 47.6 %, TM2.bR faults 0) and the
early sign-off (passed: lock, exceptions, sdc, constrained). R3's figures are
from its own stage databases with the same script (placement parasitics,
both corners loaded, worst of them).

.. list-table::
   :header-rows: 1

   * - figure
     - R3 repair
     - R3 tree
     - P5a repair
     - P5a tree
   * - worst A_DOUT load (fF, limit 64)
     - 69.7
     - 74.1
     - 10.7
     - 10.7
   * - A_DOUT pins over 64 fF
     - 7
     - 9
     - 0
     - 0
   * - read-data loads over 100 um from the pin
     - 227
     - 227
     - 0
     - 0
   * - worst A_BM slew (ns)
     - 1.032
     - 1.026
     - 0.106
     - 0.444
   * - SRAM inputs driven from over 100 um
     - 649
     - 609
     - 9
     - 87
   * - standard cells (um2)
     - 1,056,166
     - 1,214,402
     - 1,084,153
     - 1,252,645
   * - utilisation
     - 51.04 %
     - 54.73 %
     - 48.74 %
     - 52.45 %

At R3's global route the worst A_DOUT load read 138.9 fF (18 pins over) and
A_BM 1.476 ns, with 2,970 antenna diodes at SRAM pins; P5 was not taken to
global route. In P5a's tree stage, hold repair put buffers on SRAM input
paths outside the fences (87 inputs driven from over 100 um, up to 282 um);
the fences hold only the cells that exist at global placement.

In P5a clk_core read -0.077 ns after placement repair (R3 -0.082 ns) and
the tree's skew 0.535 ns (R2 0.398 ns), with 1,928 hold buffers (2.51 % of
cell area; R2 918). R3's growth from the tree stage to the routed layout
(2.35 %) on P5a's tree gives 53.3 % at P5a's core, and 53.4 % at P5's.

A first attempt with the fence members moved to their pins only after
global placement (the rest of the logic stayed by their old places) read
19 % more wire than R3 at global route and overflowed on 88 edges. With the
members fixed by their pins during global placement, P5's placed wirelength
(HPWL, 2.74e6 um) is still 17 % above R3's (2.34e6 um) on a 3 % wider core.
Global routing of P5a was not finished, so whether the fences route without
overflow is not known.

What was not run
----------------

No global route of P5 or P5a, and no detailed routing, extraction, bench
run or sign-off timing. The antenna effect of the fences and per-pin ties is
not measured. The figures are the flow's own estimates at the stages named.

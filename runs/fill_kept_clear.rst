=====================================================================
Metal fill kept clear of the clock nets and the late nets, run R14
=====================================================================

The record of run R11's fill (``fill_effect.rst``) showed that the fill, put
into the extraction as grounded metal, took func setup at the slow corner from
+0.065 ns to -0.289 ns and ``clk_core`` skew from 0.575 ns to 0.608 ns. The
fill now keeps clear of the wires where that matters, and its effect with the
same measurement is small: on R13's layout (which R14 repeats, see below)
func setup at slow goes from +0.065 ns to +0.009 ns with the fill grounded,
and the skew at slow to 0.592 ns.

What changed
============

A new flow stage, ``flow/fill_keepout.tcl``, reads the final database with
the flow's own extraction at its two corners and writes the wires of two sets
of nets to ``fill_keepout.txt``:

* every clock net (3,487 on R13's layout);
* every net whose driver has a worst setup slack under 1.0 ns (7,431 nets).
  A path with less slack than that has all its nets in the set, since a net's
  slack is that of the worst path through it.

``flow/fill.py`` reads the file and keeps the metal fill from those wires, on
runs of 5 um or longer (via landings and short stubs are left out, since
keeping 2.52 um from every pin of a kept net emptied Metal2 over the cells):

.. list-table::
   :header-rows: 1

   * - fill on
     - keeps from a kept wire
     - reason
   * - the wire's own layer
     - 2.52 um (Metal2: 1.05 um)
     - the extraction rules' fringe tables stop changing at 2.52 um; at
       1.05 um a 3.5 um square adds a third of what it adds at 0.5 um
   * - the next layer up or down
     - 0.3 um from the wire's edges
     - the extraction couples such a square only where it crosses the wire
       (probes below)
   * - two layers up or down
     - no overlap
     - a crossing square there adds a sixth of what one on the next layer
       adds, one beside it nothing

To hold the density rules with less room, the fill packs closer: 4.2 um
squares on a 5 um pitch on Metal2 to Metal5 (Metal3 to Metal5 had 3.5 um),
0.45 um to the layer's own shapes and between tiles (was 0.5 and 0.6 um;
MFil.c and MFil.b ask 0.42 um), and a pass of 1.0 by 4.2 um bars along each
layer's routing direction. Metal4 and Metal5 no longer keep 1.05 um from every
wire, since the nets that need it are now kept clear by name.

Probes
======

``scripts/fill_probe.tcl`` on R13's database, net
``u_core.ftab_seg_addr[4]`` (a 213 um Metal3 wire, 54.640 fF), one grounded
3.5 um square at a time, whole-chip extraction each time::

    MEASURE_DB=<R13 build>/flow/final.odb MEASURE_OUT=<folder> \
    MEASURE_PROBE_NET='u_core.ftab_seg_addr\[4\]' MEASURE_PROBE_SQUARES='...' \
    openroad -no_init -exit -threads 1 scripts/fill_probe.tcl

.. list-table::
   :header-rows: 1

   * - square
     - change (fF)
   * - Metal4, centred over the wire
     - +0.1548
   * - Metal4, its edge at the wire's edge, and 0.5, 1.0 and 1.5 um from it
     - 0 at each
   * - Metal5, centred over the wire
     - +0.0254
   * - Metal5, 0.5 and 1.0 um from the wire's edge
     - 0 at each

Trials on R13's layout
======================

Each trial ran ``flow/fill.py`` (as changed in that trial) on R13's
``final_unfilled.gds`` with R13's keep-out file, then ``make -f
scripts/measure.mk measure-fill`` on R13's database with that GDS (4 threads)
and ``scripts/clock_tree.tcl`` on its filled slow-corner parasitics. The
densities come from a scratch script that is not part of the project (global
density, and 800 um windows on a 400 um step, full windows only); the kit's
density deck, run by the sign-off, is the judge of the one that was kept.

.. list-table::
   :header-rows: 1

   * - trial
     - Metal2 global (at least 35 %)
     - emptiest window, Metal3 to Metal5 (at least 25 %)
     - func setup at slow, fill grounded (ns)
     - skew at slow (ns)
   * - R13 as built (no keep-out)
     - 36.53 %
     - 29.5 %
     - -0.289 (R11's record)
     - 0.608
   * - keep-out 2.52 / 1.0 / none, all kept shapes
     - 32.29 %
     - 23.1 %
     - +0.041
     - not run
   * - runs of 5 um and longer only
     - 32.74 %
     - 23.4 %
     - +0.039
     - 0.590
   * - 4.2 um squares and bars; Metal2 1.05 um and 0.45 um packing
     - 34.89 %
     - 23.9 %
     - +0.032
     - 0.588
   * - 0.45 um packing on every layer, 0.3 um on the next layer (kept)
     - 35.72 %
     - 26.0 %
     - +0.009
     - 0.592

Lowering the slack limit to 0.75 ns (4,119 nets) added 0.4 points on Metal2
and was not kept; moving the next-layer clearance between 0 and 1.0 um moved
Metal2 by less than 0.3 points. The clock nets take most of the room: on
Metal2 they alone account for 0.29 of the 0.42 mm2 that the kept runs take
from the fill.

On the kept trial, at the slow corner, the worst endpoint
(``u_core.u_iqm.pop_cell[4]``) lost 0.055 ns. Endpoints with less than 1.0 ns
lost up to 0.199 ns on the same path (``u_core.u_slot_timer.cycle_count[10]``,
0.826 to 0.627 ns), since short runs and Metal2 beyond 1.05 um still take fill,
and up to 0.362 ns where a path through nets that are not kept became the
worst (``u_core.u_eqm.walk_cell[3]``, 0.984 to 0.622 ns). Endpoints with 1.0
to 1.5 ns lost up to 0.574 ns (worst then 0.503 ns): their nets are not kept,
which is what the limit of 1.0 ns allows for.

The kept trial's GDS was judged by the sign-off's ``drc`` group with the rest
of R13's files (``signoff run signoff/beaumaris.toml --only drc -D
flow=<folder>``, 3 jobs): the density deck gives Metal1 43.20 %, Metal2
35.72 %, Metal3 50.50 %, Metal4 53.32 %, Metal5 53.38 %, TopMetal1 41.13 %,
TopMetal2 38.86 % and no marker.

Results on R14
==============

R14 (``closing_r14.rst``) ran the committed fill inside ``make signoff``; its
layout is R13's, and its ``make measure-fill`` gives the kept trial's figures
exactly:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup without / with fill (ns)
     - hold without / with fill (ns)
   * - func, slow
     - +0.065 / **+0.009**
     - +0.161 / +0.159
   * - func, typical
     - +2.516 / +2.280
     - +0.131 / +0.130
   * - func, fast
     - +3.346 / +3.195
     - +0.069 / +0.065
   * - shift, slow
     - +1.522 / +1.486
     - +0.210 / +0.208
   * - shift, typical
     - +4.319 / +4.298
     - +0.131 / +0.130
   * - shift, fast
     - +5.714 / +5.701
     - +0.069 / +0.065

Total net capacitance rises 7.9 % (R11's fill: 9.0 %), with 1,263,177 fill
squares on Metal1 to TopMetal2. ``clk_core`` at slow on R14's filled
parasitics: insertion 3.292 ns and skew 0.592 ns (3.242 and 0.575 ns
without fill; R11's fill gave 0.608 ns). The sign-off's ``drc`` group on
R14's GDS passes with the densities given above.

Electrical limits with the fill grounded
----------------------------------------

On the kept trial and on R14, with the fill grounded, two pins go over their slew limit
and four over their capacitance limit at the slow corner, none at typical or
fast (sign-off's own parasitics, without fill, give none):

.. list-table::
   :header-rows: 1

   * - pin
     - limit
     - with fill
   * - ``u_core.u_eqm.rbank_ram3.addr_q[0]$_DFF_PN0_/D``, ``_51721_/Y``
     - slew 2.51 ns
     - 2.58 ns
   * - ``u_core.u_seg.ftab_addr[1]$_DFFE_PN0P_/Q``
     - 0.30 pF
     - 0.32 pF
   * - ``_46650_/Y``, ``u_core.u_eqm.rbank_ram1.rdata[52]$_DFF_PN0_/Q``,
       ``u_core.u_seg.sequence_known$_DFFE_PN0P_/Q``
     - 0.30 pF
     - 0.30 pF

``measure-fill`` lists these counts and judges slack only. The nets lie close
to their limits without fill and are not in the keep-out, which selects by
setup slack; the first run with the R11 fill had none over. This is open.

What was not done
=================

* The fill is not in the flow's repair or in the sign-off's extraction;
  grounded fill in this measurement is an upper bound of its effect, and the
  real, floating fill adds less by an amount that no run here gives.
* Nets near their slew or capacitance limits are not kept clear (above).
* The slack limit is set from R13's layout; a new layout can have other nets
  near it. ``measure-fill`` in every full run shows the effect on that run.

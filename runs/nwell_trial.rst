=====================================================================
T2: the NW.b marker of S7 (finishing stage on R7's routed database)
=====================================================================

S7 found one marker of NW.b (NWell space or notch, 0.62 um) at
(1646.88, 2237.76) um in R7's GDS. This trial traced it to its cells, changed
the finishing stage and ran the finishing and GDS stages again on a copy of
R7's ``route_repair.odb`` with ``make -f flow/Makefile`` (``finish`` and
``gds``, 2 threads, an output folder of its own).

The cells at the marker
=======================

The kit's cells draw NWell 0.24 um past their left and right sides and
0.39 um past their power rail, so the R0 row at y = 2233.98 um and the MX row
above it at y = 2237.76 um share one NWell strip.

* R0 row (y = 2233.98): an Activ-fill opening from 1646.40 to 1660.80 um;
  its NWell ends at 1646.64 um, after the refilled ``sg13g2_fill_1`` at
  1645.92 um.
* MX row (y = 2237.76): empty from 1607.36 to 1647.36 um under the hard
  placement blockage at the corner of ``cal_ram1``'s halo, beside the soft
  blockage over its pin edge; its NWell begins at 1647.12 um, before an
  ``sg13g2_fill_8`` at 1647.36 um.

The two NWells face each other over 0.78 um at 0.48 um apart.

Cause
=====

The finishing stage cuts each opening to a 4.8 um grid from the core's left
edge, so that the NWell edges of two openings either line up or lie 4.8 um
apart. A row's cells also stop where a blockage or a macro's halo begins, and
those edges are not on that grid: 1647.36 um is two sites past the grid line
at 1646.40 um. An opening end two sites from such an edge, in the row that
shares the NWell, leaves 0.48 um of space. The stage did not look at the
neighbouring row. The fence of ``cal_ram1`` begins at the same x but adds no
edge of its own, since filler placement fills the fence's rows; the antenna
diodes draw NWell as the fill cells do, and the search below finds no gap
left by the placer.

Change
======

Before the openings are cut, the finishing stage now lists where the cells of
each row begin and end, after filler placement. The row that shares an
opening's NWell is found from the side of the fill cell's power pin and the
row's orientation. An opening end whose NWell would face one of that row's
edges at more than zero and less than 0.62 um moves one grid step into the
opening, as many times as needed. Only the neighbouring row's own edges count:
the ends of its openings lie on the same grid. The stage prints how many ends
it moved (``final.rpt``). Where two rows' own edges (blockages of the floorplan)
lie two sites apart, nothing is changed; the search below finds none on this
die. A few of the kit's cells draw up to 0.30 um of NWell past their
sides; on the site grid that changes no case.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - R7 (S7)
     - T2
   * - places with NWell under 0.62 um, from the final DEF
     - 1
     - 0
   * - facing NWell edges two sites apart in rows sharing an NWell
     - 1
     - 0
   * - opening ends moved
     - no such step
     - 1
   * - openings for Activ fill
     - 4659, 910,303 um2
     - 4658, 910,248 um2

Both searches ran on the whole die, from the two final DEFs, by a script
outside the repository. The first places the NWell of every standard cell from
the kit's layouts, merges it and measures its spacing at 0.62 um (Euclidean),
as NW.b does. On R7's DEF it finds the S7 marker and no other. The moved end
left a 9.6 um opening, under the 10 um at which an opening is made, so that
opening is now fill cells again. No other cell moved. The final netlist is the
same as R7's, and so are the finishing stage's four timing figures. The
committed stage, run a second time on the same database, wrote the same DEF
and netlist.

DRC with the kit's deck
=======================

* A 60 x 60 um clip of the GDS around the marker, every rule table of the
  main deck: R7 has NW.b at (1646.64, 2236.978; 1647.12, 2238.542) and T2 has
  none. Both clips have the same 68 other markers, each within 1 um of the
  clip's edge, where the clip cuts shapes.
* The whole die, the main deck's ``nwell`` and ``nbulay`` tables in deep
  mode, with the switches of S7's wells part: on R7's GDS the one NW.b marker
  of S7, on T2's GDS no marker.
* The whole T2 die, the kit's density deck: no marker, Activ at 38.53 % as in
  S7.

The T2 GDS was written by the ``gds`` stage from the first finishing run,
whose DEF is the committed stage's.

Not run: the sign-off command, the other tables of the main deck over the
whole die, LVS and the project measurements.

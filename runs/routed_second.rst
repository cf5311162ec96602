=================================
Second routed run, R2
=================================

Run R2 took the design from synthesis to GDS with the back-end changes that
the first sign-off run (S1, ``signoff_first.rst``) called for. The flow
stages through the repair on extracted wires ran with ``make -f flow/Makefile
THREADS=4 ROUTE_THREADS=8 gds`` at commit a534ec3 (placement and clock tree
with the scripts of 762b83e, which a534ec3 leaves unchanged). The repair
stage was then run again by hand with its antenna loop (the commit after
a534ec3), and the finishing and GDS stages by hand, with the commands of
``flow/backend.mk``, because the constraints had changed in a5f8e48 and
``make`` would have rebuilt from the floorplan. The databases were therefore
built with the constraints of a534ec3; the later edits (shift D pins false, the
scan-input bound taken from its clock) change no path that the flow repairs
against, and ``make gds`` rebuilds from the floorplan with them. Excerpts of
the stage reports are in ``routed_second.txt``.

What changed against R1, and what each change gave:

* Global placement counted the free area from the rows, which the new row
  cut leaves short of the macros, so the first attempt placed at density 0.90
  and the clock tree's buffers then moved cells by 960,000 um in all (a 64-gate
  priority chain in the egress queue manager lost 4.8 ns). Counting from the
  core restored density 0.565.
* Clock tree by region (the halves of the two tall logic bands): at the
  placement estimate the core flops span 2.98 to 3.31 ns and the SRAM clock
  pins 2.99 to 3.06 ns; skew 0.40 ns, insertion 3.38 ns from the port
  (R1: 0.95 ns and 3.56 ns). On the extracted layout the project's script
  reads skew 0.36 ns and insertion 3.18 ns at the slow corner (preview run
  before the repair stage).
* Transmit pins: at the placement estimate, one corner at a time, hold at the
  fast corner is +0.17 ns and setup at the slow corner +0.70 ns at the worst
  pins (R1 at sign-off: hold -0.67 ns).
* Global route: no overflow on any layer (Metal2 34 %, Metal3 29 %). Nets
  crossing each macro row (DR-10): 5 signal nets across the calendar row, 355
  across the cell buffers, 291 across the upper banks, 444 across the flow
  table's band, 98 across the lower banks.
* Detailed route: no router marker and no antenna violation. The repair
  stage on extracted wires added 81 cells (53 buffers, 27 hold buffers) and
  routed the design again; its three antenna rounds took 182 nets to 19, 9
  and finally 6 (the finishing stage's check). Routing only the changed nets
  on the old wires was tried first and left the router 570,000 violations; a
  later stage cannot route at all, since a routed database read back stops
  the router on the slanted joins at off-grid pins (DRT-1010).
* The SPI frame reset now comes from the ``rst_n`` pad's net through its own
  inverter, ahead of the trunk that hold repair delays.

The sign-off run S2 on this layout is in ``index.rst`` and the README.

Run R3
------

Run S2 found 19,227 minimum-area markers that the router had not reported:
the repair stage wrote its database after ``extract_parasitics``, which drops
the router's patches. With ``flow/eco.tcl`` writing before it extracts
(commit df093b9), the repair stage ran again by hand on R2's detailed route
(6 threads, 41 minutes), then the finishing and GDS stages; the run gave the
same cells, slack and six antenna nets as R2, and its database holds the
patches. Run S3 judged it: the routing check finds no marker at all, the two
Metal2 places of R2 included.

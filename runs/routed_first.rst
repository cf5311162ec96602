==============================
First routed run, R1
==============================

``make gds`` (clock tree, global route, detailed route, finishing, GDS) on
the placed database of run P4, 4 threads and 6 for detailed routing, took
the back-end stages through to a GDS with seal ring and fill in about an hour.
The sign-off command was not run on it, nor the project's measurements on the
routed database, nor the kit's DRC and LVS decks. Excerpts are in
``routed_first.txt``.

What it showed:

* Clock tree, at the placement estimate after the tree: clk_core insertion
  3.557 ns from the port (limit 3.5) and skew 0.947 ns over flops and SRAM
  clock pins (limit 0.6). The SRAM clock pins arrive at 2.83 to 3.15 ns,
  inside the flops' window of 2.61 to 3.56 ns. On an earlier trial database
  the same scripts gave 3.17 ns and 0.58 ns after routing and extraction;
  R1's extracted figures were not measured.
* Global route: no overflow on Metal2 to Metal5 (34 % use on Metal2). Nets
  crossing each macro row (DR-10): 5 signal nets across the calendar row, 361
  across the cell buffers, 299 across the upper banks, 96 across the lower
  banks.
* Detailed route: one short between VSS and a signal net on Metal2 at
  (1973.0, 642.6) um, next to the lower bank row; one antenna violation left.
* Slack at the slow corner: setup -1.800 ns into ``u_iqm`` queue heads, hold
  -1.00 ns at the link transmit ports; hold buffers 2.28 % of cell area.
* Electrical: the output pads' own slew limit of 1.2 ns is broken by the 10 pF
  board load (2.54 ns), as the pad's tables allow; a few internal nets have
  slew misses.

Next: hold at the transmit ports against their forwarded clocks (delay on the
data side, judged one corner at a time), the tree's skew, the setup paths into
the ingress queues after routing, the short, and the links 2 and 3 logic that
sits far from its pads.

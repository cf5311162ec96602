=======================================
Full sign-off run S3, on run R3's layout
=======================================

``signoff run signoff/beaumaris.toml -j 12 --record`` ran every check, in
func and shift at the three corners, on run R3 (R2 with its repair stage run
again so that its database keeps the router's patches; ``routed_second.rst``)
with the constraints, bench and ``signoff/pending`` of commit df093b9. It
took 48 minutes; ``signoff.csv`` came out unchanged from S2. Excerpts are in
``signoff_third.txt``.

Routing and the kit's DRC deck now find nothing: 0 router-check markers and 0
deck markers, density included (S2: 19,230 and 66,976). LVS passes. The
routing and drc checks still read FAIL in S3, only because the pending rows
written for S2's markers matched nothing: each such row is a failure until
removed. The rows are removed, and ``signoff run --only routing`` then passes
(5 of 5). The drc check was not run again after the removal (its deck takes
46 minutes); it found no marker in S3.

Open, each with its row in ``signoff/pending`` (S3 prints them OPEN): six
antenna nets into ``rbank_ram1``; setup -1.141 ns at the slow corner (237
endpoints), recovery -1.029 ns, spi_miso -0.044 ns, one SRAM input hold
-0.007 ns at fast, spi_miso and one scan input in shift; transmit port skew
0.529 ns, the SPI output flop's port skew in shift, ten clock pins over
150 ps; SRAM mask-input slew and SRAM output load. These are S2's figures
unchanged, since R3 has R2's cells and wires.

With the stale rows gone, every failure of S3 stands on a pending row, so a
run of all checks on R3 would end SIGNOFF OPEN; that run was not made.

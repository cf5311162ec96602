=============
Release notes
=============

Release 1.8 (in preparation)
============================

Release 1.8 is to be laid out from the RTL that holds the changes after
release 1.7 (design plan, sections Changes after release 1.7 and RTL freeze).
It is not released. Development run R22 (``runs/closing_r22.rst``), of the
RTL before the resequencer's full-table change, ended SIGNOFF PASS in its
sign-off S22, with two of the project's measurements failing (utilisation
53.83 %, and func setup at slow -0.028 ns with the metal fill grounded).
Development run R24 (``runs/closing_r24.rst``), of the RTL of now with a
larger core, misses setup at slow by 0.774 ns in its sign-off S24 and has
one TM2.bR fault. No release run was made. What changes at the
ports, against release 1.7:

* R8: ``rst_n`` falling while a calendar write is held in ``cal_ram0`` or
  ``cal_ram1``'s pin registers no longer moves the write to another entry or
  lands it part cleared (release 1.7: a window of up to 1.936 ns at slow on
  run R18's layout); the write is made whole or not at all, apart from the
  RAM's own setup and hold window on its enable.
* R13: a read whose 24th ``spi_sclk`` edge comes before the SPI core side
  has left reset after ``rst_n`` returns all ones, and such a write is not
  made (release 1.7: the register's value; the write went to address 0,
  the read-only ID, and had no effect).
* R16: in a core soft reset the link transmitters stop the cell in progress
  at a ``clk_tx`` edge, within three cycles of the write of CONTROL, and no
  clear reaches them in mid cycle (release 1.7: the transmit queues' read
  sides and entries were cleared asynchronously about one core cycle after
  the write while the transmitters and the flush request read them, so a
  cell could be cut at any point with partly cleared nibbles, and a spurious
  late head or an early flush end could follow).
* R17: in test mode a write of CONTROL changes nothing (release 1.7: the bits
  set for 32 core cycles and gated the SPI core side, the register file's
  reads and grants, the calendar swap terms, the transmit fetch and flush
  and the host receive inputs, without resetting anything).
* A second copy of a cell whose number the resequencer already holds is
  discarded as a copy (release 1.7: both were held, and the second's
  time-out moved the flow's expected number 15 ahead, so its next cells were
  discarded as late).
* With the reorder table full, a flow skips as soon as one of its held cells
  has waited 256 core cycles, and no flow whose held cells have all waited
  less skips (release 1.7: an entry timed out 129 to 256 cycles after its
  hold, and a flow whose cell came one slot late could skip, its frame lost
  while another flow's older cells stayed held). The resequencer's time-out
  is 2048 core cycles (release 1.7: 2049 to 2176).
* A reassembly context times out N to N + 1 units of 1024 core cycles after
  its last cell (release 1.7: N - 1 to N).
* TIME_LOAD[16] reads 1 from the first write until the load (release 1.7: a
  second write before the load made it read 0).
* A timer move counts no cell as late in registers 0x13 to 0x16 (release
  1.7: cells fetched for the old slots were counted).
* One flow's cells leave the links in slot order (release 1.7: a link that
  was idle could take a later slot's grant ahead of a link still fetching,
  and an older cell left in the later slot).
* An ingress queue takes at most 32 cells (release 1.7: 33).
* The host receive queue has 32 entries, and a run of six frames of fewer
  than 10 bytes after an idle port is taken whole with the links busy
  (release 1.7: 16 entries, and such a run could end in an abort cell while
  the transmit fetch read the cell buffer at its full rate). A stamp in such
  a run comes at most 45 ticks after the first byte (release 1.7's
  specification: 30).
* Timing at the pins: the hand-off constraints time ``spi_mosi`` and
  ``spi_cs_n`` from the falling edge of ``spi_sclk``, as the interface
  specification gives (release 1.7: from the rising edge, a 60 ns budget).

These changes were first made as ECO 1 on release 1.7's final database
(``runs/eco1.rst``, runs E0 to E9, sign-offs SE1 and SE2); that ECO is kept in
``eco/`` and runs at commit 1cdb7d7. The first layout, R20, missed setup at
slow (``runs/closing_r20.rst``); R22 laid out the same RTL and constraints
with the route repair stage of now, and R24 the RTL of now.

Release 1.7
===========

Release 1.7 of beaumaris is commit f28323e. Its layout and figures come from
run R18, one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh
clone of f28323e with an empty ``build/``, which took 220 minutes on this
machine while a CI dry run shared it for part of the time. The same command
rebuilds every result from the committed files.

The sign-off run S18 ended::

    SIGNOFF PASS beaumaris: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make signoff`` ended with status 0: every project measurement, the
pad list and the hand-off views pass, and ``signoff/pending`` has no row.
``signoff run signoff/beaumaris.toml --release`` was not run with the release;
it was run afterwards, with four jobs, on run R18's own build (the same
database and GDS, not a fresh clone), and ended::

    SIGNOFF PASS beaumaris: 30 passed; not applicable: frozen, rebuilt, levels, faults

(the record check passes as well, against ``runs/signoff.csv``; 5,451 s).

Against release 1.6 the flow changes: buffers and delay cells on the way to
an SRAM pin join the pin-edge fence as whole strings, and the eco and route
repair stages size the weak drivers of the reset's asserting path to the
SRAM enables. With them the soft reset assertion check at ``rbank_ram1``'s
enables, which missed at slow in R17 (-1.478 ns), passes (+1.264 ns). The
RTL and constraints are those of 1.6; the bench is that of 71baa7a.

The record is ``runs/closing_r18.rst``, the report excerpts are in
``runs/final/`` and the figures in ``runs/signoff.csv``. Other commits after
f28323e change documents, README and records only, and take the one row out
of ``signoff/pending``.

Release 1.6 was commit 2b23721 (run R17, ``runs/closing_r17.rst``), which
ended SIGNOFF PASS with one check of the soft reset assertion missing at
slow.

Release 1.5 was commit 9bb25cb (run R14, ``runs/closing_r14.rst``), which
ended SIGNOFF PASS with the soft reset assertion missing at three events.

Release 1.4 was commit 0fde479 (run R13, ``runs/closing_r13.rst``), which
ended SIGNOFF PASS with two project measurements missing (metal fill, reset
assertion).

Release 1.3 was commit b8aebaa (run R11, ``runs/closing_r11.rst``), which
ended SIGNOFF OPEN (mutants, 25 of 30).

Release 1.2 was commit afaf2de (run R10, ``runs/closing_r10.rst``), which
ended SIGNOFF FAIL (electrical) with mutants open.

Release 1.1 was commit cd69dba (run R9, ``runs/closing_r9.rst``), which
ended SIGNOFF OPEN (mutants) with its typical and fast Liberty views not
written. Release 1.0 was commit d43b031 (run R7, ``runs/final_run.rst``).

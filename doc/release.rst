===========
Release 1.2
===========

Release 1.2 of beaumaris is commit afaf2de. Its layout and figures come from
run R10, one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh
clone of that commit with an empty ``build/``, which took 143 minutes on this
machine (flow to GDS 87 minutes, the sign-off command 56, the measurements,
pad list and views the rest). The same command rebuilds every result from
the committed files.

The result is not signed off. The sign-off run S10 ended::

    SIGNOFF FAIL beaumaris (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

so ``make signoff`` ended with status 2. ``make views`` passed: every view
reads back, the chip's Liberty as a max and min pair per corner.
``signoff run signoff/beaumaris.toml --release`` was not run, since it is
meant for a result where everything passes. What is open:

* electrical, at slow in both modes: slew at three pins (the
  ``host_rx_data[5]`` pad output, 1.29 ns against 1.2; the net into
  ``rbank_ram1.wdata_q[31]``, 2.58 ns against 2.51) and capacitance at one
  repair buffer (305 fF against 300), new in R10 (``runs/closing_r10.rst``);
* mutants 25 of 30 against 26, with its row in ``signoff/pending``.

Every other group of the sign-off command passes, among them slack at every
corner in both modes, clocks, DRC, LVS, antenna and IR drop, and each of the
project's own measurements passes (``clk_core`` insertion and skew,
hold-buffer share, utilisation, DC current density, TM2.bR, scan flush, the
false-path proofs).

Against release 1.1 the calendar engine starts again at the current slot
plus LEAD whenever CALENDAR[0] is set. In release 1.1 a pause of about five
slots let it read an entry already due, and the transmit restart that
followed lost a frame. The hand-off views write the chip's Liberty as a pair
per corner.

The record is ``runs/closing_r10.rst``, the report excerpts are in
``runs/final/`` and the figures in ``runs/signoff.csv``. Commits after
afaf2de change documents, records and the pending rows only.

Release 1.1 was commit cd69dba (run R9, ``runs/closing_r9.rst``), which
ended SIGNOFF OPEN (mutants) with its typical and fast Liberty views not
written. Release 1.0 was commit d43b031 (run R7, ``runs/final_run.rst``).

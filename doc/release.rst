===========
Release 1.1
===========

Release 1.1 of beaumaris is commit cd69dba. Its layout and figures come from
run R9, one ``make signoff THREADS=8 ROUTE_THREADS=12 JOBS=12`` on a fresh
clone of that commit with an empty ``build/``, which took 129 minutes on this
machine (flow to GDS 76 minutes, the sign-off command 46, the measurements,
pad list and views the rest). The same command rebuilds every result from
the committed files.

The result is not signed off. The sign-off run S9 ended::

    SIGNOFF OPEN beaumaris (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

and ``make views`` failed to widen the chip's Liberty at the typical and fast
corners, so ``make signoff`` ended with status 2.
``signoff run signoff/beaumaris.toml --release`` was not run, since it is
meant for a result where everything passes. What is open, each with its row
in ``signoff/pending``:

* mutants 25 of 30 against 26;
* the chip's Liberty at the typical and fast corners (``spi_miso``, where one
  delay table cannot serve both setup and hold).

Every other group of the sign-off command passes, among them slack at every
corner in both modes, electrical, clocks, DRC, LVS, antenna and IR drop, and
each of the project's own measurements passes (``clk_core`` insertion and
skew, hold-buffer share, utilisation, DC current density, TM2.bR, scan
flush, the false-path proofs).

The record is ``runs/closing_r9.rst``, the report excerpts are in
``runs/final/`` and the figures in ``runs/signoff.csv``. Commits after
cd69dba change documents, records and pending rows only.

Release 1.0 was commit d43b031 (run R7, ``runs/final_run.rst``), which
missed setup by 0.128 ns, the clock-pin slew, a few slew and capacitance
pins, one NW.b marker and its Liberty read-back besides the mutant bar.

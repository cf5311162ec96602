========================================
Testbench on the whole chip, first pass
========================================

The ten runs of ``tb/beaumaris_tb.sv`` were first run on the integrated chip
at commit 7fdd6f8 through ``signoff run signoff/beaumaris.toml --only
design,bench``. All ten failed; over the next commits bench and RTL faults
were taken apart with probe copies of the bench outside the repository.

RTL faults found this way:

* A transmit soft reset emptied the ingress queues without a count, because
  the calendar engine and the transmit fetch took the transmit reset. They
  now take the core reset only and restart through the flush (commit f4816ea).
* Flops behind a clock gate kept a random start value when their reset was
  already low at time 0 (counters and TIME_LOAD read random values in
  ``dr06`` with ``+verilator+rand+reset+2``). Those gates now also open while
  their reset is low.
* After a transmit reset cut cells of a flow, that flow's next frame filled
  the resequencer's eight-entry table before the 2048-cycle time-out, and was
  resynchronised away (``reset_soft``, flow 133). A full table now skips the
  gap once its oldest entry has waited 256 cycles.
* While the calendar engine was disabled, an armed swap waited for a wrap
  that never came (commit 7fdd6f8).

Simulation speed: the 332 clock gates on 6- and 7-bit ingress queue fields
were each a clock of their own in Verilator; the ten runs took 95 s of CPU.
With plain enables (the rule is a gate for banks of 16 bits or more) they
take 22 s (commit f864d8c).

Result at commit b13112f: all ten runs pass from the default start, with
``+verilator+rand+reset+2`` and with ``+verilator+rand+reset+1``;
``FIGURE host_rate_pct 99.79``, ``FIGURE calendar_latency_cycles 5``.
Coverage passes (lines and branches over 90 %); mutants caught 16 of 30 and
12 of 20 in control logic on the run of commit f864d8c, below the bars. An
eleventh run, ``+test=contexts`` (commit 61c08df), reads every counter back
exactly, tests the context limit and time-out, flow-table entries with
address bit 6 set and framing faults on the looped-back links: 22 of 30 and
16 of 20 (the control bar of 14 is met, the bar of 26 is not).

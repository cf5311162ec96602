==============
Hand-off views
==============

Chip integration takes beaumaris as one die: a 2866 x 2866 um outline with 82
bond pads, seal ring and fill. ``make views`` writes every view of it from the
flow's final database into ``build/views/`` and reads each one back with a tool
that uses it. ``make signoff`` runs it after the sign-off command, so the
parasitics are the sign-off's own. On another database the target takes
``VIEWS_FLOW_DIR`` (default ``build/flow``) and ``VIEWS_SPEF_DIR`` (default
the sign-off's parasitics folder). Every tool runs on two threads
(``VIEWS_THREADS``).

Views
=====

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - File
     - View
     - Made from
   * - ``beaumaris.gds``
     - layout with seal ring and fill
     - the sign-off GDS of the flow, copied
   * - ``beaumaris.lef``
     - outline, one pin per port, obstructions
     - the database, by a writer of the project's own (below)
   * - ``beaumaris.v``
     - gate netlist without supply pins
     - the database, ``write_verilog``
   * - ``beaumaris_power.v``
     - gate netlist with supply pins
     - the database, ``write_verilog -include_pwr_gnd``
   * - ``beaumaris_slow_1p08V_125C_max.lib`` and ``_min.lib``, the same
       for ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
     - timing model of the chip, func mode, a pair per corner: the max file
       for setup (late) analysis, the min file for hold (early) analysis
     - OpenSTA ``write_timing_model`` on the routed database with that
       corner's parasitics, one session per corner, then widened where it
       reads above the flat design (below)
   * - ``beaumaris_slow_1p08V_125C.spef`` and the same for typical and fast
     - parasitics by corner
     - the sign-off's extraction, copied; where it is missing, one extraction
       with the kit's rules at nominal, as the flow's ECO stage makes it, for
       every corner
   * - ``beaumaris_func.sdc``, ``beaumaris_shift.sdc``
     - constraints by mode, as signed off
     - each mode's constraint file with the common file it sources put in its
       place, so that the file stands alone

Both netlists leave out the cells that have no logic view: fill, pad fill,
corners and bond pads.

LEF
---

The bond pad's opening is the pin square of the kit's 70 x 70 um bond pad on
TopMetal2, so each port's pin is the TopMetal2 square of every bond pad on its
net: one for a signal, three for each of VDD, VSS, IOVDD and IOVSS. OpenROAD's
``write_abstract_lef`` would give the signal pins on Metal5, where the
finishing stage moves the database's port pins, and the supply pins as the
grid's straps. Metal1 to TopMetal1 are obstructed over the whole die, and
TopMetal2 everywhere except at the openings.

Liberty
-------

The model is written from the func constraints without their
``set_driving_cell``, because a driving cell on a clock port would count its
delay into every arc. Each corner has a session of its own. With several
corners loaded, the model takes the worst corner's value for each arc, so the
fast view would carry the slow clock-to-output and hide hold misses. Input
pins carry setup and hold arcs against the clock pins, and the clock pins their
insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``). Outputs
carry clock-to-output tables over load from 2 to 30 pF.

Two changes are made to the tool's output:

- A forwarded clock (``link0_tx_clk`` to ``link3_tx_clk``, ``host_tx_clk``)
  comes out of the tool with arcs related to its own pin, which no reader
  accepts. It gets one combinational arc from ``clk_tx`` instead, with the rise
  tables of the tool's rising-edge arc and the fall tables of its falling-edge
  arc. The transmit data's output delay is then taken against the forwarded
  clock, as in the SDC.
- The tool leaves on-chip variation out of every arc. A timer applies the SDC's
  derate to the delay arcs when it reads the model, but never to setup and
  hold arcs. Each setup and hold arc therefore grows by the slack that the 5 %
  derate takes from the same arc in the flat design (its input port against
  its clock's edge). The model is meant to be read with the SDC's derate.

The model is then widened wherever it reads above the flat design
(``flow/views_widen.tcl``), because the tool's form leaves two kinds of
figure optimistic:

- A check arc is the data delay from the port plus the check's own time, less
  the capture clock's insertion delay, as for an ordinary setup check, also
  where the flat design times the path under a path delay exception.
  ``rst_n`` is timed against ``clk_core``, and its paths into the other
  domains are crossings under ``set_max_delay -ignore_clock_latency``, which
  leaves that insertion delay out. Read with the same SDC, each of ``rst_n``'s seven setup arcs therefore
  reads above the flat design by its capture clock's insertion delay into the
  reset synchronisers and the SPI registers: 0.90 to 1.91 ns at slow.
- The tool gives each output one arc per clock edge, with the tables of the
  late arrival, and a Liberty arc has one table per transition for early and
  late alike. Early and late analysis of the same path differ even at a
  derate of 1.0: 0.15 ns on the fall of ``host_tx_data[0]`` and 0.03 ns on
  ``spi_miso`` at slow. A hold check on the model then starts from the late
  arrival. On most transmit outputs the clock reconvergence credit that the
  model does not have (0.13 ns at slow) covers the difference; on
  ``host_tx_data[0]``, ``host_tx_data[1]`` and ``spi_miso``, which is
  captured by an input clock and has no such credit, it does not.

The widening times the model as its read-back does: in a netlist of its own,
with the func SDC and its derate. A check arc whose slack is above the flat
design's on the same arc (the figures that the Liberty session records) grows
by the difference. An output whose setup or hold slack is above the flat
design's port figure has the delay table of its worst transition at that
check moved by the difference, divided by the derate that the reader applies
to that table (measured from the model's arrivals as signed off and at a
derate of 1.0). Either gets 1 ps on top, the resolution of the figures the
read-back compares, so that a widened figure reads below the flat design's.
Moving an output's table for hold raises its setup slack on that transition,
so one table cannot serve both checks where both bind on the same transition.
The widening therefore writes each corner as a pair. Both files carry every arc and the
same widened check arcs; the max file has the output tables moved for setup,
the min file those moved for hold. A reader takes the max file for late and
the min file for early analysis (OpenSTA ``read_liberty -max`` and
``read_liberty -min``; in other timers the library pair for maximum and
minimum delay). Read alone for both, the max file is optimistic at hold where
the min file was widened.

The widened figures hold only at the conditions the widening measures: the
func SDC, its derate and its 10 pF load. At a derate of 1.0 the transmit
outputs still read above the flat design's at setup and hold (up to 0.13 ns
at slow, the read-back reports it for the record): the reconvergence credit
that the model lacks, which covers the tables as signed off, is smaller
there. The tool's model before the widening is kept as
``build/views/check/model_CORNER.lib``.

Read-backs
==========

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - View
     - Read by
     - Check
   * - GDS
     - KLayout
     - reads, one top cell, extent covers the LEF outline
   * - LEF
     - OpenROAD
     - read with the database: the outline is the die, every port has a pin
       of its direction, each pin's squares are exactly its bond pads, every
       routing layer is obstructed
   * - netlist with supply pins
     - Yosys
     - every cell's ports exist on its master (port lists taken from the LEF,
       since the kit's Liberty and Verilog models have no supply pins), and
       every cell reaches VDD through a power pin and VSS through a ground pin
   * - netlist without supply pins, SPEF
     - OpenSTA
     - read with each SDC below (the slow SPEF) and by the Liberty sessions
       (each corner's SPEF); a read error fails both, and a warning from the
       parasitics reader fails the Liberty session
   * - SDC by mode
     - OpenSTA
     - on the netlist with the slow parasitics, the worst setup and hold slack
       at every port must equal those of the mode's own constraint file, the
       one that the sign-off configuration names for the mode
   * - Liberty pair by corner
     - OpenSTA
     - the model in a netlist of its own, max file for late and min file for
       early analysis, with the func SDC and its derate,
       against the flat design's worst setup and hold slack at every port at
       that corner with the same SDC; a port where the model's slack is over 5 ps above the
       flat design's fails, because it would hide a miss, while lower slack is
       reported

Logs, the figures compared and each read-back's report are kept in
``build/views/check/``. A read-back that cannot run fails. Every read-back
runs even when another one fails, and the target then fails. ``make views-selftest`` gives each
read-back an empty view, a view cut to half its length and, for the LEF, a
missing file; for the Liberty an empty max file and a min file cut to half,
each with the other file of the pair as written. It also compares the fast
corner's Liberty pair with the slow
corner's figures, where the faster model must show as optimistic (70 port
figures on the closing database), and gives the widening the tool's model cut
to half its length. It passes only when every case fails.

Results on the closing run's database
=====================================

Run R7's database with the parasitics of its sign-off S7. The whole target
took 292 s on two threads from an empty ``build/views/``, and
``make views-selftest`` 55 s after it; the Liberty sessions took 57 s, 55 s
and 63 s (slow, typical, fast), and each widening and Liberty read-back under
a second. The other steps were not timed one by one.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Read-back
     - Result
     - Figures
   * - GDS
     - passes
     - top cell ``beaumaris``, 2872 x 2872 um
   * - LEF
     - passes
     - 74 pins, 82 bond pad squares, 7 layers obstructed
   * - netlist with supply pins
     - passes
     - 69,929 cells
   * - SDC func, shift
     - pass
     - 114 and 128 port figures equal to those of the constraint files
   * - Liberty slow, typical, fast
     - pass
     - 114 port figures, 109 timed, none above the flat design's; at a
       derate of 1.0 (for the record) at most +0.129, +0.080 and +0.056 ns,
       at ``host_tx_data[2]`` hold

Without the widening the same read-back fails at 4, 3 and 4 port figures
(slow, typical, fast). The widening moves the same ten tables at every
corner:

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Arc or output
     - Model above the flat design (slow, typical, fast)
     - Port figure it left optimistic
   * - ``rst_n`` setup, seven arcs (one per capture clock)
     - ``link0_rx_clk`` arc +0.901, +0.577, +0.382 ns; the others up to
       +1.911, +1.219, +0.807 ns (``spi_sclk``)
     - ``rst_n`` setup, at every corner
   * - ``host_tx_data[0]`` hold, fall table
     - +0.014, +0.008, +0.008 ns
     - at every corner
   * - ``host_tx_data[1]`` hold, fall table
     - +0.007, +0.005, +0.007 ns
     - at slow and fast (typical within the read-back's 5 ps)
   * - ``spi_miso`` hold, fall table
     - +0.026, +0.018, +0.016 ns
     - at every corner

The ``clk_tx`` arc of ``rst_n`` grows by 1.632 ns at slow, which is the
insertion delay of ``clk_tx`` at the reset synchroniser's second stage at a
derate of 1.0 (1.63 ns).

The model is also lower than the flat design in places. The transmit outputs
lose the flat design's clock reconvergence credit (up to 0.15 ns at slow). The
host receive data loses up to 6.6 ns of setup slack, because the func SDC
bounds these pins' paths into the scan inputs with a ``set_max_delay`` to
those inner pins, which the model does not have. A model read with the func
SDC therefore reports setup misses on ``host_rx_data`` at slow that the chip
does not have.

Results on run R9
=================

On the database of the closing run R9 with the parasitics of its sign-off
S9, ``make views`` inside ``make signoff`` (one Liberty file per corner, the
version before the pair) read back the GDS, LEF, netlist and SDC views and the
slow Liberty. At the typical and fast corners the widening stopped at
``spi_miso`` and wrote no Liberty. Its test of the other check ran after the
setup move of the rise table (+0.0013 ns) and before the hold move of the fall
table, so it compared with a hold figure not yet widened (53.055 against the
flat design's 53.037 ns at typical, 51.976 against 51.960 ns at fast). The two
checks bound on different transitions, so one file per corner could have held
both; the stop was a fault in the order of that test, not a limit of the model.
The pair needs no such test, since each file moves its tables for one check.

Trial V1: the present target, run by hand on the same database and parasitics
(``make -f flow/views.mk views`` with ``VIEWS_OUT`` in a folder of its own,
two threads, 292 s; ``views-selftest`` after it, 54 s, every case failed as
expected). Every view reads back. The tables moved:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Output, check, file
     - slow
     - typical
     - fast
   * - ``host_tx_data[0]`` hold, fall table, min file
     - -0.0068 ns
     - -0.0067 ns
     - -0.0064 ns
   * - ``spi_miso`` hold, fall table, min file
     - -0.0281 ns
     - -0.0205 ns
     - -0.0176 ns
   * - ``spi_miso`` setup, rise table, max file
     - none
     - +0.0013 ns
     - +0.0013 ns

Seven ``rst_n`` setup arcs are widened in both files at every corner, as on
R7. Read as a pair, each corner gives 114 port figures, 109 timed, none above
the flat design's by over 5 ps; at a derate of 1.0, for the record, at most
+0.110 ns (slow, ``host_tx_data[0]`` hold), +0.071 and +0.052 ns (typical and
fast, ``host_tx_data[4]`` hold).

Results on run R18
==================

On the database of the closing run R18 with the parasitics of its sign-off
S18 (``make views`` inside ``make signoff``), every view reads back (16
read-backs), the three Liberty pairs among them. Read as a pair, each corner
gives 114 port figures, 109 timed, none where the model is optimistic by
over 5 ps. The widening changed 8 and 8 tables at slow, 7 and 8 at typical,
7 and 8 at fast (max and min files). R18's layout differs from R17's in the
placement of the cells on the way to the SRAM pins and everything after.

Results on run R17
==================

On the database of the closing run R17 with the parasitics of its sign-off
S17 (``make views`` inside ``make signoff``), every view reads back (16
read-backs), the three Liberty pairs among them. Read as a pair, each corner
gives 114 port figures, 109 timed, none where the model is optimistic by
over 5 ps. The widening changed 7 and 8 tables at slow, 8 and 8 at typical,
7 and 8 at fast (max and min files). R17's layout is new (the soft reset
isolation in the RTL and the clock tree stage on Metal4's wire figures).

Results on run R14
==================

On the database of the closing run R14 with the parasitics of its sign-off
S14 (``make views`` inside ``make signoff``), every view reads back (16
read-backs), the three Liberty pairs among them, and the widening changed 8
and 8 tables at each corner, as on R13. R14's final database is R13's, so
the timing views are the same; its GDS view carries the fill that keeps
clear of the clock nets and the late nets (``runs/fill_kept_clear.rst``).

Results on run R13
==================

On the database of the closing run R13 with the parasitics of its sign-off
S13 (``make views`` inside ``make signoff``), every view reads back, the
three Liberty pairs among them. The layout is R11's; from R13 on the views
read the flow platform's standard-cell Liberty, as sign-off does. Read as a
pair, each corner gives 114 port figures, 109 timed, none where the model is
optimistic by over 5 ps; at a derate of 1.0, at most +0.117, +0.068 and
+0.041 ns (slow, typical, fast, each ``host_tx_data[1]`` hold). The widening
changed 8 and 8 tables at each corner (max and min files).

Results on run R11
==================

On the database of the closing run R11 with the parasitics of its sign-off
S11 (``make views`` inside ``make signoff``), every view reads back, the
three Liberty pairs among them. Read as a pair, each corner gives 114 port
figures, 109 timed, none above the flat design's by over 5 ps; at a derate of
1.0, at most +0.144, +0.089 and +0.060 ns (slow, typical, fast, each
``host_tx_data[1]`` hold). The widening changed 7 and 8 tables at slow, 8 and
8 at typical, 9 and 9 at fast (max and min files). The table moves were not
listed table by table for R11.

Results on run R10
==================

On the database of the closing run R10 with the parasitics of its sign-off
S10 (``make views`` inside ``make signoff``), every view reads back, the
three Liberty pairs among them. The Liberty sessions took 50, 51 and 52 s
(slow, typical, fast). The output tables moved:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Output, check, file
     - slow
     - typical
     - fast
   * - ``spi_miso`` setup, rise table, max file
     - +0.0013 ns
     - +0.0014 ns
     - none
   * - ``spi_miso`` hold, fall table, min file
     - -0.0277 ns
     - -0.0205 ns
     - -0.0169 ns
   * - ``link1_tx_data[1]`` setup, rise table, max file
     - none
     - none
     - +0.0066 ns
   * - ``link1_tx_data[1]`` hold, fall table, min file
     - none
     - none
     - -0.0036 ns
   * - ``link1_tx_data[2]`` setup, rise table, max file
     - none
     - none
     - +0.0072 ns

Read as a pair, each corner gives 114 port figures, 109 timed, none above the
flat design's by over 5 ps. At a derate of 1.0, for the record, the worst
reads +0.143 ns (slow), +0.089 ns (typical) and +0.059 ns (fast), at the
host transmit outputs' hold.

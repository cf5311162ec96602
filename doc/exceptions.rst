=================
Timing exceptions
=================

beaumaris is timed in two modes. Functional mode (``func``) has eight
asynchronous source clocks and the five forwarded transmit clocks. Scan shift
(``shift``) runs every domain from the ``clk_core`` pad at 25 MHz. Both mode
files source the common file, which sets the board drive and load, the 5 %
OCV derates and the uncertainty. None of those is an exception, and none is
listed below.

The tables list every exception in the constraints and in the chip's
sign-off configuration, with the reason written beside it and the proof,
bench test or sign-off check behind it. The entries marked "ECO 1" came with
the changes after release 1.7 and are now in the chip's configuration; the
``[frozen]`` entry belongs to ECO 1's own configuration, which runs at commit
1cdb7d7 (``eco/README.rst``). Figures are those of sign-off S18 on the
closing run R18 (release 1.7) and SE2 on ECO 1's trial run E6, with the
project's measurements on the same databases. On run R20, which lays out the
changes after release 1.7, sign-off S20 passes ``crossings`` (10 of 10),
``constrained``, ``exceptions``, ``clocks`` and ``sdc``; its other figures are
in ``runs/closing_r20.rst``. Bench tests are named by their ``+test=``
argument. No SVA assertion in the RTL covers an exception.


Constraints
===========

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - exception
     - where
     - written reason
     - proof or assertion
   * - ``set_case_analysis 0`` on ``test_mode``
     - func SDC
     - Functional mode holds the test clock muxes on the functional clocks
       and scan off.
     - This is how the mode is defined, not a path exception. Shift times
       the other value. Every bench test runs with ``test_mode`` low.
       Sign-off ``constrained``, item ``held``, passes in S18 and SE2: no
       reset or inserted enable keeps one value in every mode. The board
       must tie ``test_mode`` low.
   * - ``set_case_analysis 0`` on ``scan_en``
     - func SDC
     - Scan enable is low outside scan shift, so the flops take functional
       data.
     - As for ``test_mode``. Sign-off ``equiv`` compares the final netlist
       with ``scan_en`` and ``test_mode`` at 0 and passes in S18 and SE2.
       The board must tie ``scan_en`` low.
   * - ``set_clock_groups -asynchronous -allow_paths``, eight groups:
       ``clk_tx`` with the five forwarded clocks, ``clk_core``,
       ``link0_rx_clk`` to ``link3_rx_clk``, ``host_rx_clk``,
       ``spi_sclk``
     - func SDC
     - Asynchronous clocks. The groups keep their paths (``-allow_paths``)
       so that the bounds below hold on every crossing.
     - Sign-off ``crossings``: every crossing has a listed scheme and the
       netlist has that scheme's structure. It passes in S18 and in SE2 (10
       of 10). Sign-off ``constrained``, item ``crossings/func``, passes in
       both: every path between clocks is timed or bounded. The bench checks
       data end to end across every crossing (``workload``, ``dr02`` to
       ``dr07``, ``reset_sweep``). ``clk_core`` runs at 8.695 ns against
       10 ns clocks, so the phase between them sweeps during a run. Gray
       coding and the stability of held words are not checked by sign-off,
       and no assertion checks them.
   * - ``set_max_delay -ignore_clock_latency`` on 14 crossings, each way
       between ``clk_core`` and each of ``clk_tx``, the five receive
       clocks and ``spi_sclk``. The bound is the faster clock's period,
       8.695 ns on all 14.
     - func SDC
     - Each crossing carries a Gray pointer, a synchronised toggle with its
       held word, or a reset into a synchroniser. The delay is bounded by
       the faster clock's period, without the clock trees, so that a word
       settles before the far side can sample it.
     - Sign-off ``slack`` times the bound, and S18 and SE2 meet it at every
       corner. At typical and fast the worst path of the design is a
       bounded one, from ``rst_n`` into the SPI port's held registers (S18:
       +2.459 ns and +3.305 ns; the same paths +0.995 ns at slow). The
       crossing structure is proved as for the clock groups above.
   * - ``set_false_path -hold`` on the same 14 crossings
     - func SDC
     - No hold check between unrelated clocks. Hold between unrelated clocks
       has no meaning.
     - Each crossing enters a two-stage synchroniser, or is a word qualified
       by one: sign-off ``crossings``, as above.
   * - ``set_false_path -from rst_n`` to ``RESET_B`` of both stages of every
       ``clk_core`` reset synchroniser (16 pins, 8 synchronisers)
     - func SDC
     - The release of ``rst_n`` is asynchronous to every clock, and resolving
       it is the synchronisers' job. The first stage has a cycle to settle
       while the second takes its D, still 0. Only paths from ``rst_n`` are
       excepted. Those from the reset group flops stay timed.
     - ``scripts/reset_sync_paths.tcl`` (``make
       measure-reset-sync-paths``) shows on the final netlist that the pins
       are exactly the two stages of every ``clk_core`` synchroniser, and
       passes on R18 and on E6 (ECO 1 adds no ``clk_core`` synchroniser).
       Its self-test, with ``tests/cases/reset_sync_extra_pin.sdc``, fails
       as expected. Sign-off ``crossings``, scheme ``reset`` for ``rst_n``,
       passes in S18 and SE2. Bench: ``reset_hard`` at the minimum reset
       length in mid-traffic, ``reset_sweep`` over the cycles of a crossing.
   * - ``set_max_delay -ignore_clock_latency`` of two ``clk_core`` periods
       (17.39 ns) from ``host_rx_clk`` to every ``SCD`` pin
     - func SDC
     - ``host_rx_data`` also drives each chain's first scan pin through the
       delay cells that hold it in shift. With ``scan_en`` low no flop takes
       that pin, so these paths keep a bound of two core periods instead of
       the crossing's one.
     - **No proof of its own.** The argument rests on every ``SCE`` pin
       being driven from ``scan_en`` through buffers only. That is shown by
       ``scripts/shift_paths.tcl`` on the final netlist (R18 and E6), but it
       is checked for the shift false path below, not for this one. No
       bench test drives ``host_rx_data`` with ``scan_en`` low and checks
       the first scan flops. In R18, whose chains ECO 1 keeps, the first
       flop of chain 5 (``u_core.u_host_rx.data_pad[3]``, S18's shift
       timing) is clocked by ``host_rx_clk``, so for that flop the bound
       eases a path inside one clock.
   * - ``set_case_analysis 1`` on ``test_mode``
     - shift SDC
     - Test mode selects ``clk_core`` at every test clock mux and bypasses
       the reset synchronisers.
     - ``scripts/scan_flush.tcl`` (``make measure-scan``) simulates the
       final netlist with ``test_mode`` and ``scan_en`` high, and passes on
       R18 and on E6 through all eight chains. Bench ``contexts`` ends with
       an SPI frame clocked by ``clk_core`` with ``test_mode`` high.
   * - ``set_case_analysis 1`` on ``scan_en``
     - shift SDC
     - Scan enable high shifts the chains.
     - As for ``test_mode`` in shift.
   * - ``set_case_analysis 1`` on ``rst_n``
     - shift SDC
     - The tester holds ``rst_n`` high through scan shift, so that no flop
       clears while the chains shift. Test mode routes ``rst_n`` past the
       reset synchronisers to every flop.
     - The scan flush simulation releases ``rst_n`` in the first shift
       cycle and holds it high throughout. The hold on ``rst_n`` is a rule
       for the test program, and no check covers a tester that breaks it.
   * - ``set_false_path -to`` every flop's ``D`` pin
     - shift SDC
     - With ``scan_en`` high every flop takes its scan input, so no path
       into a D pin captures anything in shift. The scan paths into the
       ``SCD`` pins stay timed.
     - ``scripts/shift_paths.tcl`` (``make measure-shift-paths``) shows on
       the final netlist that every flop is a scan flop whose ``SCE`` comes
       from ``scan_en`` through buffers. It passes on R18, and on E6 with
       none unproved, ECO 1's five new scan flops included. Its self-test,
       with ``test_mode`` named as the scan enable, fails as expected.
       Sign-off ``exceptions`` names this line as needing the project's
       proof.
   * - ``spi_miso`` in shift
     - shift SDC
     - Not excepted. It is an ordinary output against ``clk_core``, with
       the tester's 10 ns strobe.
     - Timed. S18 at slow: +1.563 ns, the worst shift setup path; SE2's
       worst shift setup is +1.563 ns as well. Bench ``contexts`` checks
       ``spi_miso`` in test mode.

Sign-off ``exceptions`` counts 11 exceptions in S18 and in SE2, none without
a reason and none that matches no path, and finds no blanket exception. The
endpoints they cover are 14,782 in S18 and 14,795 in SE2.


Sign-off configuration
======================

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - entry
     - check it narrows
     - written reason
     - proof or assertion
   * - ``[[timing.macro_pin]]`` on ``pad_link*_tx_*/pad``,
       ``pad_host_tx_*/pad`` and ``pad_spi_miso*/pad``: the output pad load
       note
     - ``electrical``
     - The 10 pF board load lies above the 30 mA output pad's Liberty limit
       of 2.6 pF, inside its tables (up to 30 pF).
     - The slow Liberty of ``sg13g2_IOPadOut30mA`` gives ``pad`` a
       ``max_capacitance`` of 2.628 pF and load indices from 2 to 30 pF, so
       10 pF is timed inside the tables. The patterns match the 31 output
       pads (link and host transmit data, frame and clocks, ``spi_miso``)
       and no input pad. Sign-off holds these pins to their tables' range,
       and ``electrical`` passes in S18 and SE2 (19 of 19). The sign-off
       ``sdc`` check holds the 10 pF load (passes in S18 and SE2).
   * - ``[[timing.port]]`` on every port in shift, input and output budgets
       of 0 to 10 ns
     - ``sdc`` (port budgets)
     - Tester timing in scan shift, a quarter of the 40 ns period each way.
     - A budget rather than an exception. The shift SDC sets these delays
       on the data ports, and sign-off ``sdc`` (``input_delay/shift``,
       ``output_delay/shift``) passes in S18 and SE2.
   * - ``[[inserted]]``, with ``scan_en`` and ``test_mode`` held at 0
     - ``equiv``, ``constrained``
     - Scan flops replace the flops after synthesis, and the chains are
       stitched after placement.
     - Equivalence is proved in functional mode only. The scan flush
       simulation covers the shift path of every chain.
   * - ``[[crossing]]`` scheme ``other`` from ``rst_n`` to ``u_core.u_spi.*``
     - ``crossings``
     - ``rst_n`` clears only the SPI registers that outlive a frame (the
       held address, data and write flag; in release 1.7 the request
       toggle too, which now takes the SPI core side's reset); the frame
       registers take it in test mode only. A release that meets a running
       ``spi_sclk`` can disturb only the frame in progress, which the
       specification does not promise to execute, and a request it leaves
       is answered like any other.
     - Sign-off takes the scheme ``other`` on its reason and prints it as
       not verified. Bench ``dr06`` asserts ``rst_n`` in mid-frame and
       checks that the next frame, 100 ns later, works; ``reset_cases``
       sweeps ``rst_n`` over SPI reads and writes and checks each read
       against the register or all ones. ``reset_hard`` makes the first SPI
       access 100 ns after ``rst_n`` rises. Recovery from ``rst_n`` to the
       held SPI registers is timed against the crossing bound (S18 at slow:
       +0.995 ns, ``held_we``).
   * - ``[[crossing]]`` scheme ``other`` from ``held_addr``, ``held_wdata``
       and ``held_we`` of ``u_core.u_spi``
     - ``crossings``
     - A request's address, data and direction are held from before its
       request toggle changes until the core acknowledges it. The core
       takes them only once the synchronised toggle has changed, although
       the SRAM input registers sample them every cycle.
     - Taken on its reason and not verified by sign-off. The bench checks
       register, calendar and flow-table accesses in every test (``dr06``
       register map, ``dr04`` a flow-table write inside the access window).
       No assertion checks that the words stay still while the request is
       open.
   * - ``[[crossing]]`` scheme ``synchroniser`` from
       ``u_core.u_slot_timer.flush_clear`` and each link's ``late_level``,
       ``gated_by`` ``u_core.u_regs.soft_reset[1]``
     - ``crossings``
     - The transmit soft reset (CONTROL[1], a ``clk_core`` register) clears
       both sources asynchronously, so from the edge that sets CONTROL[1]
       the flush request's synchroniser input is held at the raised flush
       and the late level's at none. Both sources stay in reset until after
       CONTROL[1] falls, so the inputs do not change when the gate opens. A
       ``flush_clear`` that rises within a gate delay of that edge can give
       the flush synchroniser a short pulse, which it resolves, and
       ``core_flush`` then drops for at most one core cycle, in which no
       grant is waiting.
     - Sign-off ``crossings`` checks each synchroniser's structure, with
       CONTROL[1] the one signal besides resets and static signals allowed
       to gate its input, and passes in S18 and SE2. ``make
       measure-reset-assert``: the transmit soft reset reaches no running
       register at any of the three corners, on R18 (36 of 36 event and
       corner checks pass) and on E6. Bench ``reset_soft`` and
       ``reset_cases``, the transmit soft reset swept around a slot
       boundary (design review, case R10). No assertion covers the short
       pulse.
   * - ``[[crossing]]`` scheme ``synchroniser`` from
       ``u_core.u_regs.soft_reset[0]`` to
       ``u_core.u_clkrst.u_isolate_tx_sync.*`` (ECO 1)
     - ``crossings``
     - CONTROL[0] raises the transmit queue isolation through a two-stage
       synchroniser on ``clk_tx``, straight from its register. In a core
       soft reset the queues' read sides are cleared only from a ``clk_tx``
       flop one edge after the isolation, and the write pointer's clear,
       which leaves the group flop a core cycle after CONTROL[0], is seen
       on the read side no earlier than the isolation.
     - Sign-off ``crossings`` passes in SE2 (10 of 10), with nothing ahead
       of the first stage; the path into it keeps the ``clk_core`` to
       ``clk_tx`` bound, met in SE2. ``make measure-reset-tx`` on E6 with
       SE2's parasitics: no race end at the three corners. Gate-level
       simulation with SDF delays of E6's netlist (``tests/gate_sdf``, slow
       corner): 90 core soft resets, no fault at the link pins and no
       transmitter register's setup or recovery window violated (design
       review, cases R16, R22 and R23).
   * - ``[[crossing]]`` scheme ``other`` from ``u_core.reset_release_spi``
       to ``u_core.u_spi.request_toggle`` (ECO 1)
     - ``crossings``
     - The request toggle takes the SPI core side's reset, so it stays at 0
       until the core side has left reset. The release is asynchronous to
       ``spi_sclk``. At a request edge inside its recovery window the toggle
       flips or does not, and either is a whole request or none, since the
       held address, data and direction that it announces, which keep
       ``rst_n``, were loaded before.
     - Taken on its reason and printed as not verified in SE2. The recovery
       path keeps the ``clk_core`` to ``spi_sclk`` bound, met in SE2. The
       ECO's bench case ``r13`` (in ``reset_cases``) reads EGRESS nine times
       with ``rst_n`` rising 0.1 to 7.7 core cycles before the 24th
       ``spi_sclk`` edge (all ones before the SPI core side's release, the
       value after it, either between) and makes three calendar shadow
       writes around the 64th edge. It failed on release 1.7's RTL (``make
       eco-fail-first`` at commit 1cdb7d7) and passes on the changed RTL
       (design review, case R13).
   * - the other ``[[crossing]]`` entries, schemes ``synchroniser``,
       ``reset`` and ``qualified`` (pointers, toggles, level flags, reset
       groups, FIFO entries and held words)
     - ``crossings``
     - Each entry's reason: the source goes into a two-stage synchroniser,
       or is stable while a synchronised pointer or toggle announces it.
     - Sign-off checks the structure of each scheme on the netlist and
       passes in S18 and SE2. The stability of the qualified words is left
       to the bench, as for the clock groups.
   * - ``[[allow]]`` latch ``scan_lockup_*``
     - ``structure``
     - A lockup latch where a scan chain passes from one clock domain to the
       next.
     - The scan flush simulation shifts through every listed latch, on R18
       and on E6.
   * - ``[frozen]`` with its ``except`` list (ECO 1's configuration only)
     - ``frozen``
     - The placement keeps every cell of release 1.7 where it stands but
       those that the functional patch leaves without a load, and the clock
       tree keeps its cells, places and sinks but for the five new
       ``clk_tx`` registers of the transmit queue isolation, which join
       existing leaves.
     - The list is generated from the edit list by
       ``eco/eco_frozen_except.py``: 442 cells removed, 5 registers added.
       Sign-off ``frozen`` passes in SE2 (7 of 7), with those cells listed.
       The function of the changed layout is covered by ``equiv`` (the
       final netlist against the patched RTL and its synthesis) and the
       bench on the final netlist, both passing in SE2.


Exceptions used by the flow only
================================

Global route sets ``set_false_path -hold`` to ``link*_tx_data*``,
``host_tx_data*`` and ``host_tx_frame`` in its repair session. The ECO stage
and the repair on the final routes set it and ``set_false_path -setup`` to
the same pins, and so do ECO 1's repair, route and route check sessions. The
reason is written in the scripts. With two corners in one session, a
generated clock's latency mixes them, so the flow reads hold and setup
misses at these pins that sign-off does not see when it times one corner at
a time, and the resizer would spend its effort there. Neither false path is
in the constraints that are handed off. Sign-off times hold and setup at
these outputs at every corner. S18 meets hold there with +1.619 ns at slow,
+0.774 ns typical and +0.369 ns fast, and setup with +1.130 ns at slow, and
SE2 meets every corner.

The repair stages also release the case analysis on ``test_mode`` and
``scan_en`` while they repair slew and capacitance, then set it again. This
times more paths, not fewer, so it is not an exception.


Open points
===========

* The bound of two core periods to the ``SCD`` pins has no check of its
  own. For chain 5 it eases a path inside ``host_rx_clk``.
* Gray coding, the stability of held and qualified words, and the SPI
  ``other`` crossings (ECO 1's request toggle reset among them) are covered
  only by the bench's end-to-end checks.
* No assertion covers the short pulse that the gated flush synchroniser
  input can take; it rests on the written reason.

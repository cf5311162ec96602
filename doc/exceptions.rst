=================
Timing exceptions
=================

beaumaris is timed in two modes. Functional mode (``func``) has eight
asynchronous source clocks and the five forwarded transmit clocks. Scan shift
(``shift``) runs every domain from the ``clk_core`` pad at 25 MHz. Both mode
files source the common file, which sets the board drive and load, the 5 %
OCV derates and the uncertainty. None of those is an exception, and none is
listed below.

The tables list every exception in the constraints and in the sign-off
configuration, with the reason written beside it and the proof, bench test
or sign-off check behind it. Figures are from the closing run R4 and its
sign-off run S4. The constraints and the sign-off configuration have not
changed since R4, except for the crossing entry noted below. Bench tests are
named by their ``+test=`` argument. No SVA assertion in the RTL covers an
exception.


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
       Sign-off ``constrained``, item ``held``, passes in S4: no reset or
       inserted enable keeps one value in every mode. The board must tie
       ``test_mode`` low.
   * - ``set_case_analysis 0`` on ``scan_en``
     - func SDC
     - Scan enable is low outside scan shift, so the flops take functional
       data.
     - As for ``test_mode``. Sign-off ``equiv`` compares the final netlist
       with ``scan_en`` and ``test_mode`` at 0 and passes in S4 (11132
       registers). The board must tie ``scan_en`` low.
   * - ``set_clock_groups -asynchronous -allow_paths``, eight groups:
       ``clk_tx`` with the five forwarded clocks, ``clk_core``,
       ``link0_rx_clk`` to ``link3_rx_clk``, ``host_rx_clk``,
       ``spi_sclk``
     - func SDC
     - Asynchronous clocks. The groups keep their paths (``-allow_paths``)
       so that the bounds below hold on every crossing.
     - Sign-off ``crossings``: every crossing has a listed scheme and the
       netlist has that scheme's structure. S4 found one crossing not
       listed (the host transmit FIFO's merged ``wr_bin[4]``). It has been
       listed since, and the check passes on R4's netlist. Sign-off
       ``constrained``, item ``crossings/func``, passes in S4: every path
       between clocks is timed or bounded. The bench checks data end to end
       across every crossing (``workload``, ``dr02`` to ``dr07``,
       ``reset_sweep``). ``clk_core`` runs at 8.695 ns against 10 ns clocks,
       so the phase between them sweeps during a run. Gray coding and the
       stability of held words are not checked by sign-off, and no
       assertion checks them.
   * - ``set_max_delay -ignore_clock_latency`` on 14 crossings, each way
       between ``clk_core`` and each of ``clk_tx``, the five receive
       clocks and ``spi_sclk``. The bound is the faster clock's period,
       8.695 ns on all 14.
     - func SDC
     - Each crossing carries a Gray pointer, a synchronised toggle with its
       held word, or a reset into a synchroniser. The delay is bounded by
       the faster clock's period, without the clock trees, so that a word
       settles before the far side can sample it.
     - Sign-off ``slack`` times the bound. S4 misses it at the slow corner
       on ``spi_sclk`` to ``clk_core`` paths from
       ``u_core.u_spi.held_addr[0]`` into ``u_core.u_spi.held_rdata`` and
       ``u_core.u_regs.soft_count``, worst -0.321 ns (five paths in the
       report's path-delay group). The pending row for setup at the slow
       corner names only the egress queue manager's paths. The crossing
       structure is proved as for the clock groups above.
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
       are exactly the two stages of every ``clk_core`` synchroniser. R4:
       16 pins, 8 synchronisers, 0 faults. Its self-test, with
       ``tests/cases/reset_sync_extra_pin.sdc``, fails as expected.
       Sign-off ``crossings``, scheme ``reset`` for ``rst_n``, passes in S4
       (56 crossings). Bench: ``reset_hard`` at the minimum reset length
       in mid-traffic, ``reset_sweep`` over the cycles of a crossing.
   * - ``set_max_delay -ignore_clock_latency`` of two ``clk_core`` periods
       (17.39 ns) from ``host_rx_clk`` to every ``SCD`` pin
     - func SDC
     - ``host_rx_data`` also drives each chain's first scan pin through the
       delay cells that hold it in shift. With ``scan_en`` low no flop takes
       that pin, so these paths keep a bound of two core periods instead of
       the crossing's one.
     - **No proof of its own.** The argument rests on every ``SCE`` pin
       being driven from ``scan_en`` through buffers only. That is shown by
       ``scripts/shift_paths.tcl`` on the final netlist (R4: 11128 of 11128
       flops), but it is checked for the shift false path below, not for
       this one. No bench test drives ``host_rx_data`` with ``scan_en``
       low and checks the first scan flops. The first flop of chain 5
       (``u_core.u_host_rx.data_pad[2]``) is clocked by ``host_rx_clk``, so
       for that flop the bound eases a path inside one clock.
   * - ``set_case_analysis 1`` on ``test_mode``
     - shift SDC
     - Test mode selects ``clk_core`` at every test clock mux and bypasses
       the reset synchronisers.
     - ``scripts/scan_flush.tcl`` (``make measure-scan``) simulates the
       final netlist with ``test_mode`` and ``scan_en`` high. R4: 8 chains,
       2846 cycles at 40 ns, every pattern bit and chain end correct. Bench
       ``contexts`` ends with an SPI frame clocked by ``clk_core`` with
       ``test_mode`` high.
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
       cycle and holds it high throughout. The hold on ``rst_n`` is a rule for the
       test program, and no check covers a tester that breaks it.
   * - ``set_false_path -to`` every flop's ``D`` pin
     - shift SDC
     - With ``scan_en`` high every flop takes its scan input, so no path
       into a D pin captures anything in shift. The scan paths into the
       ``SCD`` pins stay timed.
     - ``scripts/shift_paths.tcl`` (``make measure-shift-paths``) shows on
       the final netlist that every flop is a scan flop whose ``SCE`` comes
       from ``scan_en`` through buffers. R4: 11128 ``D`` pins, all proved.
       Its self-test, with ``test_mode`` named as the scan enable, fails as
       expected. Sign-off ``exceptions`` names this line as needing the
       project's proof.
   * - ``spi_miso`` in shift
     - shift SDC
     - Not excepted. It is an ordinary output against ``clk_core``, with
       the tester's 10 ns strobe.
     - Timed. S4 at slow: output setup +1.377 ns. Bench ``contexts``
       checks ``spi_miso`` in test mode.

Sign-off ``exceptions`` counts 11 exceptions in S4, none without a reason
and none that matches no path. It finds no blanket exception.


Sign-off configuration
======================

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - entry
     - check it narrows
     - written reason
     - proof or assertion
   * - ``[[timing.macro_pin]]`` on ``pad_*/pad``: the output pad load note
     - ``electrical``
     - The 10 pF board load lies above the 30 mA output pad's Liberty limit
       of 2.6 pF, inside its tables (up to 30 pF).
     - The slow Liberty of ``sg13g2_IOPadOut30mA`` gives ``pad`` a
       ``max_capacitance`` of 2.628 pF and load indices from 2 to 30 pF, so
       10 pF is timed inside the tables. The sign-off ``sdc`` check holds
       the 10 pF load (passes in S4). **Broader than its reason:** the
       pattern also matches the 39 input pads. S4 notes 70 listed pad pins,
       whose slew is not judged.
   * - ``[[timing.port]]`` on every port in shift, input and output budgets
       of 0 to 10 ns
     - ``sdc`` (port budgets)
     - Tester timing in scan shift, a quarter of the 40 ns period each way.
     - A budget rather than an exception. The shift SDC sets these delays
       on the data ports, and sign-off ``sdc`` (``input_delay/shift``,
       ``output_delay/shift``) passes in S4.
   * - ``[[inserted]]``, with ``scan_en`` and ``test_mode`` held at 0
     - ``equiv``, ``constrained``
     - Scan flops replace the flops after synthesis, and the chains are
       stitched after placement.
     - Equivalence is proved in functional mode only. The scan flush
       simulation covers the shift path of every chain.
   * - ``[[crossing]]`` scheme ``other`` from ``rst_n`` to ``u_core.u_spi.*``
     - ``crossings``
     - ``rst_n`` clears only the SPI registers that outlive a frame (the
       request toggle and the held address, data and write flag); the frame
       registers take it in test mode only. A release that meets a running
       ``spi_sclk`` can disturb only the frame in progress, which the
       specification does not promise to execute, and a request it leaves is
       answered like any other.
     - Listed and not verified by sign-off (its note in S4). Bench ``dr06``
       asserts ``rst_n`` in mid-frame and checks that the next frame, 100 ns
       later, works; ``reset_cases`` sweeps ``rst_n`` over SPI reads and
       writes and checks each read against the register or all ones. ``reset_hard``
       makes the first SPI access 100 ns after ``rst_n`` rises. Recovery
       from ``rst_n`` to the SPI flops is still timed (S4 slow: +0.038 ns).
   * - ``[[crossing]]`` scheme ``other`` from ``held_addr``, ``held_wdata``
       and ``held_we`` of ``u_core.u_spi``
     - ``crossings``
     - A request's address, data and direction are held from before its
       request toggle changes until the core acknowledges it. The core
       takes them only once the synchronised toggle has changed.
     - Listed and not verified by sign-off. The bench checks register,
       calendar and flow-table accesses in every test (``dr06`` register
       map, ``dr04`` a flow-table write inside the access window). No
       assertion checks that the words stay still while the request is
       open.
   * - ``[[crossing]]`` schemes ``synchroniser``, ``reset`` and
       ``qualified`` (pointers, toggles, level flags, reset groups, FIFO
       entries and held words)
     - ``crossings``
     - Each entry's reason: the source goes into a two-stage synchroniser,
       or is stable while a synchronised pointer or toggle announces it.
     - Sign-off checks the structure of each scheme on the netlist and
       passes on R4's netlist, with ``wr_bin[4]`` listed since S4. The
       stability of the qualified words is left to the bench, as for the
       clock groups.
   * - ``[[allow]]`` latch ``scan_lockup_*``
     - ``structure``
     - A lockup latch where a scan chain passes from one clock domain to the
       next.
     - Seven listed latches in S4. The scan flush simulation shifts through
       all of them.


Exceptions used by the flow only
================================

Global route, the ECO stage (repair on extracted wires) and the repair on
the final routes set
``set_false_path -hold`` to ``link*_tx_data*``, ``host_tx_data*`` and
``host_tx_frame`` in their repair sessions. The reason is written in both
scripts. With two corners in one session, a generated clock's latency mixes
them, so the flow reads hold misses at these pins that sign-off does not
see when it times one corner at a time. The ECO stage and the repair on the final routes also set
``set_false_path -setup`` to the same pins, since their setup is read the
same mixed way (-2.3 ns in the closing run's flow, met at sign-off) and the
resizer spent its effort there. Neither false path is in the constraints
that are handed off. Sign-off times hold at these outputs at
every corner, and S4 meets it: +1.209 ns at slow, +0.539 ns typical,
+0.212 ns fast.

The repair stages also release the case analysis on ``test_mode`` and
``scan_en`` while they repair slew and capacitance, then set it again. This
times more paths, not fewer, so it is not an exception.


Open points
===========

* The crossing bound from ``spi_sclk`` to ``clk_core`` is missed in S4 by
  up to 0.321 ns, and the pending row for setup does not name it.
* The bound of two core periods to the ``SCD`` pins has no check of its
  own. For chain 5 it eases a path inside ``host_rx_clk``.
* Gray coding, the stability of held and qualified words, and the SPI
  ``other`` crossings are covered only by the bench's end-to-end checks.

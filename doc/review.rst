============
Review table
============

The design review of the first plan worked concrete cases through it and
found twelve faults, DR-01 to DR-12, and each fix is part of the plan. For
each finding the table gives a short summary, the testbench run or flow run
that must show it closed, and the result. Testbench runs are named by their
plusargs. A result stays open until that run has passed on the final design.

.. list-table::
   :header-rows: 1
   :widths: 8 44 32 16

   * - ID
     - finding
     - closed by
     - result
   * - DR-01
     - Cells left in the wrong slot: the engine runs ahead of the transmit
       slots, restarts at entry 0 after a reset, and a swap at the transmit
       boundary takes the first entries of the new cycle from the old copy.
       Fixed by slot tags on every grant, a start at the timer's slot plus
       LEAD, a swap at the engine's wrap, and clearing the transmit side on a
       reset.
     - ``+test=workload`` (every transmitted cell checked against the
       calendar copy of its cycle, swap armed inside the lead window at
       timer slot 509, core soft reset mid-cycle, ``clk_tx`` soft reset
       mid-cell)
     - passes (commit ac9dc72, and on the final netlist in run S2's gate
       simulation); the case of an engine restart that passes entry 0 with a
       swap armed is not tested
   * - DR-02
     - Interleaved cells of two long frames in one egress queue would deadlock
       the host port or splice frames. Fixed by reassembly contexts, linking a
       frame into its queue when its last cell arrives, one release test per
       frame and back-to-back sending.
     - ``+test=dr02``
     - passes (commit b13112f)
   * - DR-03
     - Fabric time differs between cards reset at different times, so one
       card's stamps look far ahead at another. Fixed by loading the cycle
       count over SPI at a ``cycle_start``, clearing time only on ``rst_n``,
       and releasing at once while time is not valid.
     - ``+test=dr03``
     - passes (commit b13112f)
   * - DR-04
     - Flow-table read-modify-writes lose updates when several cells of one
       flow, or an SPI write, meet in the pipeline. Fixed by masked writes per
       field in one in-order access pipeline with same-address forwarding.
     - ``+test=dr04``; ``make model`` (flow-table pipeline model)
     - passes (commit b13112f); the model passes (207,032 states)
   * - DR-05
     - Sequence numbers kept per queue but checked per flow, and numbers taken
       by cells dropped at admission, leave gaps that hold every cell until
       the time-out. Fixed by per-flow numbers, taken only by enqueued cells,
       and an abort cell after a refused cell.
     - ``+test=dr05``
     - passes (commit b13112f)
   * - DR-06
     - The SPI domain's reset can't be released by its own clock, so the first
       command decodes late and an SPI soft reset never clears. Fixed by
       holding the frame logic in reset while ``spi_cs_n`` is high and
       applying ``rst_n`` and the soft reset on the core side.
     - ``+test=dr06``
     - passes (commit b13112f)
   * - DR-07
     - A stopped receive clock leaves a partial cell that the next partner's
       nibbles complete, and a runt edge can break the queue's write pointer.
       Fixed by a clock monitor per receive clock that discards the partial
       cell, forces a hunt and holds the path in reset until the clock has
       run 64 cycles.
     - ``+test=dr07``
     - passes (commit b13112f)
   * - DR-08
     - The pad ring did not fit the die: 24 pads on a side with room for 22.
       Fixed by a die of about 2.7 mm with 25 sites a side, resized from the
       first synthesis.
     - floorplan stage: pad sites used per side, failing when a side or the
       core does not fit
     - passes on the final layout (run R2: 27 sites a side, 24, 24, 23 and
       11 used; die 2812 um)
   * - DR-09
     - Macro rows were wider than the core and the calendar row covered the
       clock gap. Fixed by letting halos lie in the I/O bands and placing the
       calendar macros on either side of the north-centre gap.
     - macro placement check: halos, gaps and keep-out, failing on an overlap
     - passes on the final layout (run R2's macro stage: no overlap; sign-off
       macros check 15 of 15 in run S2)
   * - DR-10
     - Wide buses had to cross macro rows that block every vertical layer.
       Fixed by grouping the macros by data flow, ingress north and egress
       south, so only queue words cross a row.
     - global route with no overflow; report of the nets crossing each macro
       row
     - passes (run R2: no overflow on any layer, Metal2 at 34 %); crossing
       the rows: 5 signal nets at the calendar row, 355 at the cell buffers,
       291 at the upper banks, 444 beside the flow table, 98 at the lower
       banks
   * - DR-11
     - An early clock tap for the ``cycle_start`` register failed the port
       skew check. Fixed by capturing ``rst_n`` and ``cycle_start`` at the
       balanced latency and meeting their hold with delay on the data side.
     - sign-off skew at port registers; hold at the slow and fast corners
     - ``rst_n`` and ``cycle_start`` pass (no port-skew or hold miss at
       them in run S2); open for the transmit port registers, 0.53 ns from
       their clock's mean (limit 0.5), and the SPI output flop in shift
   * - DR-12
     - Utilisation was defined apart from the sign-off figure, so a 53 % plan
       would read 51.7 %. Fixed by counting standard cells (no fill or decap)
       plus SRAMs over the whole core, keep-out included.
     - project utilisation script on the final database against sign-off's
       ``utilisation_pct``
     - the definitions agree (55.39 % both, run S2 on R2); the figure itself
       misses the 53 % plan, since the tree, repairs and delay cells grew the
       cells by 26 % where the floorplan allowed 15 %

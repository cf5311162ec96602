=========================
Synthesis and N_FQ sizing
=========================

The first synthesis of the whole chip (``flow/synth.tcl``: ``read_slang``,
flat ``synth``, ``dfflibmap`` and ABC's delay script at 8.695 ns against the
slow Liberty) was run at the planned ``N_FQ`` of 64 and again at the smallest
allowed value, 32, on the RTL of commit 7fdd6f8. ``synth_cells.txt`` counts
cells without pads, SRAMs, buffers and ties:

.. list-table::
   :header-rows: 1

   * - ``N_FQ``
     - logic cells
     - flip-flops
     - ABC buffers
   * - 64
     - 50,123
     - 11,347
     - 51,854
   * - 32
     - 44,378
     - 10,486
     - 11,064

Each scheduled queue costs about 180 cells, so 31,000 cells would need a
negative ``N_FQ``: the design outside the queues is about 38,600 cells. We set
``N_FQ`` to 32, the allowed value nearest the estimate, and recorded the
excess in the design plan (section N_FQ sizing). The flip-flop storage the
plan keeps in flops (ingress next pointers and queue state, reassembly
contexts and bitmaps, fetch word buffers, link FIFOs) is most of it.

At commit baf1713 the same script gives 46,202 logic cells and 10,441
flip-flops at ``N_FQ`` = 32: the 332 clock gates on the ingress queue fields
became plain enables (their enable muxes count as logic), and two pipeline
registers were added for timing.

Not run: a synthesis at any other value between 32 and 128.

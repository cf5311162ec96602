=============
Design review
=============

A second review of the plan found six failing cases, each shown by a concrete
sequence. The fixes are part of the interface specification, and each case
has a testbench run that covers it. Every run named below passes at commit
b13112f, so each fix holds in the design as built. The findings of the first review, DR-01
to DR-12, are in the review table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With every ingress queue empty the engine wrote no grants, so its
       grant queues never filled and nothing held it back. It ran more than a
       cycle ahead, the slot tag (slot and cycle parity) of its next grant
       named an earlier cycle, and the cell went out a cycle early.
     - high
     - The engine stalls at LEAD = 4 slots ahead of the core's copy of the
       slot timer, whether or not it wrote grants.
     - ``+test=workload``
   * - 2
     - Frames that never complete (last cell lost, or a cell refused for want
       of a bank cell) kept their cells. A link's bank filled, every later
       cell on that link was dropped, and the link carried nothing more.
     - high
     - A cell that can't be stored, or is lost, discards its whole frame and
       frees its cells and context. A context that gets no cell for
       an EGRESS time-out (reset 1.14 ms) is discarded the same way.
     - ``+test=dr02``
   * - 3
     - A card whose fabric time was not yet loaded sent stamps counted from
       its reset. At a card with valid time those stamps lay far in the
       future, and the frame at the head of an egress queue blocked every
       frame behind it.
     - high
     - Each cell carries a stamp-valid bit, and a frame whose stamp is not
       valid is released at once.
     - ``+test=dr03``
   * - 4
     - A payload that repeats with a period of 128 nibbles and contains the
       framing pattern let the deframer lock on a false boundary and commit
       wrong cells.
     - high
     - A self-synchronous scrambler, x^58 + x^39 + 1, covers every nibble but
       the framing nibble, and lock needs 8 consecutive headers.
     - ``+test=dr07``
   * - 5
     - A link whose grants ran behind their slots (after ``cycle_start``
       moved the timer, or after a stall) dropped its head cell in every slot,
       because each following cell was late as well.
     - high
     - On a timer move or a late head cell the transmit side clears its grant
       and transmit queues at a slot boundary, releases the reservations and
       restarts the engine at the current slot plus LEAD.
     - ``+test=workload``
   * - 6
     - A core reset in mid-cell cut the cell, and the far end committed it on
       the next header, so a corrupted frame reached its host.
     - medium
     - The sender fills a cut cell with zeros and sends the broken pattern in
       the next header. The receiver commits a cell only on the next good
       header and discards it on a broken or missing one.
     - ``+test=dr07``, ``+test=reset_soft``

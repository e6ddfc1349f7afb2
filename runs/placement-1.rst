Placement check on the top's row stack
======================================

The sign-off legality check stopped with an internal range error on every
top layout since the port buffer strip (``top-6`` to ``top-8``)::

    RESULT 1 vector::_M_range_check: __n (which is 415) >= this->size() (which is 310)

Cause
-----

The floorplan removed the top's rows across the whole height of the quads,
channels included. The final layout of ``top-8`` then held 308 row levels:
the strip under the quads, a gap from 4.05 um to 111.24 um, and the band.
The check indexes rows by their level from the bottom of the core, so a
cell in the band (level 415) fell outside the 310 levels that it had
counted. Rows added in one channel of the same ``top-8`` layout (396 rows,
no cells) closed the gap, and the same ``check_placement -verbose`` then
passed. The gap, not the layout, tripped the check, so the ``tool:`` row
was not a fault of the command that the design could not avoid.

Fix and attempts
----------------

The rows now stay whole and are cut only at the quads and their halos.
Three ways to keep the channels free of cells were built in turn:

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
   * - hard blockages over the whole channels
     - the tap cells that the tapper put in the channel rows lay under the
       blockages, and the flow's own legality check failed
       (``DPL-0033``, 2,376 fixed cells under a blockage)
   * - soft blockages over the whole channels
     - placement repair strung buffers up the channels: ``core_tx_valid_0``
       ran from its pin at x = 32 um east to the channel at 135 um, up it
       and back, and ``clk_core`` ended the tree stage at -194.6 ps
   * - taps taken out of the channels, hard blockages
     - the flow passed, but the early sign-off run judged 5.0% of the rows
       over 30 um from a tap (at most 2%)
   * - taps kept at both ends of each channel row, hard blockage between
       them, fill taken back out of it (kept)
     - the channel rows hold their taps only

Result
------

``top-9`` passes the sign-off placement check (run ``sot-pt``, 4 of 4
items), and its flow reaches detailed placement at +9.7 ps, where ``top-7``
reached +20.8 ps with the old rows. The pending row
``hankora_pcs:placement`` is gone. The last attempt's layout was built in
CI run ``ci-7``; its early run is the check of the tapped rows.

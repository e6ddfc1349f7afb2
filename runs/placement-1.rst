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
   * - taps taken out of the channels, hard blockages (kept)
     - the flow passes, but the early sign-off run judges 5.0% of the rows
       over 30 um from a tap (at most 2%)
   * - taps kept at both ends of each channel row, hard blockage between
       them, fill taken back out of it
     - the early check passes, but the placement that followed routed at
       -124.7 ps on 270 endpoints (``top-11``, CI run ``ci-7``), against
       -50.8 ps on 32 with the channel rows empty (``top-12``)

Result
------

``top-9`` passes the sign-off placement check (run ``sot-pt``, 4 of 4
items), and the pending row ``hankora_pcs:placement`` is gone. The channel
rows stay empty, without taps, in ``top-12``. No cell lies in them, so the
whole run's check of cells against taps passes, but the early check counts
the rows themselves, and ``early-top`` is listed in ``signoff/pending`` with
that reason. The difference in routed setup between the two channel
variants looks like placement and repair taking another course after a
small change of the floorplan rather than an effect of the channels: the
worst paths of ``top-11`` are the clock gate enables of the steering across
the band, which pass no channel. That was read from the paths, not tested.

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
passed. The gap in the row stack, on a legal layout, trips the check, and
a design can only avoid it by keeping rows where it wants no cells.

Fix and attempts
----------------

Rows kept whole and cut only at the quads and their halos were tried, with
four ways to keep the channels free of cells:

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
   * - taps taken out of the channels, hard blockages (``top-9``)
     - the flow passes, but the early sign-off run judges 5.0% of the rows
       over 30 um from a tap (at most 2%)
   * - taps kept at both ends of each channel row, hard blockage between
       them, fill taken back out of it
     - the early check passes, but the placement that followed routed at
       -124.7 ps on 270 endpoints (``top-11``, CI run ``ci-7``), against
       -50.8 ps on 31 with the original rows (``top-12``)

Result
------

``top-9``, with empty channel rows, passed the sign-off placement check
(run ``sot-pt``, 4 of 4 items). Its early form judges the rows themselves
and would count the empty channel rows as untapped; with their taps kept
(``top-11``) that passed too. Neither layout met timing as well as the
original floorplan, and a revert to that floorplan (commit ``b138796``,
whose message calls it a return to the empty channel rows, wrongly: it
restored the rows cut across the whole height) gave ``top-12``, the best
layout of the session (-50.8 ps on 31 endpoints routed, +9.5 ps after the
ECO). On ``top-12`` the whole run's legality check stops with the range
error again (run ``sot-12``: index 416 into 310 rows).

The layout is legal, as the flow's own check says, and the check's fault
is its assumption that rows form one stack without a gap. The pending row
``hankora_pcs:placement`` is therefore back, as a fault of the command,
with what was tried. The difference in routed setup between the floorplan
variants looks like placement and repair taking another course after a
small change rather than an effect of the channels: the worst paths of
``top-11`` are the clock gate enables of the steering across the band,
which pass no channel. That was read from the paths, not tested.

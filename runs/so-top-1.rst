First whole sign-off of the top
===============================

The sign-off command ran whole on the top (``signoff run
signoff/hankora_pcs.toml -j 6 --record``, run ``so-top-1``) in the clean
checkout of ``so-quad-2`` (commit ``b129959``), on the top layout that
``checks-2`` also read: the flow of that commit with the tree stage's
port-buffer fix, without the lane column guides, ending at -9.3 ps on two
endpoints after the ECO. The quads enter as their own Liberty views and
LEF. The run shared the machine with a CI dry run and two layout runs.

Results as far as the run had come when this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and misses
   * - lock, design, placement, grid, macros, corners
     - pass
     -
   * - size
     - one item fails
     - the pending row for the top's size had nothing left to hold, since
       the top's own logic is within the configuration's bar; the row is
       gone
   * - structure
     - 5 of 6
     - 23 unread AXI write data bits (7, 12 to 31, strobes 2 and 3), now
       allowed with their reason
   * - crossings
     - 6 of 7
     - the scan entry named the quads' scan outputs, which are no source;
       now only the scan inputs
   * - equiv, rtl, lvs, parasitics
     - pass
     - LVS traces metal and vias to the cell and macro pins
   * - coverage
     - 3 of 3
     -
   * - power, gatesim, routing
     - pass
     - 22 of 22 gate-level items; each quad counts with the 12.16 mW of
       its own run
   * - ir
     - 0 of 2
     - static drop 2.46% on VDD (15.5 mV) and 2.41% on VSS against 1.5%,
       worst at the SRAM of lane 15 at the east end of the band, with the
       supply over 26 pin shapes on M9 (listed)
   * - bench
     - 23 of 23
     -
   * - electrical
     - 18 of 19
     - 516 PHY and clock ports meet a quad pin with no buffer between
       (listed)
   * - slack
     - 67 of 72
     - setup -18.7 ps on 3 endpoints at SS in ``pcie`` and ``kr``
       (``core_tx_data_10[42]`` into ``g_tx_port[10].data_q``); hold in
       ``shift`` -129.3 ps at SS, -87.9 at TT and -62.3 at FF on 10
       endpoints, from ``scan_in_11`` into the first register of a chain
       (listed)

The slack and electrical misses stand in ``signoff/pending`` with these
figures. The structure, crossings and size findings were mended in the
configuration by commit ``be8ca43`` and have not run again.

The hold misses in ``shift`` are the top's own scan inputs: the top's flow
does not time ``shift``, so its hold repair never saw them. The setup misses
start at core transmit inputs whose budget of 370 ps leaves the climb from
the south edge to the band too little time.

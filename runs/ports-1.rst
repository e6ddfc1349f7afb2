Port references at the pins
===========================

The specification now counts PHY words from the PHY clock of their quad at
the pin, AXI4-Lite from ``clk_cfg_out`` at its pin, and core lane words
from the mean ``clk_core`` arrival at the top's own registers.

Cause of the old misses
-----------------------

With the PHY budgets on the mean arrival at the port registers, the flow
added a second check against the pin clock to make hold repair delay the
receive words. Flat timing then counted the input budget from the mean and
the hold delay on top of it, and missed ``pma_pcie`` by 21.0 ps on 64
receive words of each quad (``checks-5``). The flat ``clk_core`` miss on
``core_tx`` inputs (-4.8 ps) came from a mean that counted the quads'
registers too, 6 ps later than the top's own.

Fix
---

- The top times ``phy_*`` against ``pma_<rate>_<q>`` at its pin and
  ``s_axi_*`` against ``clk_cfg_out`` at its pin, which now has
  ``clk_cfg``'s uncertainty.
- The quad derives its window from the top's paths (review case PR-1).
  ``make phy-paths`` measured them on ``top-8``:

  .. list-table::
     :header-rows: 1

     * - corner
       - receive d
       - transmit d
       - PHY clock c
       - quad inputs (PCIe)
       - quad output delay (PCIe)
     * - SS
       - 18.8 to 25.7 ps
       - 24.7 to 30.0 ps
       - 28.1 to 33.0 ps
       - -14.2 to 347.6 ps
       - 413.0 ps
     * - FF
       - 10.3 to 12.9 ps
       - 12.6 to 16.1 ps
       - 16.1 to 18.7 ps
       - -8.4 to 346.8 ps
       - 384.8 ps

- Flat timing takes the core words' reference from the top's own
  registers, as sign-off does with the quads as macros.

Results
-------

``quad-9`` (commit ``81c046e``) at its own pins, from the final layout:
the receive registers take the clock at 286.4 ps (SS) and 170.8 ps (FF)
after the pin, and each receive bit carries about 239 ps of buffers at FF
(463 ps at SS). Receive hold is met by 56.7 ps at FF and receive setup by
147.9 ps at SS; transmit setup is met by 69.2 ps at SS with the 413.0 ps
output delay (review case PR-2). The quad's sign-off slack check passed
all 57 items on the same layout (run ``soq-timing``, stopped after its
slack, electrical, parasitics and corner checks when the flow was changed).

.. list-table::
   :header-rows: 1

   * - check
     - ``checks-5`` (``top-8``)
     - ``checks-6`` (``top-9``)
     - ``checks-7`` (``top-12``)
   * - flat ``pma_pcie_<q>`` setup, SS
     - -21.0 ps (64 in each quad)
     - +27.7 ps
     - +44.0 ps
   * - flat ``pma_kr_<q>`` setup, SS (``kr``)
     -
     - +427.4 ps
     -
   * - flat AXI4-Lite (``clk_cfg_out``), SS, setup / hold
     -
     - +122.3 ps / +210.7 ps
     - +140.9 ps / +232.2 ps
   * - flat ``clk_core`` setup, SS
     - -4.8 ps (29)
     - -15.9 ps (74, ``core_tx`` inputs; see the record of the top's setup)
     - +7.7 ps
   * - flat hold, FF
     - +9.2 ps
     - +9.6 ps
     - +10.4 ps

The integration notes still state the old references in places; they are
rewritten with the hand-off.

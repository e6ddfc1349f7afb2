Top level with per-lane reset copies
====================================

Commit ``4faf0a0`` gave every lane column of the top its own copy of the core
reset register, and the routing stage now extracts parasitics for timing
(coupling capacitance as grounded load). Both levels were rebuilt from a clean
build folder with eight threads (runs ``quad-2`` and ``top-2``).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - ``clk_core`` WNS (ps)
     - failing endpoints
     - hold WNS (ps)
     - router DRC
     - utilization
   * - ``quad-1``
     - quad
     - +23.3
     - 0
     - +6.3
     - 0
     - 72%
   * - ``quad-2``
     - quad
     - +44.3
     - 0
     - +19.9
     - 0
     - 73%
   * - ``top-1``
     - top
     - -113.1
     - 683
     - -235.2
     - 0
     - 79%
   * - ``top-2``
     - top
     - -76.3 (TNS -1,833)
     - 125
     - -264.8
     - 0
     - 79%

The quad's rate clock ``pma_pcie`` closed at +50.9 ps after routing. At the
top, placement still reads -277.5 ps on ``clk_core`` after detailed
placement, against -153.3 ps after global placement, so most of the routed
figure is recovered by repair after the tree. The remaining paths cross the
band (steering and deskew control) and are addressed in the RTL.

The hold misses at the top all end at the quads' PHY pins. The top's PHY port
delays count from the mean clock arrival at the top, which is the quad's clock
pin, while the quad's Liberty view carries the 350 ps of its own tree into the
hold arc. The second review of the plan found the same fault from the other
side (the PHY's receive words change while the quad samples them), and the
constraints now also time the PHY ports against the clock at the quad pin.

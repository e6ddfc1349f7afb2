Integration notes
=================

These notes are for you if you place ``hankora_pcs`` in a chip. The block
connects sixteen SerDes lanes of four PHY quads to a PCIe controller and a
10GBASE-KR MAC, and is programmed over AXI4-Lite.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - what you provide
   * - ``clk_core``
     - 1.35 GHz from the SoC PLL, at the middle of the south edge
   * - ``pma_pcie_<q>``, ``pma_kr_<q>``
     - the word clocks of PHY quad q, 1.0 GHz and 644.53 MHz, both running
       whenever the quad may switch rate
   * - ``scan_clk``
     - 200 MHz from the test controller, only in scan shift
   * - ``clk_cfg_out``
     - an output: ``clk_cfg``, 675 MHz, for the AXI4-Lite master

The quads of one bonded PCIe link must run at one frequency from the PHY,
although they are timed as asynchronous to each other. The transmit lanes of a
link leave within one PHY word of each other, and the PHY must align them more
finely than that.

Drive the AXI4-Lite ports from ``clk_cfg_out``, because the port budgets of
815 ps count from ``clk_cfg_out`` at its pin. A master on ``clk_core`` that
launches between two ``clk_cfg`` edges misses the capture.

PHY and controller interfaces
-----------------------------

Bit 0 of every PHY word is the earliest on the line. PHY words are timed
against the PHY clock of their quad (``pma_pcie_<q>`` or ``pma_kr_<q>``) at
the block's pin, with 350 ps at PCIe rate and 543 ps at KR rate on each
side: a receive word may change from 0 to 350 ps after the edge at the pin,
and a transmit word is stable from 350 ps before the next edge. Core words
are timed against ``clk_core`` with 370 ps on each side, counted from the
mean ``clk_core`` arrival at the block's own registers, to which your tree
must balance the controller's registers.

The controller offers a transmit word only in a cycle in which
``core_tx_ready_<l>`` is high, and ready is never high in two cycles in a row.
A PCIe block is two words, the first with ``core_tx_start_<l>`` set. The
controller sends SKP ordered sets itself, as ordinary 16-symbol blocks.

Receive words come without back pressure. At PCIe rate a SKP ordered set
arrives as one word (header ``2'b01``, ``data[7:0]`` is ``8'hAA``,
``data[15:8]`` the number of symbols), and the lanes of a link deliver each
block in the same cycle. At KR rate an uncorrectable FEC block has header
``2'b11`` on its words 1, 9, 17, 25 and 32.

Bring-up
--------

1. Hold ``rst_core_n`` low for at least 16 ``clk_core`` cycles and each
   ``rst_pma_n_<q>`` low for at least 16 ``pma_kr_<q>`` cycles with both PHY
   clocks running.
2. Write ``CONTROL`` with the rate of each quad, the bifurcation code and the
   reversal bits. A quad at KR rate must be a link of its own.
3. Wait until ``STATUS[7:4]`` reads zero (no switch or rate-side reset in
   progress).
4. Wait for ``BLOCK_LOCK`` on the lanes in use and, at PCIe rate, for
   ``STATUS[11:8]`` to show each link deskewed.

A change of rate, bifurcation or reversal clears the lanes concerned and drops
the words in flight. The other quads carry on.

Test
----

The block has full scan. Chains hold at most 1,500 registers of one clock
domain. ``scan_in_<n>`` and ``scan_out_<n>`` for n = 0 to 19 are the top's own
chains, and n = 20 + 12q + c is chain c of quad q. Hold ``scan_mode`` high for
the whole test and ``scan_en`` high while shifting at up to 200 MHz. In
``scan_mode`` every register runs on ``scan_clk`` and the PHY clocks are
shut off inside the block.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, fed on the M9 straps of
the top's mesh. The static IR drop budget is 1.5% in the quads and 1.5% in the
top, with 3 mW for each SRAM.

Runs
====

Every run that decided something is listed here with its figures, failed
runs too. Timing is at the slow corner (SS, 0.63 V, 100 C) in mode ``pcie``
with 5% OCV and the specification's uncertainty, as the place-and-route tool
reports it; sign-off timing is not yet run. WNS is per clock.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cells / area
   * - ``synth-1``
     - quad
     - synthesis
     - ``pma_pcie`` -4 (estimate)
     -
     -
     -
     -
     - 44,499 cells, 15,814 registers
   * - ``synth-1``
     - top
     - synthesis
     - ``clk_core`` -304 (estimate)
     -
     -
     -
     -
     - 87,438 cells, 25,260 registers
   * - ``quad-1``
     - quad
     - detailed routing
     - ``clk_core`` +23.3, ``pma_pcie`` +33.5
     - 0
     - +6.3
     - 0
     - 0
     - 9,488 um2, 72%
   * - ``top-0``
     - top
     - scan stitching (failed)
     -
     -
     -
     -
     -
     - 87,661 cells
   * - ``top-0s``
     - top
     - detailed routing, chain limit loosened
     - ``clk_core`` -666, ``clk_cfg`` +46, ``pma_pcie_<q>`` -898 to -1,025
     -
     -
     - 0
     - 0
     - 78% of the band with macros
   * - ``top-1``
     - top
     - detailed routing, 20 chains (CI run)
     - ``clk_core`` -113.1 (683 failing), ``clk_cfg`` +284.7, ``pma_pcie_<q>`` +212
     - ``clk_core`` -18,643
     - -235.2
     - 0
     - 0
     - 80,335 um2, 79% with macros

Run records
-----------

.. toctree::

   synth-1
   top-0

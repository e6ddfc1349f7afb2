Whole sign-off of the top on the layout of top-4
================================================

The sign-off command ran whole on the top (``signoff run
signoff/hankora_pcs.toml -j 6 --record``, run ``so-top-2``, 167 minutes) in
a clean checkout of commit ``f39034d`` with the layouts of ``top-4`` (the
flow of that commit). The quads enter as their own Liberty views and LEF.
The row it wrote is in ``runs/signoff.csv``.

The machine's disk filled for a few minutes during the run, with layout
snapshots of other runs, and six checks stopped with "No space left on
device": ``sdc``, ``exceptions``, ``clocks``, ``constrained``, ``routing``
and ``gatesim``. They are errors of the run, not findings on the design,
and ran again alone on the same layout as ``so-top-2b``: ``routing`` (5
of 5) and ``gatesim`` (22 of 22) pass there, while its timing audits for
``sdc``, ``exceptions``, ``clocks`` and ``constrained`` had not finished when
this record was written. ``levels`` fails
because no run of the quad's own had judged this quad's GDS yet
(``so-quad-4`` followed).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and misses
   * - lock, size, structure, placement, design, grid, crossings, macros,
       parasitics, corners, rtl, equiv, goals
     - pass
     - 95,908 cells of the top's own at synthesis, 28,434 registers, 54
       crossings
   * - lvs
     - pass
     - the GDS's metal and vias traced to the cell, SRAM and quad pins
   * - drc
     - pass
     - 0 violations on 224 of 1,120 windows; 163,309 markers in the 15 rules
       that stock blocks break too
   * - bench
     - 23 of 23
     - 252.1 Gb/s at PCIe rate, 160.0 Gb/s at KR rate, 31.8 s for all runs
   * - coverage
     - pass
     - 98.96% of lines, 98.52% of branches
   * - mutants
     - pass
     - 28 of 30 drawn (93.3%), 20 of 20 control; the two survivors of
       ``bench-5`` again
   * - power
     - pass
     - 139.2 mW at SS over the workload, 108.6 mW of it in the SRAMs and
       quads
   * - electrical
     - 9 of 19 (listed)
     - 516 ports meet a quad pin with no buffer; 149 pins over the slew
       limit at SS, worst 1.476 ns at the test pin of a clock gate in
       ``u_rx_steering.g_lane[14]`` (``scan_en`` and ``scan_mode`` nets)
   * - slack
     - 64 of 72 (listed)
     - setup -8.4 ps on 3 endpoints at SS in ``pcie`` and ``kr``
       (``core_tx_data_8[31]`` into ``g_tx_port[8].data_q[31]``); hold in
       ``shift`` -116.1 ps on 49 endpoints at SS, -86.6 at TT and -67.3 at
       FF (``scan_in_0`` into ``u_regs.write_address[10]``); removal in
       ``shift`` -11.4 ps at SS on the reset of ``u_rst_cfg_sync``
   * - ir
     - 0 of 2 (listed)
     - 2.46% (15.5 mV) on VDD and 2.42% on VSS against 1.5%, worst at the
       SRAM of lane 15
   * - sdc, exceptions, clocks, constrained, routing, gatesim
     - error (disk)
     - see ``so-top-2b``
   * - levels
     - fails
     - no run of the quad had judged its GDS

The electrical, shift and IR misses led to the flow changes of ``top-5``
and ``top-6``: a buffer under each quad pin that meets a port, slew repair
of the held test nets at global route, ``shift`` timed in the flow, and a
denser grid over the SRAMs. The sign-off figures above belong to ``top-4``,
not to the layout of the later flow.

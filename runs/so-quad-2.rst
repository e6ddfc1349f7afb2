First whole sign-off of the quad
================================

The sign-off command ran whole on the quad (``signoff run
signoff/pcs_quad.toml -j 4``, run ``so-quad-2``) in a clean checkout of
commit ``b129959`` with the SRAM model added to the quad's bench. The layout
was built there with six threads through the final stage and the timing
views. The run took 125 minutes, about half of it in the mutant, coverage and
gate-level benches and a third in the timing audits of the three modes.

An earlier attempt (``so-quad-1``, commit ``42ef304`` plus the flow of
``18583ed``) stopped in eight checks because the netlist named a ``scan_en``
buffer and its net alike (``scan_en_0_10``), which the netlist reader
refuses. Commit ``9a17601`` names them apart.

Verdict: FAIL in three checks, 24 passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and misses
   * - slack
     - 57 of 57
     - setup +3.1 ps (``pcie``, SS), +35.9 ps (``kr``), +668.8 ps
       (``shift``); hold +7.5 ps (FF), +35.1 ps (SS)
   * - clocks, constrained, sdc, exceptions, corners
     - pass
     - rate clock at the registers 264.7 ps (``pcie``, SS), ``clk_core``
       266.7 ps
   * - electrical
     - 18 of 19
     - ``rst_pma_n`` meets logic with no buffer: the tree stage's repair
       removed the buffer that placement had put there
   * - crossings
     - 9 of 11
     - two entries named registers that are only destinations
       (``g_lane[*].kr_mode``, ``g_lane[*].seed_index``,
       ``u_reset.u_rst_rate.stage2``, ``u_reset.u_rst_rate_fifo.stage2``)
   * - record
     - error
     - ``runs/signoff.csv`` had no row for the quad (the run was made
       without ``--record``)
   * - bench, gatesim
     - 9 of 9, 6 of 6
     - ``test=workload``, ``kr`` and ``registers`` with the quad inside
       the top; payload 252.1 and 160.0 Gb/s
   * - coverage
     - 3 of 3
     - 98.55% of lines, 97.23% of branches
   * - mutants
     - 2 of 2
     - 26 of 30 drawn caught (86.7%), 16 of 20 control (80.0%)
   * - equiv, rtl, structure, size
     - pass
     - 44,911 cells of the 122,000 that the limits allow
   * - placement, grid, routing, parasitics
     - pass
     - 75.6% utilization of the core, 0 router violations
   * - drc, lvs
     - pass
     - 0 violations (16,148 markers in ten rules that stock blocks
       break too); metal and vias traced to the cell pins
   * - power, ir
     - pass
     - 12.16 mW at SS in the workload, static IR drop 0.31% (1.96 mV)
       against this level's 1.5%

Both failures were mended before the next layout: commit ``256c8cc`` names
only sources in the crossing entries, and commit ``f4add06`` keeps the port
buffers from repair (``rst_pma_n`` then keeps its buffer through the tree
stage, seen in a rebuilt placement and tree of the quad).

Eight mutants survive, within the bars but not yet answered by a test:

* ``pcs_quad_reset.sv:113``, a state bit inverted on the way to ``RUN``
* ``pcs_gray_pointer.sv:19``, a constant bit of the Gray reset value
* ``pcs_rx_pcie_sync.sv:67`` and ``:38``, the SKP run count address and a
  zero-word compare bit of the hunt
* ``pcs_rx_fec_lock.sv:111``, ``!locked`` stuck at 1 in the accumulate
  enable
* ``pcs_rx_pcie_sync.sv:61``, two stuck values of ``expected`` in the hunt
* ``pcs_tx_fifo.sv:187``, ``write_enable`` stuck at 1 in an entry's gate
  enable

Not measured here: the shift mode was not searched for crossings (the
command shifts only the chains there), and fanout has no limit in the
Liberty files or the constraints.

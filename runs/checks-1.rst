First run of the own sign-off checks
====================================

The project's own checks (``make own-checks``) ran for the first time on the
routed layouts of ``quad-2`` and ``top-2``, with netlists written from the
routed databases and one set of extracted parasitics used at both corners,
because the final stage did not exist yet. Every check failed once on its kept
bad case in ``tests/cases/`` (``make check-cases``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - flat timing
     - fails
     - ``pcie``/``kr`` slow: ``clk_core`` setup -76.3 ps (123 endpoints),
       hold -142.7 ps into the register block from the ``clk_cfg`` divider;
       fast: ``clk_core`` hold -87.6 ps (488 endpoints); ``shift``:
       ``scan_clk`` hold -511.1 ps (2,497 endpoints, from the ``s_axi_rdata``
       ports); 92 unconstrained endpoints (``clk_cfg_out``, part of
       ``s_axi_wdata`` and ``s_axi_wstrb``, the first input of each chain)
   * - clock trees
     - fails
     - rate clock 339.7 to 367.6 ps and 26.9 ps skew in both modes (met);
       ``clk_core`` 284.0 to 545.9 ps, skew 261.9 ps against 120;
       ``clk_cfg`` 531.2 to 539.8 ps against 450
   * - scan shift
     - chains pass, shift timing fails
     - 68 chains shifted, 88,544 scan registers; in ``shift`` the 16 enable
       synchronizer stages of the rate switches have no clock, because the
       shift constraints hold both PHY clocks at 0
   * - four-state reset
     - fails
     - every ``core_rx_start_<l>`` is unknown while ``core_rx_valid_<l>`` is
       low after both resets
   * - targets
     - fails
     - utilization 68.0% at floorplan, channels 9.94 um, SLVT 0.2%,
       326,776 instances (met); IR drop not measured, since no whole
       sign-off run has written it yet

The clock tree figures of the rate clock are the ones the requirements ask for
beyond closure. The ``clk_core`` skew comes from the top's own registers,
which the tree builder spread from 284 to 546 ps while the quads' registers
sit at 513 to 533 ps.

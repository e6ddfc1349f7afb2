Own checks on the first whole-pass layouts
==========================================

The project's own checks ran (run ``checks-2``) on the final layouts of the
clean checkout of ``so-quad-2``: the quad of that run and a top built with
the flow of commit ``b129959`` and the tree stage's port-buffer fix, without
the lane column guides of ``top-3``. That top routed at -16.4 ps and ended
at -9.3 ps on two endpoints after the ECO. The constraints were those of
commit ``f5a426d``, which declares the PHY clocks in shift.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - clock trees
     - fails
     - rate clocks 272.8 to 296.0 ps from the quad pin, skew 23.1 ps, in
       ``pcie`` and ``kr`` (met); ``clk_core`` 188.6 to 530.4 ps, skew
       341.8 ps (fails 120); ``clk_cfg`` 481.0 to 482.7 ps (fails 450)
   * - flat timing
     - fails
     - ``clk_core`` setup -18.3 ps on 5 endpoints at SS in ``pcie`` and
       ``kr``; hold met in both at FF (+9.7 ps); ``shift`` hold -110.7 ps on
       790 endpoints at SS; 96 unconstrained endpoints in the functional
       modes and 28 in ``shift``
   * - scan shift
     - chains pass, shift timing fails
     - 12 quad chains and 68 top chains shifted with no wrong bit; in
       ``shift`` no register is unclocked any more (16 before), but 28
       endpoints are unconstrained
   * - four-state reset
     - pass
     - 540 samples of 54 top and 72 quad control outputs, none unknown
       (16 ``core_rx_start`` unknown before commit ``c671b25``)
   * - targets
     - not run
     - needs the top's sign-off reports for IR drop

The unconstrained endpoints are the unused AXI write data bits 7 and 12 to
31 and write strobes 2 and 3, ``clk_cfg_out`` in ``shift``, the
``rst_pma_n`` synchronizer input of each quad in ``shift``, and in the
functional modes the scan inputs of 68 registers whose only path is the
scan input that ``scan_en`` holds off. The shift hold misses lie on the top's
own chains: the top's flow does not time ``shift``, so hold repair never saw
those paths.

The ``clk_core`` skew counts the two ``clk_cfg`` divider registers, tapped
where the trunk enters the band, as ``clk_core`` sinks. ``top-3`` explains
why that target and the ``clk_cfg`` insertion cannot both be met as the skew
is counted.

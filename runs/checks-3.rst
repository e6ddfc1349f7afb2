Own checks on the layout of top-4
=================================

The project's own checks ran (``make own-checks``, run ``checks-3``) in a
clean checkout of commit ``f39034d`` on the final layouts of ``top-4``, the
same layouts that the whole sign-off ``so-top-2`` read.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - clock trees
     - fails
     - rate clocks 282.1 to 297.5 ps from the quad pin, skew 15.2 ps, in
       ``pcie`` and ``kr`` (met); ``clk_core`` 99.9 to 581.7 ps, skew
       481.8 ps (fails 120); ``clk_cfg`` 382.3 to 383.9 ps (met)
   * - flat timing
     - fails
     - ``clk_core`` setup -22.9 ps on 3 endpoints at SS in ``pcie`` and
       ``kr``, hold met at FF (+6.0 ps); ``pma_pcie_<q>`` setup +1.5 ps at
       SS; ``shift`` hold -97.3 ps on 1,259 endpoints at SS and -68.4 ps on
       2,333 at FF; 73 unconstrained endpoints in the functional modes and 5
       in ``shift``
   * - scan shift
     - chains pass, shift timing fails
     - every chain of both levels shifted with no wrong bit; ``shift``
       timing fails as above
   * - four-state reset
     - pass
     - no control output unknown after reset
   * - targets
     - fails
     - quad utilization 68.1% at floorplan; channels 10.15, 9.72 and
       10.15 um; SLVT 0.2% of all cells; 368,407 instances against 210,000
       to 350,000; no IR figure, since the whole sign-off runs had not
       finished

The worst ``shift`` hold paths lie inside the quads, between a
``clk_core`` register of a transmit FIFO and a rate clock register of the
transmit lane. In ``shift`` both take ``scan_clk``, the first through the
top's ``clk_core`` root mux and tree at the quad's ``clk_core`` pin, and the
second through the quad's ``scan_clk`` pin and the switch's scan leg. The
quad is signed off with both pins at one time, while the top's placement
repair had buffered the ``scan_clk`` net as data, so its arrival at the
quads' ``scan_clk`` pins (273 to 527 ps) lay up to 250 ps after that at
the ``clk_core`` pins (about 365 ps):

::

     24.6  332.8 ^ u_quad_3/clk_core_delay_32457/Y        launch, via clk_core pin
    148.3  556.6 ^ rebuffer14/Y                           capture, via scan_clk pin
     35.7  592.3 ^ u_quad_3/u_rate_switch.u_gate_scan/GCLK
    -97.3          slack (VIOLATED)

The tree stage now rebuilds that net as one buffer chain a quad, padded to
the arrival at the quad's ``clk_core`` pin (``top-5``).

The instance count is 31.6% over the specification's estimate of about
280,000: the quads hold 54,324 cells each after layout and the top 151,095.
The top's own logic was 95,821 cells at synthesis against its estimate of
36,000; no function was cut or added to move that figure.

The 73 unconstrained endpoints of the functional modes are the scan inputs
of the first register of each chain, fed by a ``scan_in`` port, whose only
timing check ``scan_en`` holds off, and ``clk_cfg_out``.

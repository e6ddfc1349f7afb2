Whole sign-off of the top on top-13
===================================

Run ``so-top-7`` is the sign-off command's whole run of the top with
``--record`` (``signoff run signoff/hankora_pcs.toml -j 8 --record``, 143
minutes, version 1.6d) on ``top-13`` with ``quad-9`` in place, from the
build folder in which ``so-quad-7`` had given the quad SIGNOFF PASS. Two
earlier starts on the same layout (``so-top-5`` and ``so-top-6``) were
ended by the machine's out-of-memory killer while other builds ran beside
them; this run ran alone. It wrote the top's rows of ``runs/signoff.csv``.

.. code-block:: text

   OPEN  placement    3 of 4 items passed
           error legal: check_placement gave no verdict
   PASS  slack        72 of 72 items passed, 2432 s
   OPEN  clocks       19 of 21 items passed, 8390 s
           fail port_skew/shift/SS/scan_clk: 0.33312 ns (at most 0.25), u_clk_div.in_reset$_SDFF_PP0_/CLK at 0.1282, mean 0.4613; 1 of 1201 port registers over
           fail port_skew/shift/TT/scan_clk: 0.25145 ns (at most 0.25), u_clk_div.in_reset$_SDFF_PP0_/CLK at 0.09427, mean 0.3457; 1 of 1201 port registers over
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row hankora_pcs:levels: remove the row
   SIGNOFF FAIL hankora_pcs (not signed off): 26 passed; failed: levels; open: placement, clocks

``levels`` found the quad's run ``so-quad-7`` saying PASS on the same GDS
and failed only because ``signoff/pending`` still listed it, so the row is
removed. The other 26 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, SS
     - +4.8 ps in ``pcie`` and ``kr`` (``first_rx_valid[15]`` to the
       receive steering), +68.1 ps at the core outputs
   * - hold, FF
     - +11.5 ps in every mode
   * - clock-pin slew, TT
     - 50.3 ps, 0 of 28,434 pins over 60 ps (83.6 ps on ``top-8``)
   * - port skew, ``clk_core``
     - 22.2 ps at SS against 37.0 ps
   * - static IR drop
     - 1.33% on VDD, 1.07% on VSS (limit 1.5%)
   * - power, ``test=workload``, SS
     - 188.6 mW
   * - DRC, LVS
     - 258 rules, nothing judged; LVS clean
   * - coverage
     - 98.96% of lines, 98.52% of branches
   * - mutants
     - 28 of 30, control 20 of 20
   * - die area
     - 107,747 um2 (goal 112,000)

The new miss is the port skew of ``scan_clk`` in ``shift``. Review case
PR-4 put the ``clk_cfg`` divider's registers at the end of their chain,
since they take ``scan_clk`` at the trunk's root about 330 ps ahead of the
rest and a hop from them to a late neighbour needs about 480 ps of hold
delay. At the chain end ``u_clk_div.in_reset`` drives ``scan_out``, so the
port skew check counts it among the scan port registers. A lockup latch
after the divider's registers and an ordinary register at the chain end
would keep it off the port and the hold delay away. That changes scan
stitching, so it needs a new layout of the top, and was not done.

``make check-targets`` then passed on the same layouts with the IR drop of
both runs: 0.37% and 1.33%, 1.70% over both levels against 3%.

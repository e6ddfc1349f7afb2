Whole sign-off of the top on the layout of top-8
================================================

Run ``so-top-4`` is the sign-off command's whole run of the top with
``--record`` (``signoff run signoff/hankora_pcs.toml -j 8 --record``, 145
minutes), on the layout of ``top-8`` (commit ``d9bea53``) with the quad of
``so-quad-5``. It is the first whole run of the top in which every check
finished, the four timing audits included. It wrote the top's row of
``runs/signoff.csv``.

.. code-block:: text

   ERROR placement    3 of 4 items passed, 119 s
           error legal: check_placement gave no verdict
   OPEN  slack        70 of 72 items passed, 3318 s
           fail setup/pcie/SS: -0.005549 ns (at least 0), core_tx_data_3[36] to g_tx_port[3].data_q[36]$_DFF_P_/D; 2 of 61815 endpoints miss
   FAIL  clocks       18 of 21 items passed, 8679 s
           fail slew/pcie/TT: 83.627 ps (at most 60), g_lane[5].u_rx_lane.kr_read_address[4]$_DFFE_PP_/CLK; 122 of 28434 pins over
   OPEN  levels       0 of 1 items passed, 0 s
           fail pcs_quad: no run of its own has judged this GDS
   SIGNOFF FAIL hankora_pcs (not signed off): 25 passed; failed: placement, clocks; open: slack, levels

The other 25 checks passed: lock, size, design, structure, grid, macros,
crossings, equiv, lvs, rtl, bench, coverage, parasitics, electrical,
corners, power, routing, gatesim, ir, drc, mutants, exceptions,
constrained, sdc and goals.

.. list-table::
   :header-rows: 1

   * - figure
     - ``so-top-2`` (``top-4``)
     - ``so-top-3t``, ``so-top-3p`` (``top-6``)
     - ``so-top-4`` (``top-8``)
   * - setup, SS
     - -8.4 ps (3)
     - -13.9 ps (51)
     - -5.5 ps (2)
   * - hold, worst mode and corner
     - -116.1 ps (``shift``)
     - +10.8 ps
     - +10.5 ps (FF)
   * - electrical
     - 516 ports without a buffer, 149 pins over the slew limit
     - pass
     - pass
   * - static IR drop
     - 2.46%
     - 1.24%
     - 1.24% on VDD, 1.14% on VSS
   * - power at SS over the workload
     - 139.2 mW
     - 140.4 mW
     - 140.3 mW (108.6 mW in the SRAMs and quads)
   * - DRC violations, router violations
     - 0, not recorded
     -
     - 0, 0
   * - bench, payload
     - 23 of 23, 252.1 and 160.0 Gb/s
     -
     - 23 of 23, 252.1 and 160.0 Gb/s
   * - lines, branches covered
     - 98.96%, 98.52%
     -
     - 98.96%, 98.52%
   * - mutants caught
     - 28 of 30, 20 of 20 control
     -
     - 93.3% of all, 100% of control
   * - clock-pin slew at TT (limit 60 ps)
     - not finished
     -
     - 83.6 ps, 122 pins over
   * - placed cells, utilization
     -
     -
     - 154,672, 80.3% of the core with the macros

Misses and their causes:

* ``slack``: the two inputs keep hold delay cells next to kept port
  buffers, which the ECO's buffer removal may not touch (``top-7``).
* ``clocks``: the sign-off command holds register clock pins to 60 ps of
  slew at the typical corner on ASAP7. The flow does not build its trees
  to that limit, and 122 pins exceed it, the worst in the KR read address
  registers of lane 5. Seen here for the first time, since the whole run
  ``so-top-2`` lost this check to a full disk.
* ``placement``: the legality check stops with an internal range error
  (an index of 415 into a list of 310). It does so on the layouts of
  ``top-6``, ``top-7`` and ``top-8`` alike, all three with the port buffer
  strip, and passed on ``top-4`` (``so-top-2``). The flow's own legality
  check passes on the same layout, and stands in.
* ``levels``: the quad's run ``so-quad-5`` read the same GDS bytes from
  another build folder and ended in FAIL on its record check, so the top
  finds no quad run that judged this GDS.

Noted by the command and not judged: the SRAMs' and quads' power is only
what their Liberty views state, so power and IR drop are estimates; the
DRC deck ran on a sample of windows; equivalence compares with
``scan_en`` and ``scan_mode`` low.

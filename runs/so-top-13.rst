Whole sign-off of the top on top-22
===================================

Run ``so-top-13`` is the sign-off command's whole run of the top with
``--record`` (``signoff run signoff/hankora_pcs.toml -j 5 --record``,
version 1.6d) on ``top-22`` with ``quad-10`` in place, from a clean
checkout of commit ``dbfe74f`` on the build folder of ``rebuild-2``, after
the quad's whole run ``so-quad-13`` in the same folder. It took 159
minutes, with CI's dry run ``ci-13`` beside it for the first 39.

Its first start, at 23:10, stopped ten minutes in with CI's dry run,
when the machine's disk share filled up (``No space left on device``).
Build folders of earlier sessions and the ECO trials were deleted, and
both runs were started again.

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 75 s
           error legal: check_placement gave no verdict
   PASS  equiv        6 of 6 items passed, 898 s
   PASS  electrical   19 of 19 items passed, 2439 s
   PASS  slack        72 of 72 items passed, 2447 s
   PASS  lvs          7 of 7 items passed, 2604 s
   PASS  power        11 of 11 items passed, 2797 s
   PASS  bench        24 of 24 items passed, 3208 s
   PASS  ir           2 of 2 items passed, 3446 s
   PASS  coverage     3 of 3 items passed, 3789 s
   PASS  routing      5 of 5 items passed, 4324 s
   PASS  gatesim      24 of 24 items passed, 4829 s
   PASS  drc          3 of 3 items passed, 7487 s
   PASS  mutants      2 of 2 items passed, 7786 s
   PASS  clocks       21 of 21 items passed, 9541 s
   PASS  sdc          38 of 38 items passed, 9547 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN hankora_pcs (not signed off): 28 passed; open: placement; not applicable: frozen, antenna, rebuilt, faults, record

The legality check stopped as on every top layout since ``top-6`` (an
index of 414 into a list of 310 rows), the listed fault of the command
(``hankora_pcs:placement``). Every other check passed, ``levels`` among
them (``build/signoff/pcs_quad/report.json says PASS``), so this one run
gives the top's verdict.

.. list-table::
   :header-rows: 1

   * - check
     - ``so-top-12`` (``top-21``)
     - ``so-top-13`` (``top-22``)
   * - setup, SS
     - +1.5 ps
     - +8.4 ps (``core_tx_start_2`` to ``g_tx_port[2].seek_start``)
   * - hold, FF
     - +5.3 ps
     - +8.6 ps (into ``g_lane[15].u_rx_lane.u_buffer.ram_address[1]``)
   * - clock-pin slew, TT
     - 45.1 ps
     - 42.3 ps, 0 of 28,467 pins over 60 ps
   * - port skew, ``clk_core`` at SS
     - 16.9 ps
     - 18.4 ps over 2,224 port registers
   * - scan port skew in ``shift``, SS
     - 75.9 ps
     - 73.9 ps
   * - power over the workload, SS
     - 190.5 mW (``so-top-12p``)
     - 190.6 mW, each quad at 12.35 mW
   * - static IR drop
     - 1.23% on VDD, 1.07% on VSS
     - 1.23% on VDD, 1.07% on VSS
   * - coverage
     - 98.99% of lines, 98.53% of branches
     - 98.99% of lines, 98.53% of branches
   * - mutants
     - 28 of 30, control 20 of 20
     - 28 of 30 (survivors 7 and 12), control 20 of 20
   * - die area
     - 108,083 um2
     - 108,083 um2

The run wrote its figures into ``runs/signoff.csv``. Power and IR drop
rest on the SRAMs' typical views and 3 mW each, so they are estimates.

Whole sign-off of quad-9
========================

``signoff run signoff/pcs_quad.toml -j 4 --record`` ran whole on the layout
of ``quad-9`` from the build folder that the top uses, 2 h 4 min on a
machine shared with layout and CI runs. Every check of the design passed
but one::

    FAIL  exceptions   2 of 3 items passed, 7456 s
            fail paths: 10 of 36 exceptions match no path in any mode: set_max_delay at sdc/pcs_quad.sdc:277, ...
    SIGNOFF FAIL pcs_quad (not signed off): 26 passed; failed: exceptions

The quad's constraints were changed while the run was going (commit
``0d22725`` took out the two ``shift`` bounds on the synchronized switch
enables, which match no path once the scan registers' functional inputs
are untimed in ``shift``). The run's timing sessions read the file before
the change and its audit after, so its line numbers point at other
commands. The early run of CI ``ci-7``, on the constraints after the
change, passed the same check (3 of 3 items), and so did the exceptions
check run alone on ``quad-9`` with the current constraints (run
``soq-exc``, 3 of 3 items, 70 min). Every check of the quad's design has
therefore passed on ``quad-9``, though not in one run.

.. list-table::
   :header-rows: 1

   * - check
     - ``so-quad-5`` (old layout)
     - ``so-quad-6`` (``quad-9``)
   * - setup, SS
     - +1.9 ps
     - +39.2 ps (an output, ``core_rx_syndrome_2[20]``)
   * - hold, FF
     - +7.7 ps
     - +9.2 ps
   * - clock-pin slew, TT
     - pass
     - 25.5 ps (limit 60)
   * - static IR drop
     - 0.29%
     - 0.28%
   * - power, SS
     - 12.36 mW
     - 12.22 mW
   * - coverage, lines and branches
     - 98.91%, 98.02%
     - 98.91%, 98.02%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - bench
     - 13 of 13
     - 13 of 13 (before ``test=slow_line``)
   * - die area
     - 13,645 um2
     - 13,622 um2 (goal 14,000)

The mutants drew a new survivor, 19: the scan leg's gate enable stuck at 0
in ``hankora_switch_gate``. No functional run uses the scan leg; the scan
shift simulation does, but the mutation check runs the bench alone.

The layout that CI builds from commit ``13fa3b9`` on reads its wires before
its constraints in the routed stages, so its quad is not byte for byte
``quad-9``, and this run does not judge it.

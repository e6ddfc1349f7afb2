Quad sign-off on quad-10, whole
===============================

The power and IR checks of ``so-quad-10`` had stopped when their compiler
was killed for memory. Run alone (``signoff run signoff/pcs_quad.toml
--only power,ir``, 37 minutes), both passed on ``quad-10``: 12.35 mW over
the workload (internal 8.22, switching 3.92, leakage 0.21 mW; the clock
network 2.55 mW) and a static drop of 0.28% (1.75 mV) of the supply, against
the 1.5% that the plan gives the quad. Their pending rows were then
removed.

Run ``so-quad-11`` is the quad's whole run that followed, from a clean
checkout of commit ``ee7a486`` on the build folder of ``quad-10``
(``signoff run signoff/pcs_quad.toml -j 4 --record``, 103 minutes, beside
layout trials of the top):

.. code-block:: text

   PASS  slack        57 of 57 items passed, 2819 s
   PASS  power        5 of 5 items passed, 5011 s
   PASS  coverage     3 of 3 items passed, 5266 s
   PASS  bench        17 of 17 items passed, 5462 s
   PASS  ir           2 of 2 items passed, 5474 s
   PASS  drc          3 of 3 items passed, 5739 s
   PASS  gatesim      22 of 22 items passed, 5846 s
   PASS  clocks       21 of 21 items passed, 6002 s
   PASS  mutants      2 of 2 items passed, 6155 s
   SIGNOFF PASS pcs_quad: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, SS
     - +36.4 ps in ``pcie`` and ``kr``
   * - hold, FF
     - +7.1 ps in every mode
   * - clock-pin slew, TT
     - 26.5 ps
   * - power, static IR drop
     - 12.35 mW, 0.28%
   * - coverage
     - 99.29% of lines, 98.46% of branches
   * - mutants
     - 29 of 30, control 19 of 20 (survivors 12 and 98, as in
       ``so-quad-10``)

The two survivors are those of ``so-quad-10``: 12 (``u_reset.state[1]``
inverted in ``state <= RUN``) and 98 (``!locked`` stuck at 1 in an FEC lock
offset's accumulate). The bench that this run used is that of commit
``ee7a486``; the tests added after it were not part of it. The run wrote the
quad's rows of ``runs/signoff.csv``.

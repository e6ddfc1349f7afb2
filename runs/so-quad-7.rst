Whole sign-off of the quad: SIGNOFF PASS
========================================

Run ``so-quad-7`` is the sign-off command's whole run of the quad with
``--record`` (``signoff run signoff/pcs_quad.toml -j 5 --record``, 85
minutes, command version 1.6d), from the build folder of the top, at
commit ``3248115`` with the constraints unchanged during the run. It read
``quad-9``, the quad that the committed flow builds: the flow of commits
``3b5ff71`` and ``8d6b002`` ran its ECO again and wrote the same GDS
(checksum ``8eb2f0dfae06e360864217138953e5f3``) and the same four views.
It wrote the quad's rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        ... 2489 s
   PASS  clocks       ... 5091 s
   PASS  exceptions   ... 5090 s
   SIGNOFF PASS pcs_quad: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, SS
     - +53.1 ps inside (``pcie``), +41.0 ps at the core outputs, +62.4 ps
       (``kr``)
   * - hold, FF
     - +9.6 ps in ``pcie``, ``kr`` and ``shift``
   * - clock-pin slew, TT
     - 25.6 ps (limit 60), 0 of 15,861 pins over
   * - port skew, SS
     - 6.8 ps at the PHY port registers (limit 50), 5.3 ps at the core
       port registers (limit 37.0)
   * - static IR drop
     - 0.365% on VDD, 0.367% on VSS (limit 1.5%)
   * - power, ``test=workload``, SS
     - 12.25 mW
   * - DRC, LVS
     - 258 rules run, nothing judged; 0 shorts, 0 of 55,922 nets open
   * - coverage
     - 98.91% of lines, 98.02% of branches
   * - mutants
     - 28 of 30 (93.3%), control 19 of 20 (95%)
   * - die area
     - 13,622 um2 (goal 14,000)
   * - constraints
     - 0 unconstrained endpoints in any mode, 26 exceptions, each with
       its reason and each matching paths

The mutants left three survivors: 13 and 97, which ``mut-5`` shows
equivalent by proofs on copies of their units, and 19, the scan leg's gate
enable stuck at 0. No run of the bench uses scan mode, so 19 needs a run of
its own.

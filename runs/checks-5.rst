Own checks on the layout of top-8
=================================

The project's own checks ran on the final layouts of ``top-8`` (commit
``d9bea53``; the quad of ``top-4`` to ``top-7``), run ``checks-5``, each
target on its own (``make check-flat-timing``, ``check-clock-tree``,
``check-scan``, ``check-reset-x`` and ``check-targets``).

.. list-table::
   :header-rows: 1

   * - check
     - ``checks-4`` (``top-6``)
     - ``checks-5`` (``top-8``)
   * - flat ``clk_core`` setup, SS
     - -20.5 ps (127)
     - -4.8 ps (29)
   * - flat ``pma_pcie_<q>`` setup, SS
     - -21.0 ps (64 in each quad)
     - -21.0 ps (64 in each quad)
   * - flat hold, FF
     - +9.2 ps
     - +9.2 ps
   * - flat ``shift`` hold, SS / FF
     - +26.9 ps / +4.5 ps
     - +27.0 ps / +4.5 ps
   * - unconstrained endpoints, functional / ``shift``
     - 73 / 5
     - 73 / 5
   * - ``clk_core`` tree
     - 101.5 to 547.4 ps, skew 445.8 ps
     - 101.5 to 547.3 ps, skew 445.7 ps
   * - ``clk_cfg`` tree
     - 381.5 to 384.4 ps
     - 381.5 to 384.3 ps
   * - rate clock trees, ``pcie`` and ``kr``
     - 282.1 to 297.5 ps, skew 15.2 ps
     - the same quad
   * - scan shift simulation
     - every chain of both levels
     - every chain of both levels
   * - four-state reset
     - pass
     - pass (540 samples, 0 unknown)
   * - instances
     - 374,009
     - 371,984

The ECO of ``top-8`` took 446 delay cells off the ``core_tx`` inputs, and
the flat ``clk_core`` miss fell from 127 endpoints to 29. What is left is
mostly the difference in the port budget's reference: flat, the mean
``clk_core`` arrival counts the quads' 20,908 registers too, which arrive
at 492 to 523 ps, and the register that the budget counts from arrives
6 ps later than the top's own reference in sign-off (503.2 ps against
497.3 ps at SS, ``so-top-4``). That is the part of the flat miss that
the flow does not see, traced here for the first time.

The ``pma_pcie`` misses are unchanged: the buffer under each quad pin adds
22 ps to a path that the quad hardened with 1.5 ps to spare at its own
pin.

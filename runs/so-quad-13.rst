Quad sign-off beside the new top layout
=======================================

The quad's layout did not change with ``top-22``: ``make`` rebuilt it from
synthesis on a clean checkout of commit ``658e6db`` (``rebuild-2``) and
wrote the same GDS (``966ba8e6...``). Run ``so-quad-13`` is the quad's
whole sign-off on that build folder, ahead of the top's whole run
(``signoff run signoff/pcs_quad.toml -j 6 --record``, 58 minutes, with the
top's rebuild and its slack check ``sot-22`` beside it for the first half).

.. code-block:: text

   PASS  slack        57 of 57 items passed, 818 s
   PASS  drc          3 of 3 items passed, 2829 s
   PASS  power        5 of 5 items passed, 3150 s
   PASS  ir           2 of 2 items passed, 3238 s
   PASS  clocks       21 of 21 items passed, 3251 s
   PASS  gatesim      22 of 22 items passed, 3262 s
   PASS  mutants      2 of 2 items passed, 3448 s
   SIGNOFF PASS pcs_quad: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure equals that of ``so-quad-12``, and the run wrote the same
rows into ``runs/signoff.csv``:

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
   * - power
     - 12.35 mW over the workload
   * - static IR drop
     - 0.28% (1.75 mV)
   * - coverage
     - 99.29% of lines, 98.46% of branches
   * - mutants
     - 29 of 30 (survivor 12), control 19 of 20 (survivor 98)

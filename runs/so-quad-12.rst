Quad sign-off on quad-10 with the current bench
===============================================

The quad is tested where it stands, by the top's bench, so the bench
files are among the inputs of its sign-off run. After commit ``9502b9c``
changed them, ``so-quad-11`` no longer judged the current quad, and the
top's ``levels`` check failed in ``so-top-12``.

Run ``so-quad-12`` is the quad's whole run again on the same GDS
(``966ba8e6...``), from a clean checkout of commit ``9502b9c``
(``signoff run signoff/pcs_quad.toml -j 6 --record``, 37 minutes, with
nothing else running):

.. code-block:: text

   PASS  slack        57 of 57 items passed, 447 s
   PASS  bench        17 of 17 items passed, 1477 s
   PASS  drc          3 of 3 items passed, 1699 s
   PASS  coverage     3 of 3 items passed, 1957 s
   PASS  gatesim      22 of 22 items passed, 1996 s
   PASS  power        5 of 5 items passed, 2044 s
   PASS  ir           2 of 2 items passed, 2091 s
   PASS  clocks       21 of 21 items passed, 2123 s
   PASS  mutants      2 of 2 items passed, 2187 s
   SIGNOFF PASS pcs_quad: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure equals that of ``so-quad-11``, and ``runs/signoff.csv`` kept
the quad's rows unchanged:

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

The top's ``levels`` check, run alone afterwards with a folder of its own
(``so-top-12b``), found this run's PASS on the same GDS and RTL:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 16 s

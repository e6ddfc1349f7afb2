CI on the new RTL, with the routed slack held to its row
========================================================

A dry run of CI (``.ci/run`` with an empty ``HOME``) on a clean clone of
commit ``61f5f8b``, on a machine that also ran the quad's whole sign-off
run (``-j 4``) and the project's clock tree and flat timing checks:

.. code-block:: text

   ci: check-route-top failed within the figures that signoff/pending lists
   ci: 18 passed, 0 failed in 4452 s

``check-route-top`` read the routed report of ``top-20`` as built in the
clone, the same figures as the build of record (clk_core setup -50.9 ps on
64 endpoints, hold -3.0 ps on 2, also under ``path delay``), and printed
``slack: FAIL as listed, every miss within its row in signoff/pending under
check-route-top``. ``case-routed-slack`` ran in the last lane.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - ``signoff-design`` (quad lock and design; top lock, design, bench,
       mutants, coverage at 4 threads)
     - 4409
   * - ``route-quad``
     - 1455
   * - ``route-top``
     - 1057
   * - ``early-top``
     - 906
   * - ``place-top``
     - 302
   * - ``early-quad``
     - 296
   * - every other step
     - under 50 each

The design lane sets CI's length. Its bench took 3219 s, almost all of it
the Verilator build of the bench; the 12 runs took 46 s together, over the
40 s at which the command notes that gatesim and mutants get slow. With the
sign-off run beside it the whole took 74.2 minutes against 47.2 for
``ci-9``; CI alone was not timed. The top's sign-off figures of this run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bench
     - 24 of 24 items
   * - line and branch coverage
     - 98.99% and 98.53%
   * - mutants
     - 90.0% (27 of 30), control 100.0% (20 of 20)
   * - payload
     - 252.1 Gb/s (PCIe), 160.0 Gb/s (KR)

The three survivors are 7 (an rx FIFO entry bit other than the block's
last, known since ``mut-3``), 12 (``raise_allow`` stuck at 1, known) and a
new one, 23: ``!s_axi_bvalid`` stuck at 1 in the logic of
``s_axi_wready`` (``hankora_regs``). The bench has no test yet that offers
a second write data beat while a write response waits; that survivor is
open.

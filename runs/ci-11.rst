CI with the four new bench tests
================================

A dry run of CI (``.ci/run`` with an empty ``HOME``) on a clean clone of
commit ``20f4f28``, on a machine that also ran the top's whole sign-off
run (``so-top-12``, ``-j 5``):

.. code-block:: text

   ci: check-route-top failed within the figures that signoff/pending lists
   ci: 18 passed, 0 failed in 2201 s

``check-route-top`` read the routed report of ``top-20`` as built in the
clone (clk_core setup -50.9 ps on 64 endpoints, hold -3.0 ps on 2, also
under ``path delay``) and printed ``slack: FAIL as listed, every miss
within its row in signoff/pending under check-route-top``.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - ``signoff-design`` (quad lock and design; top lock, design, bench,
       mutants, coverage at 4 threads)
     - 2176
   * - ``route-top``
     - 685
   * - ``early-top``
     - 619
   * - ``place-top``
     - 225
   * - ``early-quad``
     - 201
   * - ``route-quad``
     - 137
   * - every other step
     - under 50 each

The top's sign-off figures of this run:

.. list-table::
   :header-rows: 1

   * - check
     - value
   * - bench
     - 24 of 24 items, 1179 s with the build; the 12 runs 37.4 s together
   * - line and branch coverage
     - 98.99% and 98.53%
   * - mutants
     - 93.3% (28 of 30), control 100.0% (20 of 20)
   * - payload
     - 252.1 Gb/s (PCIe), 160.0 Gb/s (KR)

Mutant 23 (``!s_axi_bvalid`` stuck at 1 in ``s_axi_wready``), which
``ci-10`` left, is caught now that ``write_wait`` is in the bench. The two
survivors are 7 (the stored syndrome bit of a receive FIFO entry other
than the block's last) and 12 (``raise_allow`` stuck at 1), for which
``bench-5`` gives the reasons that no port shows them.

CI took 36.7 minutes against the aim of 30. The design lane sets its
length, and the Verilator build of the bench is most of that lane.

Repeat on the last commit
-------------------------

Run ``ci-12`` is the same dry run on a clean clone of commit ``aad75f3``
(the top's configuration with the quads' power), with nothing else
running: 18 passed, 0 failed in 1914 s (31.9 minutes), ``check-route-top``
again within its row, and the top's bench, coverage and mutant checks
passing in 1892 s.

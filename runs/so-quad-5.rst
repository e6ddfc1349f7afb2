Whole sign-off of the quad with the record
===========================================

Run ``so-quad-5`` is the sign-off command's whole run of the quad with
``--record`` (``signoff run signoff/pcs_quad.toml -j 4 --record``, 121
minutes), on the quad layout of commit ``30e5cdb``. That layout is the one
of ``top-4`` and ``top-6``, and ``top-7`` rebuilt it with identical route,
ECO and final DEF and identical timing views. It wrote the quad's row of
``runs/signoff.csv``.

Every check of the design passed. The run still ends in FAIL, on its
``record`` check alone, because ``signoff/pending`` listed the row
``pcs_quad:record`` for the missing record, which this run itself wrote:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 4617 s
   PASS  drc          3 of 3 items passed, 5638 s
   PASS  mutants      2 of 2 items passed, 6230 s
   PASS  sdc          32 of 32 items passed, 7266 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pcs_quad:record: remove the row
   SIGNOFF FAIL pcs_quad (not signed off): 26 passed; failed: record

The row is now removed. The quad's run must be repeated to say PASS, and
until it does, the top's ``levels`` check fails.

.. list-table::
   :header-rows: 1

   * - figure
     - ``so-quad-2`` (earlier layout)
     - ``so-quad-5``
   * - setup, hold (worst over modes and corners)
     - +3.1 ps, +7.5 ps
     - +1.9 ps, +7.7 ps
   * - static IR drop (limit 1.5%)
     - 0.31%
     - 0.27% on VDD, 0.29% on VSS
   * - rate clock insertion, skew
     -
     - 295.4 ps, 33.7 ps
   * - port skew
     -
     - 16.0 ps
   * - power at SS over the workload
     - 12.16 mW
     - 12.36 mW
   * - lines, branches covered
     - 98.55%, 97.23%
     - 98.91%, 98.02%
   * - mutants caught
     -
     - 29 of 30 (at least 85%), 18 of 20 control (at least 70%)
   * - cells at synthesis, bench
     - 44,911; 13 of 13
     - 44,911; 13 of 13

The three surviving mutants are the ones of ``qmut2`` (``runs/mut-4.rst``):
13 changes no port outside scan mode, and 97 and 109 are clock gate
enables argued but not proved. The sign-off notes that the equivalence
check compares with ``scan_en`` and ``scan_mode`` low, that 13 of 48,068
compare points rest on random simulation, and that the DRC deck ran on 36
of the die's 154 windows.

Trial netlist with the review fixes
===================================

This CI run (``ci-3``) built commit ``7382e56`` on a clean clone: the link
restart and reset rework in the quads and lane control, deskew on a common
EIEOS, relay registers on the reversal buses, a transmit ready threshold of
10, the new bench runs, and the flow with clock trees, ECO and final stages.

Bench under the sign-off command
--------------------------------

Nine of eleven runs pass, among them ``test=steering`` and
``test=reset_sweep`` with its fixed seed, which failed before the link restart
and deskew fixes. Two runs fail on a check that the bench gained in this
commit:

.. code-block:: text

   fail run/test=reset_core: BENCH FAIL, after: ERROR 261.5 ns: core_tx_ready_0
        high at a clock edge while the logic behind it is in reset, and a word was taken
   fail run/test=reset_sweep,verilator+rand+reset+2: BENCH FAIL, after: ERROR 1253.3 ns:
        core_tx_ready_12 high at a clock edge while the logic behind it is in reset,
        and a word was taken
   figures: bench_payload_gbps=252.1 bench_kr_payload_gbps=160

The top's port ready register is cleared through the lane's reset copy, one
edge after that copy rises, and the new ready timing made the runs meet that
cycle. The port's ready is now also gated by the lane reset copy (commit
``36f9a11``). With that change every run passed under the sign-off command
(run ``bench-4``, ``--only lock,design,bench``, 23 bench items passed in
821 s with the Verilator build, on a loaded machine).

Layout
------

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - ``clk_core`` setup WNS (ps)
     - rate clock setup WNS (ps)
     - hold WNS (ps)
   * - quad
     - routed
     - +9.7
     - +5.3 (``pma_pcie``)
     - +5.1
   * - quad
     - final
     - +8.3
     - +5.6 (``pma_pcie``)
     - +4.9
   * - top
     - global placement
     - -40.8 (2 endpoints)
     -
     - -9.7
   * - top
     - detailed placement
     - -133.6 (106 endpoints)
     -
     - -10.1
   * - top
     - routed
     - -65.5 (28 endpoints, TNS -520.9)
     - +126.9 (``pma_pcie_<q>``)
     - +1.8

At the top, detailed placement loses about 90 ps against global placement,
as in ``top-2``. The relay registers took the reversal buses off the worst
paths, and the placed figure misses the trial netlist's target of -37 ps.
Routing ends with no router violation. The hold misses of ``top-2`` at the
quads' PHY pins are gone, because the quad's flow now also times its PHY
inputs against the clock at its pin and delays them, and its timing views
carry that delay. The ``set_max_delay`` bounds miss by 249.6 ps on 93
endpoints, which are not yet read. Both routed netlists were proved equal to
the RTL with the scan inputs held at 0.

A capture run in scan mode for the scan leg's survivor
======================================================

``so-quad-6`` and ``so-quad-7`` left survivor 19 of the quad's mutant
draw: the enable of the rate switch's scan leg gate stuck at 0. No run of
the bench used scan mode, so a quad whose rate logic gets no clock in
``scan_mode`` passed every run.

The new run ``+test=scan_clock`` starts traffic on all sixteen lanes, stops
both PHY clocks of every quad and runs ``scan_clk`` at 200 MHz with
``scan_en`` low. It watches every ``phy_tx_data_<l>``, which the rate clock
launches, in three steps: with ``scan_mode`` low the words must not change
in 32 periods, with ``scan_mode`` high they must change at least 48 times in
64 periods and never be unknown, and with ``scan_clk`` stopped they must
not change again. The specification's section on test and clock gating
now states what the run relies on: ``scan_mode`` holds the reset
synchronizers released and the PHY legs off, and every register behind the
clock roots and the rate switches is clocked by ``scan_clk`` in capture.
The quad's design file lists the run and gives ``scan_clk`` its 5 ns
period, which the sign-off bench check asks for once a run toggles it.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - real RTL, Verilator and the four-state simulator
     - words changed 0, 64 and 0 times on every lane; BENCH PASS
   * - mutant 19 applied to a copy of the RTL, both simulators
     - 0 changes in every step, 16 errors such as ``phy_tx_data_0 changed
       0 times in 64 scan_clk periods, 48 at least expected``; BENCH FAIL
   * - the other eight quad runs on the mutant
     - all pass, so only the new run catches it
   * - all nine quad runs on the real RTL
     - all pass, 32.4 s together
   * - ``signoff run signoff/pcs_quad.toml --only design,bench`` on a copy
     - design and bench pass, 15 of 15 bench items

The sign-off command's mutant check then ran with the new run in the list
(``mut-q8``: ``signoff run signoff/pcs_quad.toml --only mutants -j 4`` on
commit ``1d9af86``, 17 minutes). It catches 19 and leaves two survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1038 s
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   survivor 13 (all): rtl/quad/pcs_quad_reset.sv:113: u_reset.state[1] inverted in 'state <= RUN;'
   survivor 97 (control): rtl/quad/pcs_rx_fec_lock.sv:111: '!locked' stuck at 1

Before, ``so-quad-7`` caught 28 of 30 and 19 of 20 with the same draw.
Survivors 13 and 97 are those of ``mut-5``.

Not run: the run on the quad's netlists. The top's bench list is full at 12 runs, so the
top does not run it.

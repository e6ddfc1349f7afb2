New layouts of both levels for the PCIe and control fixes
=========================================================

The RTL changes of ``bench-6`` (scrambler register, TS1/TS2, descrambler
ahead of the lane buffer, control SKP, the dropped word after a clear,
``STATUS`` and the reset entry) touch both levels, so both were laid out
again with the committed flow, unchanged: ``quad-10`` and ``top-20``.

The quad grows by 365 cells at synthesis (45,151 against 44,786), mostly
the TS1/TS2 key masks of the four transmit lanes, and closes in every mode:

.. code-block:: text

   routed     clk_core      setup WNS     7.5 TNS       0.0 (0)  hold WNS     5.6 TNS       0.0 (0)
   routed     pma_pcie      setup WNS    84.7 TNS       0.0 (0)  hold WNS     5.6 TNS       0.0 (0)
   final      clk_core      setup WNS    11.9 TNS       0.0 (0)  hold WNS     7.6 TNS       0.0 (0)
   final      shift         setup WNS   584.1  hold WNS     7.6

The first top layout of the new RTL removed the descrambler's 64-bit key
register from each lane before layout: with it, the top needed 21 scan
chains of at most 1,500 registers against its 20 ports (``scan_stitch: 21
chains needed, 20 ports``). The key is now taken from the state
combinationally, as on the read side before, and the top synthesizes to
94,608 cells and 28,466 registers (95,757 and 28,434 before).

Three top layouts
-----------------

.. list-table::
   :header-rows: 1

   * - stage, ``clk_core``
     - ``top-18`` (RTL of ``57d26f5``)
     - ``top-19`` (``f2942bf``)
     - ``top-20`` (RTL of ``57d26f5``)
   * - global placement
     - -145.3 ps (123)
     - -239.0 ps
     - -145.3 ps (123)
   * - detailed placement
     - +5.7 ps
     - -24.5 ps (22)
     - +5.7 ps
   * - tree stage, repaired
     - -8.6 ps (6)
     - -76.7 ps (277)
     - -8.6 ps (6)
   * - global route, before and after repair
     - -171.1 ps (984), stopped in detailed routing
     - stopped
     - -171.1 ps (984), then -8.9 ps (11)
   * - routed
     -
     -
     - -50.9 ps (64), hold -3.0 ps (2), 0 router violations
   * - ECO, final
     -
     -
     - -19.3 ps (23), hold +11.5 ps, ``shift`` hold +9.3 ps

``top-19`` tested the start bit of a dropped word after the core transmit
port register (review case RV-1). The top's placement moved far on that
small change, as ``top-14`` and ``top-15`` did, so the change was taken back
(``f308164``) and ``top-20`` repeats ``top-18`` stage for stage, since the
flow is deterministic at its thread count.

The routed stage of ``top-20`` misses by about as much as ``top-17`` did
(-50.9 ps on 64 endpoints against -50.8 ps on 31). Its ECO did not close it:

.. code-block:: text

   eco: clk_core registers up to 570.2 ps, clk_cfg at 419.9 to 421.6 ps, 2 taps: 36.3 ps of delay needed, 24.4 ps of room
   eco: BUFx2_ASAP7_75t_SL at the taps, clk_cfg now at 436.2 to 437.9 ps, 134.0 ps ahead of clk_core's latest register
   eco: 1 slew, load and fanout violations, 115 setup ends miss
   eco: more than 100 setup ends miss, so the ECO mends hold alone
   eco: setup -67.8 ps worst, -1126.5 ps in all; hold 0.0 ps worst, before
   eco: setup -19.3 ps worst, -173.3 ps in all; hold 0.0 ps worst, after

The cause is the ``clk_core`` tree, which comes out later than on
``top-17``: its latest register is at 570.2 ps after the ECO's leaf sizing
(548 ps on ``top-17``; the flow's slow-corner report of the final stage puts
``u_tx_steering.g_lane[6].all_bus[39]`` at 578.9 ps). The ECO's tap delay
for ``clk_cfg`` then cannot bring it within 120 ps of that register under its
450 ps bound, and the clock changes leave 115 setup ends missing, over the
ECO's limit of 100 for setup repair. One trial of the ECO alone with that
limit at 150, on a copy of the routed database, ended at -16.7 ps (TNS
-29.1 ps), so the limit is not the cause, and the flow keeps it.

The project's clock tree and flat timing checks then ran on ``quad-10``
and ``top-20`` (``checks-11``, with CI and the quad's sign-off run beside
them):

.. code-block:: text

   clk_core    port, clk_cfg joined         49388    433.1..578.9    650   145.9    120   58.0   73.0 3828    0 2641    2     0  FAIL
   clk_cfg     clk_core port                  125    433.1..434.7    450     1.6     60   20.3   27.8   16    0    0    1     0  pass
   clock_tree: hankora_pcs kr fast: FAIL (timed out after 1200 s)
   pcie   slow  clk_core          -19.1     23       32.1      0
   pcie   fast  clk_core          156.3      0        7.6      0

The quad's rate clock trees pass at both rates (``kr``: 285.5 to 304.9 ps,
skew 19.4 ps). The top's two ``kr`` sessions of the clock tree check timed
out and gave no figures. Flat timing finds no unconstrained endpoint and
meets hold and ``shift``. Not run on ``top-20``: the top's sign-off run,
the scan shift simulation, the targets check and the hand-off views.

The rate switch run on the final netlist of ``quad-10`` with the layout's
delays (``make rate-switch-netlist``) gives the same pulses as on
``quad-9``: switches of 9.8 and 10.0 ``pma_kr`` cycles, 0 errors on the
other quads, shortest low pulse 471 ps at SS and 486 ps at FF against
500 ps (the listed miss ``rate-switch-netlist``). On the RTL it passes:
11.0 cycles, 500 ps, 0 errors.

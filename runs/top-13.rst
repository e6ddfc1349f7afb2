Top ECO for the SRAM leaves' slew and the clk_core skew
=======================================================

Run ``top-13`` is the top that the flow of commit ``8d6b002`` builds. Its
stages up to routing are those of ``top-12``: synthesis gave the same
netlist byte for byte, the placed DEF is the same, and routing ends at
``clk_core`` -50.8 ps on 31 endpoints as before. Only the ECO and final
stages differ. The quad is ``quad-9`` unchanged: its ECO ran again and
wrote the same GDS (checksum ``8eb2f0dfae06e360864217138953e5f3``) and the
same four views.

Causes
------

The clock tree report of ``clocks-3`` on ``top-12`` showed 95.4 ps of
clock-pin slew at SS, against the 60 ps that the tree is built to. Every
pin over the limit sits on one of the 16 leaves that also carry an SRAM
clock pin. The tree stage hangs each SRAM clock pin on a register leaf
after the tree is built, so those leaves, sized for their registers,
also drive the SRAM's pin and its wire:

.. code-block:: text

   g_lane[5] SRAM  clknet_leaf_587  BUFx6f  19 sinks  worst slew 95.4 ps  SRAM at 544.7 ps
   g_lane[1] SRAM  clknet_leaf_406  BUFx6f  17 sinks  worst slew 94.3 ps  SRAM at 544.3 ps
   g_lane[14] SRAM clknet_leaf_530  BUFx16f 23 sinks  worst slew 61.1 ps  SRAM at 518.8 ps

The same slow edges made those SRAM clock pins the latest sinks of
``clk_core`` (544.7 ps), which set the 121.0 ps skew of ``checks-7``.

The other end of that skew is ``clk_cfg`` at 423.6 ps, 16 ps short of the
tree stage's aim of 440 ps. The tree stage reads the divided clock with
both corners loaded, and then its arrivals come out 22.8 ps late: at
``u_regs.control_bifurcation[0]`` 446.5 ps against 423.7 ps in the slow
scene alone, with the same wires. The source latency of a generated clock
mixes the corners there. The tree stage's aim was met on a figure that was
too late, so the divider's taps were never delayed.

Fix
---

The ECO stage now starts with two steps on the extracted wires.

* Each leaf buffer that drives an SRAM clock pin is sized up through the
  tree's buffer list until its sinks see at most 60 ps at SS. Fifteen
  leaves went from ``BUFx6f`` to ``BUFx12f`` (48.3 to 58.8 ps after), and
  the one already at ``BUFx16f`` stays at 61.1 ps.
* The ``clk_cfg`` taps get the fastest buffer that brings ``clk_cfg``
  within 114 ps of ``clk_core``'s latest register and keeps it under
  446 ps. ``clk_cfg`` is read in the slow scene alone. One ``BUFx2``
  added 13.6 ps.

.. code-block:: text

   eco: 30 clock buffers sized up for slew
   eco: clk_cfg read 22.8 ps late with both corners loaded, at u_rst_cfg_sync.stage1$_DFF_PN0_/CLK
   eco: clk_core registers up to 540.2 ps, clk_cfg at 423.6 to 426.2 ps, 2 taps: 2.6 ps of delay needed, 19.8 ps of room
   eco: BUFx2_ASAP7_75t_SL at the taps adds 13.6 ps
   eco: setup -64.7 ps worst, -1139.4 ps in all; hold -2.6 ps worst, before
   eco: setup 0.0 ps worst, 0.0 ps in all; hold 0.0 ps worst, after

The later tap costs the ``clk_cfg`` to ``clk_core`` paths 14 ps before the
ECO's repair (-64.7 against -50.8 ps), and the repair then meets them.

The reset ports also get an arrival at the ``clk_core`` edge (commit
``7b73701``). The one-period bound from them had left the D inputs of the
quads' ``rst_pma_n`` synchronizers unconstrained in flat timing.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-12``
     - ``top-13``
     - run
   * - final setup, hold, ``shift`` hold (flow)
     - +9.5, +11.5, +11.5 ps
     - +6.8, +11.5, +11.5 ps
     - flow
   * - ``clk_core`` with ``clk_cfg``, SS
     - 423.6 to 544.7 ps, skew 121.0 ps
     - 437.1 to 545.2 ps, skew 108.1 ps
     - ``checks-7``, ``checks-8``
   * - ``clk_cfg`` from the ``clk_core`` port
     - 423.6 to 426.2 ps
     - 437.1 to 439.6 ps (limit 450)
     - ``checks-7``, ``checks-8``
   * - worst clock-pin slew, top, SS
     - 95.4 ps
     - 61.1 ps
     - ``clocks-3``, ``checks-8``
   * - flat ``clk_core`` setup SS, hold FF
     - +7.7, +10.4 ps
     - +11.5, +10.4 ps
     - ``checks-7``, ``checks-8``
   * - unconstrained endpoints, flat
     - 4 in ``pcie`` and ``kr``
     - 0 in every mode and corner
     - ``checks-7``, ``checks-8``

``checks-8`` ran ``make check-clock-tree``, ``make check-flat-timing`` and
``make check-scan`` on ``quad-9`` and ``top-13``. The clock tree check
passes every judged tree, and flat timing passes all six sessions with
``check_setup`` clean. The scan check shifts every chain of the final
netlists and finds shift clean in flat timing:

.. code-block:: text

   scan_shift: 12 chains, 1585 shift cycles
   SCAN PASS: 12 chains
   scan_shift: 68 chains, 1746 shift cycles
   SCAN PASS: 68 chains
   flat_timing: pass, 1 sessions with nothing unclocked or unconstrained

Open
----

* The SRAM leaf of lane 14 stays at 61.1 ps at SS, since its buffer is
  already the largest of the list. The sign-off limit is 60 ps at TT.
* The cause of both faults lies in the tree stage, which still hangs the
  SRAM pins on leaves without resizing them and still aims ``clk_cfg`` on
  the mixed figure. The ECO mends the layout that the tree stage leaves.
  The tree stage was not changed in this run, since a new tree gives a new
  routed layout.
* Routing still ends at -50.8 ps on 31 endpoints, which the ECO meets, so
  ``check-route-top`` stays listed.

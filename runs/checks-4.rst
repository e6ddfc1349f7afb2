Own checks on the layout of top-6
=================================

The project's own checks ran (``make own-checks``, run ``checks-4``) on the
final layouts of ``top-6``: the quad of ``top-4`` and the top of commit
``852d88a``.

.. list-table::
   :header-rows: 1

   * - check
     - ``checks-3`` (``top-4``)
     - ``checks-4`` (``top-6``)
   * - flat ``clk_core`` setup, SS
     - -22.9 ps (3)
     - -20.5 ps (127)
   * - flat ``pma_pcie_<q>`` setup, SS
     - +1.5 ps
     - -21.0 ps (64)
   * - flat hold, FF
     - +6.0 ps
     - +9.2 ps
   * - flat ``shift`` hold, SS / FF
     - -97.3 ps (1,259) / -68.4 ps (2,333)
     - +26.9 ps / +4.5 ps
   * - unconstrained endpoints, functional / ``shift``
     - 73 / 5
     - 73 / 5
   * - ``clk_core`` tree
     - 99.9 to 581.7 ps, skew 481.8 ps
     - 101.5 to 547.4 ps, skew 445.8 ps
   * - ``clk_cfg`` tree
     - 382.3 to 383.9 ps
     - 381.5 to 384.4 ps
   * - rate clock trees, ``pcie`` and ``kr``
     - 282.1 to 297.5 ps, skew 15.2 ps
     - the same quad
   * - scan shift simulation
     - every chain of both levels
     - every chain of both levels
   * - four-state reset
     - pass
     - pass
   * - instances
     - 368,407
     - 374,009

The feed of ``scan_clk`` to the quads' scan pins removed every ``shift``
hold miss of the flat timing. The quads' ``scan_clk`` pins now come 20 to
27 ps after their ``clk_core`` pins at the outer quads and within 10 ps at
the inner ones.

The flat setup misses have two sources. The 64 ``pma_pcie`` endpoints are
the PHY receive words: the buffer under each quad pin adds 22 ps at SS to a
path that had 1.5 ps, so the window between the quad's hold padding on its
PHY inputs and the 350 ps input budget no longer holds at the top's port.
The quad was hardened with the specification's budget at its own pin, and
would have to take the top's buffer into its budget to close here. The
``clk_core`` misses are mostly the ``core_tx_*`` inputs of the top
(worst ``core_tx_data_12[3]``, -20.5 ps), where a port wire of 67 ps and
five hold delay cells (176 ps) follow the 370 ps budget, and the register
block's ``read_address`` paths. The flow's own report of ``top-6`` shows
-5.3 ps on 5 endpoints, all in the register block. Why the flat run finds
the port inputs 15 ps worse than the flow on the same extracted wires has
not been traced yet.

The ``clk_core`` skew still counts the two divider registers at the trunk
tap (101.5 ps); the quads' registers lie between 492.3 and 523.4 ps and
the latest sink of the top at 547.4 ps.

Not run here: the IR target (no sign-off report of this layout yet).

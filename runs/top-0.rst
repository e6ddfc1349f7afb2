First top-level placement
=========================

The top's first placement stopped at scan stitching:

.. code-block:: text

   scan_stitch: 18 chains needed, 10 ports

At 25,100 registers, 17 chains of at most 1,500 are needed on ``clk_core``
and one on ``clk_cfg``, but the plan gave the top 10 chains of its own. The
top now has 20 (ports ``scan_in_0`` to ``scan_in_19``), and the quads' chains
follow at ``20 + 12q + c``.

A scratch run with the chain limit loosened went through detailed routing
with no router violation and no overflow, which shows that the floorplan
carries the band's wiring. Its timing showed two faults:

.. list-table::
   :header-rows: 1

   * - clock
     - WNS after routing (ps)
     - cause
   * - ``clk_core``
     - -666
     - the deskew decision ran from ``u_deskew.head_skp_q`` to the lanes'
       ``drop`` through about 30 stages and across the band with no register
       at the far end
   * - ``pma_pcie_<q>``
     - -898 to -1,025
     - ``scan_in_*`` was timed in ``pcie`` mode with a ``clk_core`` input
       delay into the quads' chain inputs, which carry no function there

Both are being fixed, the first in the RTL (a register at each end of the
cross-band path, as the plan requires) and the second in the constraints.

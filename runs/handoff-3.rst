Hand-off views of quad-10 and top-21
====================================

Run ``handoff-3`` is ``make handoff`` in the build folder that holds the
final layouts of ``quad-10`` and ``top-21``, at commit ``ad0ddc4`` with a
clean tree. It wrote the abstract and the three timing views of the top
from its final layout, one session a corner, the mode constraints of both
levels, gathered 24 files and checked each abstract's die and pins against
its final DEF. The manifest begins:

.. code-block:: text

   # Hankora-PCS hand-off
   status complete
   commit ad0ddc41a16b99439e3111f8f2cfd87616597bad
   tree clean
   written 2026-12-27 10:06 UTC
   pcs_quad pcs_quad.gds 73943500 008f4ff3680ffc9d... layout
   pcs_quad pcs_quad_slow.lib 3069575 701afb5a747046c8... timing SS 0.63V 100C
   hankora_pcs hankora_pcs.gds 292545070 3b23b9d4d38cfd69... layout
   hankora_pcs hankora_pcs_slow.lib 9173351 22c528dd547bb34a... timing SS 0.63V 100C
   hankora_pcs hankora_pcs.v 19083372 14081565aa47d6e1... netlist
   hankora_pcs hankora_pcs_shift.sdc 1489613 fb7e6ebdddd0571d... constraints shift
   pin_order: pcs_quad: 867 pins and the die of pcs_quad.lef agree with pcs_quad.def
   pin_order: hankora_pcs: 2964 pins and the die of hankora_pcs.lef agree with hankora_pcs.def

As in ``handoff-2``, the three SPEF files of a level are one extraction,
the top's Liberty views time mode ``pcie``, and the SRAMs are empty cells
in the GDS. The pin order did not change, so ``make pin-order`` was not run
again.

Hand-off views of quad-9 and top-17
===================================

Run ``handoff-2`` is ``make handoff`` in the build folder that holds the
final layouts of ``quad-9`` and ``top-17``, built by the flow of commit
``fc0a3e7``, at commit ``17f1623``. The three files that the manifest
counts as changed were the README, the table of runs and the record of
``top-17``. It wrote the abstract and the three timing views of the top
from its final layout, one session a corner, took the quad's views and
both levels' mode constraints as they stood, gathered 24 files and checked
each abstract's die and pins against its final DEF. The manifest begins:

.. code-block:: text

   # Hankora-PCS hand-off
   status complete
   commit 17f1623cb6e592281f4817045640c5e7badb0be2
   tree modified, 3 files differ from the commit
   written 2026-12-26 14:48 UTC
   pcs_quad pcs_quad.gds 74198108 1a6530d5061271f3... layout
   pcs_quad pcs_quad_slow.lib 3055825 5656a2eda0028a05... timing SS 0.63V 100C
   hankora_pcs hankora_pcs.gds 293072088 2e636cf26b2df4ec... layout
   hankora_pcs hankora_pcs_slow.lib 9117547 7bd37a25ca45d135... timing SS 0.63V 100C
   hankora_pcs hankora_pcs.v 18920722 1e0d9b5c63877e3e... netlist
   hankora_pcs hankora_pcs_shift.sdc 1477829 aad21c9b60a04c8b... constraints shift
   pin_order: hankora_pcs: 2964 pins and the die of hankora_pcs.lef agree with hankora_pcs.def

The quad's files are those of ``handoff-1``, byte for byte. The top's
netlist, GDS and views changed with the ECO of ``top-17``. Its mode
constraints differ from those of ``handoff-1`` only in the register that
stands for the mean ``clk_core`` arrival (``-reference_pin``), which the
views take from the final layout: ``u_tx_steering.g_lane[8].all_bus[26]``
on ``top-13`` and ``u_tx_steering.g_lane[7].pair_bus[3]`` on ``top-17``. As in ``handoff-1``,
the three SPEF files of a level are one extraction, the top's Liberty
views time mode ``pcie``, and the SRAMs are empty cells in the GDS.

Hand-off views of quad-9 and top-13
===================================

Run ``handoff-1`` is ``make handoff`` in a build folder that holds the
final layouts of ``quad-9`` and ``top-13``, built by the flow of commit
``8d6b002``, at commit ``6ebaf36``. The 10 files that the manifest counts
as changed were make rules, tests and records of the rate switch run, none
of the flow, the constraints or the RTL. It wrote the abstract and the three timing views of the top
and the mode constraints of both levels from their final layouts, one
session a corner and a mode, then gathered 24 files into
``build/handoff/`` and checked each abstract's die and pins against its
final DEF. The manifest begins:

.. code-block:: text

   # Hankora-PCS hand-off
   status complete
   commit 6ebaf36babfc47b96e9f32d6713eb7211016bddf
   tree modified, 10 files differ from the commit
   written 2026-12-26 06:42 UTC
   note the kit has one set of extraction rules, so the slow, typical and fast SPEF of a level are one extraction
   note the Liberty views of hankora_pcs time mode pcie; kr and shift need the netlists, SPEF and mode SDC
   # level file bytes sha256 view
   pcs_quad pcs_quad.gds 74198108 1a6530d5061271f3... layout
   pcs_quad pcs_quad_slow.lib 3055825 5656a2eda0028a05... timing SS 0.63V 100C
   pcs_quad pcs_quad.v 7776077 5ff9112c1a004b1e... netlist
   pcs_quad pcs_quad_pcie.sdc 377646 ef773c41214da56f... constraints pcie
   hankora_pcs hankora_pcs.gds 293064804 e31890ac88a8db63... layout
   hankora_pcs hankora_pcs_slow.lib 9112307 2a39f8958bb7c204... timing SS 0.63V 100C
   hankora_pcs hankora_pcs.v 18920645 e772328db38121dc... netlist
   hankora_pcs hankora_pcs_pcie.sdc 1238733 58ce4db2c19f7a9e... constraints pcie

The kit has one set of extraction rules, so the three SPEF files of a
level are one extraction, and the manifest says so. The top's Liberty
views time mode ``pcie``; the other modes need the netlists, the SPEF and
the mode constraints. The SRAMs are empty cells in the top's GDS, since
the kit's SRAM has no layout.

Whole sign-off of the top on top-21, with the four new bench tests
==================================================================

Run ``so-top-12`` is the sign-off command's whole run of the top with
``--record`` (``signoff run signoff/hankora_pcs.toml -j 5 --record``,
version 1.6d) on ``top-21`` with ``quad-10`` in place, from a clean
checkout of commit ``9502b9c`` on the build folder of ``so-top-11``. It
took 152 minutes, with CI's dry run ``ci-11`` and the rebuild
``rebuild-1`` beside it for part of that time. The machine's memory use
peaked at 39.7 GB of 47 GB, with CI's own sign-off checks running.

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 63 s
           error legal: check_placement gave no verdict
   PASS  equiv        6 of 6 items passed, 1397 s
   PASS  lvs          7 of 7 items passed, 1492 s
   PASS  coverage     3 of 3 items passed, 2690 s
   PASS  bench        24 of 24 items passed, 2862 s
   PASS  electrical   19 of 19 items passed, 2948 s
   PASS  slack        72 of 72 items passed, 2960 s
   PASS  power        11 of 11 items passed, 3184 s
   PASS  ir           2 of 2 items passed, 3600 s
   PASS  routing      5 of 5 items passed, 4351 s
   PASS  gatesim      24 of 24 items passed, 4630 s
   PASS  drc          3 of 3 items passed, 6476 s
   PASS  mutants      2 of 2 items passed, 6802 s
   PASS  clocks       21 of 21 items passed, 9107 s
   PASS  sdc          38 of 38 items passed, 9112 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pcs_quad: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL hankora_pcs (not signed off): 27 passed; failed: levels; open: placement

Every other check passed: lock, size, structure, grid, design, crossings,
macros, rtl, parasitics, corners, exceptions, constrained and goals.

The legality check stopped as on every top layout since ``top-6``, the
listed fault of the command (``hankora_pcs:placement``).

``levels`` failed because the quad's own whole run in the build folder,
``so-quad-11``, had read the bench files before commit ``9502b9c``. The
quad is tested where it stands, by the top's bench, so its run counts those
files among its inputs, and after the change no quad run had judged this
GDS with this RTL and bench. The quad's whole run was repeated on the same
GDS (``so-quad-12``, SIGNOFF PASS), and the check alone then passed
(``so-top-12b``: ``build/signoff/pcs_quad/report.json says PASS``). No
whole run of the top has been made since, so no single run of the top
gives its verdict. With ``levels`` passing, the only check of the top that
does not pass is the listed placement fault.

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - setup, SS
     - +1.5 ps in ``pcie`` and ``kr`` (``core_tx_data_14[41]`` to its port
       register), +64.6 ps at the core outputs
   * - hold, FF
     - +5.3 ps in every mode (a scan input of lane 15's SRAM address
       register)
   * - clock-pin slew, TT
     - 45.1 ps, 0 of 28,467 pins over 60 ps
   * - port skew, SS
     - ``clk_core`` 16.9 ps (at most 37.0), ``clk_cfg`` 0.9 ps, ``scan_clk``
       75.9 ps (at most 250)
   * - signal slew and load
     - 0 pins over in every mode and corner (worst 211.2 ps against 320)
   * - static IR drop
     - 1.23% on ``VDD``, 1.07% on ``VSS`` (at most 1.5%)
   * - power
     - 141.1 mW over ``test=workload`` in ``pcie`` at SS (SRAMs and quads
       as their Liberty views and 3 mW per SRAM state)
   * - DRC
     - 258 rules on 224 of 1,120 windows, no marker outside the 16 rules
       that stock blocks break too
   * - coverage
     - 98.99% of lines, 98.53% of branches
   * - mutants
     - 28 of 30 (survivors 7 and 12), control 20 of 20
   * - bench
     - 24 of 24 items; ``FIGURE payload_gbps 252.1``,
       ``FIGURE kr_payload_gbps 160.0``
   * - die area
     - 108,083 um2 (555.984 by 194.4 um)

Mutant 23 is caught, by ``write_wait``. Survivors 7 and 12 are those for
which ``bench-5`` gives the reasons that no port shows them.

Noted by the command and not judged: the SRAMs' and quads' power is only
what their Liberty views state, so power and IR drop are estimates; timing
through the SRAMs rests on their typical-only views; the top is timed by
the quad's Liberty views, not flat; the DRC deck ran on a sample of
windows; equivalence compares with ``scan_en`` and ``scan_mode`` low; no
bench run toggles ``scan_clk``.

In this run the four quads counted 0 mW in the power check's instance
table, since their timing views carry no power. The configuration then
gave each quad the 12.35 mW of its own run over the same workload
(``power.macro_mw``), and power and IR drop were run again alone with a
folder of their own (``so-top-12p``, ``--only power,ir``, 27 minutes):

.. code-block:: text

   PASS  power        11 of 11 items passed, 1364 s
   PASS  ir           2 of 2 items passed, 1598 s
   figures: power_mw=190.46

The block takes 190.5 mW over the workload at SS with the quads. The
static drop stays 1.23% on ``VDD`` and 1.07% on ``VSS``, at the same SRAM
nodes of lanes 1 and 0 on the north edge.

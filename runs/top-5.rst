Top layout with the port buffer strip, the SRAM grid and the scan clock feed
===========================================================================

Runs ``top-5`` and ``top-6`` built the top with four changes that the
sign-off of the ``top-4`` layout (``so-top-2``) and the own checks
(``checks-3``) called for. Both used the quad of ``top-4``, whose flow did
not change (its final DEF came out identical), and six threads. ``top-5``
ran the whole flow. ``top-6`` ran again from the tree stage with the
two fixes below, and is the layout of commit ``852d88a``.

Port buffers
  ``so-top-2`` found 516 ports that run straight from the south edge to a
  quad pin with no buffer. The quads now stand on a strip of eight rows and
  the row halo (4.32 um), and each port that meets a quad pin gets a kept
  buffer right under its pin (516 ``BUFx3`` and 8 ``BUFx4`` on the PHY
  clocks). The die grew from 555.6 x 190.1 um to 555.6 x 194.4 um.

SRAM grid
  ``so-top-2`` measured 2.46% on VDD and 2.42% on VSS, worst at the SRAM of
  lane 15. An SRAM draws 6.78 mW in the sign-off (3.78 mW of its own
  Liberty power at the workload and the specification's 3 mW added), about
  25 times the current per area of the band's logic, and had three M5
  straps, one or two M7 straps and at most one M8 strap of each net. Each
  SRAM now gets M5 straps at a 1.44 um pitch and M7 straps at 4.32 um,
  joined to the M6 and M8 straps above, and M8 runs at 10.8 um. A static
  analysis of our own, calibrated on the ``top-4`` layout (2.61% against
  the sign-off's 2.46%), reads 0.76% on VDD and 0.85% on VSS with the new
  grid. The sign-off command has not yet judged it.

Scan clock feed
  ``checks-3`` found the quads' ``scan_clk`` pins up to 250 ps behind
  their ``clk_core`` pins in ``shift``, because placement repair had
  buffered the ``scan_clk`` net as data. The tree stage now takes those
  buffers off and lays one chain of ``BUFx12f`` a quad, 60 um a stage, and
  pads the near quads to the arrival at their ``clk_core`` pin.

Shift in the flow
  The top now times ``shift`` beside ``pcie`` from the tree stage on, so
  hold repair sees the scan inputs (``so-top-2``: -116.1 ps on 49
  endpoints). The test nets that case analysis holds (``scan_en``,
  ``scan_mode``) get their slew repaired at global route, with every other
  net held (``so-top-2``: 149 pins over the limit at SS, worst 1.48 ns at a
  clock gate's test pin).

``top-5`` showed two faults, which ``top-6`` mends:

* The ``clk_cfg`` scan leg was delayed until the two domains' mean
  arrivals met in ``shift``. In function ``clk_cfg`` runs 110 ps ahead of
  ``clk_core``, so 151 ``clk_core`` to ``clk_cfg`` paths missed hold in
  ``shift`` by up to 41.5 ps (``read_snapshot`` into ``s_axi_rdata``, the
  reset of ``u_rst_cfg_sync``). The leg is now delayed by what the trunk
  tap and the divider add between the two roots in function (186.3 ps, 8
  buffers, against 295.9 ps and 13).
* The slew repair of the test nets ran in the ECO, where with the shift
  hold repair it touched 12,137 nets. The rerouted layout was worse
  (-37.8 ps, TNS -324.1 ps), so the ECO kept the routed one. The repair now
  runs at global route, before detailed routing.

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-4``
     - ``top-5``
     - ``top-6``
   * - placed ``clk_core``
     - +12.3
     - +20.8
     - +20.8
   * - after the tree, setup / hold / ``shift`` hold
     - -30.9 (1) / +6.4 / not timed
     - +2.8 / +6.6 / +6.6
     - +0.5 / +6.4 / +6.4
   * - routed, setup / hold
     - -50.1 (16) / -5.8 (2)
     - -29.7 (4) / -13.2 (2)
     - -36.9 (33) / -15.4 (1)
   * - routed ``shift`` hold
     - not timed
     - -21.4
     - +5.0
   * - final, setup / hold / ``shift`` hold
     - -0.9 (1) / +5.6 / not timed
     - -29.9 (4) / -13.2 / -41.5 (ECO rejected)
     - -5.3 (5) / +11.2 / +5.3
   * - ``pma_pcie_<q>`` routed setup
     - +128.6
     - +81.5
     - +81.9

Slack is in ps at SS with 5% OCV from the flow's own reports; the count of
failing endpoints is in parentheses. The router left no violation in any of
them.

The five endpoints that ``top-6`` leaves are in the register block
(``u_regs.read_address`` into ``read_snapshot``), the same paths that
``top-4`` left. The buffers under the quads cost the PHY receive paths
22 ps at SS in flat timing (``checks-4``); the top's own view of the quad
shows 47 ps less ``pma_pcie`` slack, which also counts the buffers on the
PHY clocks.

Not run on this layout: the sign-off command whole. Its electrical, slack,
power and IR checks ran on ``top-6`` as ``so-top-3t`` and ``so-top-3p``
(electrical pass, IR 1.24%, setup -13.9 ps on 51 ``core_tx`` inputs).

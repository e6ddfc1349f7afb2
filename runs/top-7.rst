Top ECO against surplus hold padding, and shift timed on routed wires
=====================================================================

Run ``top-7`` rebuilt both levels with the flow of commit ``aa62287`` and
six threads, and ``top-8`` ran the top's ECO and final stages again on the
same routed database with the wider trimming margin of commit
``d9bea53``. ``top-8`` is the layout of that commit. The quad's flow did not change in effect: its route, ECO and
final DEF and its three timing views came out identical to those that
``so-quad-5`` judges. The top's stages up to routing also match ``top-6``
(routed ``clk_core`` -36.9 ps on 33 endpoints). Only the ECO differs.

Cause
-----

``so-top-3t`` found setup misses of up to 13.9 ps on 51 ``core_tx``
inputs, with 60.8 ps of hold slack at FF on the same endpoints. Each of
those inputs carried four or five delay cells (up to 176 ps at SS):

.. code-block:: text

   370.0  867.5 ^ input external delay
    26.3  893.8 ^ core_tx_data_8[7] (in)
    60.4  954.2 ^ rebuffer2419/Y (BUFx3_ASAP7_75t_R)
    31.6  985.8 ^ hold78320/Y (HB1xp67_ASAP7_75t_R)
    32.0 1017.9 ^ hold92679/Y (HB1xp67_ASAP7_75t_R)
    47.0 1064.8 ^ hold92680/Y (HB2xp67_ASAP7_75t_R)
    ...
          -8.8   slack (VIOLATED)

Two faults of the flow put them there.

* The routed stages read the extracted wires with ``read_spef -corner``
  for the flow's two corners. The scenes of ``shift``, which the flow times
  beside ``pcie`` since ``top-5``, got no wires at all, so routed ``shift``
  timing was wireless: ``scan_clk`` reached a ``core_tx`` port register at
  168 to 198 ps at FF instead of 259 to 301 ps. The ECO's hold repair then
  padded ``shift`` hold that sign-off does not see. Estimated parasitics
  before routing reach every scene and were not affected.
* Hold repair at global route padded these inputs, and nothing took the
  padding back once the extracted wires showed it was not needed.

Fix
---

``extract_routed`` now reads the file into every scene where the level's
settings ask (``spef_every_scene``; the top only, since on the quad it
changes the hold repair and the quad's layout is the one that
``so-quad-5`` judges). The ECO takes delay cells off each path within
20 ps of a setup miss, the slowest first, while the hold slack at the end,
over every mode and corner, stays above the hold margin plus 5 ps. A cell
that drives more than that end stays. The ECO then repairs setup to a
15 ps margin, because sign-off reads the ``core_tx`` inputs later than the
flow: with both corners loaded, the port budget counts from a register
that the slow corner reaches 10 ps earlier than sign-off's reference, and
sign-off's extraction gives the port wires about 5 ps more.

Four trial ECOs on a copy of the ``top-6`` routed database (four threads)
chose the settings. Figures are the flow's own, then the worst ``clk_core``
setup in a session with the slow corner alone:

.. list-table::
   :header-rows: 1

   * - ECO
     - flow setup (ps)
     - slow corner alone (ps)
     - hold, ``shift`` hold (ps)
     - nets rerouted
   * - ``top-6`` (no trimming, ``shift`` without wires)
     - -5.3 (5)
     - not measured (sign-off: -13.9, 51)
     - +11.2, +5.3
     - 7,362
   * - trimming, ``shift`` without wires
     - -2.9 (10)
     - -12.5
     - +11.2, +5.7
     - 7,420
   * - trimming, ``shift`` with wires
     - -0.3 (2)
     - -8.8
     - +11.4, +10.7
     - 1,908
   * - as above, setup margin 10 ps
     - +4.7
     - -0.5
     - +11.4, +10.7
     - 2,017
   * - as above, setup margin 15 ps (``top-7``)
     - +8.0
     - +0.5
     - +11.4, +10.7
     - 2,178

In the first trial the ECO's hold repair put new delay cells on the same
inputs right after the trimming, which is how the wireless ``shift`` timing
was found.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-6``
     - ``top-7``
   * - routed ``clk_core`` setup
     - -36.9 ps (33), TNS -326.9 ps
     - the same
   * - routed ``shift`` hold
     - +5.0 ps (without wires)
     - -15.5 ps
   * - final ``clk_core`` setup
     - -5.3 ps (5)
     - +8.0 ps
   * - final hold, ``shift`` hold
     - +11.2 ps, +5.3 ps
     - +11.4 ps, +10.7 ps
   * - router violations, antennas
     - 0, 0
     - 0, 0

Sign-off's slack and electrical checks on ``top-7`` (``so-top-4t``,
``--only slack,electrical``) passed electrical and read setup -6.0 ps on 3
endpoints (from -13.9 ps on 51), hold +10.6 ps:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 2501 s
   OPEN  slack        70 of 72 items passed, 2512 s
           fail setup/pcie/SS: -0.005986 ns (at least 0), core_tx_data_3[36] to g_tx_port[3].data_q[36]$_DFF_P_/D; 3 of 61815 endpoints miss

The flow's own session, with both modes loaded, reads two of them at
+12.9 and +11.5 ps on ``top-8``, where the ECO could not take their cells
off, about 14 to 19 ps above sign-off, so a 20 ps trimming margin could
not reach them.
``top-8`` widens the trimming margin to 35 ps: 487 cells were chosen and
446 taken off, and the flow reads +10.0 ps. The resizer's buffer removal
refused the other 41, all next to the kept port buffers, which
are dont_touch. A trial that moved those loads by hand with the flag
lifted took all 487 off, but its flow setup fell to +1.9 ps and two other
``core_tx`` inputs came out 6.5 ps short with the slow corner alone, so it
was not kept.

.. list-table::
   :header-rows: 1

   * - stage
     - ``top-7``
     - ``top-8``
   * - delay cells chosen, taken off
     - 153, 144
     - 487, 446
   * - final ``clk_core`` setup (flow)
     - +8.0 ps
     - +10.0 ps
   * - final hold, ``shift`` hold (flow)
     - +11.4 ps, +10.7 ps
     - +11.4 ps, +10.7 ps
   * - router violations, antennas
     - 0, 0
     - 0, 0

The ECO leaves ``check-route-top`` open, since CI judges the routed stage.
What sign-off makes of ``top-8`` is in ``so-top-4``.

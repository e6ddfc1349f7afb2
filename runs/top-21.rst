ECO of the top on the routed database of top-20
================================================

``top-20`` routed at -50.9 ps on 64 endpoints, and its ECO stage left
-19.3 ps on 23. The stages up to routing are kept as they are, since small
changes before the tree move the whole top (``top-14``, ``top-15``,
``top-19``). ``top-21`` is the ECO and final stage of commit ``ad0ddc4`` on
that routed database, built by ``make`` in a build folder that held
``top-20`` and ``quad-10``. Each trial below ran the ECO stage alone on a
copy of the routed database, about eight minutes with the final stage.

The settings of the ECO changed, and every stage hashes its level's
settings, so ``make`` would build both levels again from the floorplan.
That rebuild was not run in this session: the stages up to routing were
kept with ``make -o``, since their scripts did not change and the flow
wrote the same databases on earlier rebuilds at six threads. The quad's ECO
stage, run again, wrote the same database byte for byte, and the top's ECO
and final stage built by ``make`` wrote the same databases as the trial
(final checksum ``b863edd5...``, GDS ``63c4a455...``).

The misses of ``top-20``
------------------------

The 23 endpoints of the final stage were of two kinds:

* core transmit inputs into the port registers (``core_tx_start_7`` to
  ``tx_port_valid[7]`` at -19.1 ps), where four BUFx4 buffers that hold
  repair had placed at global route added 170 ps at SS, while the same end
  kept +45.7 ps of hold at FF on that path;
* ``u_regs.control_reverse`` (``clk_cfg``) to the lane clears
  (``clear_q``, -11.4 ps), which the ECO's clk_cfg tap delay of 16.3 ps had
  made later.

The trim of delay cells near a setup miss took only HB cells and the
mending buffer, and only cells on the worst early path to the end. On
``tx_port_valid[7]`` that path ran through ``core_tx_valid_7`` (+44.8 ps),
so the buffers of the late path stayed. The ECO also repaired setup only
where at most 100 ends missed, and the tap delay had brought 117 past zero.

Changes
-------

.. list-table::
   :header-rows: 1

   * - trial
     - change of the ECO stage
     - ``clk_core`` after the final stage
   * - eco-3
     - the loop that sized up the leaves of the latest ``clk_core``
       registers removed; every tap buffer tried, the fastest that fits
       kept (the list had been read as sorted by delay, so BUFx2 LVT,
       21.9 ps, was never tried after BUFx2 RVT, 31.0 ps)
     - -19.0 ps, TNS -115.6 ps (117 ends over the limit, hold alone)
   * - eco-4
     - up to 200 failing ends repaired at the top
     - -2.7 ps on 1 end
   * - eco-5
     - up to three rounds of repair, each routed and extracted
     - +3.5 ps; one slew violation (480 ps against 320 ps at a reversal
       bus load, also on ``top-20``)
   * - eco-6
     - a wire over its slew limit gets a buffer halfway
     - +3.4 ps, hold +6.1 ps; sign-off (``sot-21a``) -1.0 ps on
       ``core_tx_start_7`` to ``tx_port_valid[7]``
   * - eco-9
     - the trim judges each cell on the worst early path through it and
       takes buffers of any size that hold repair placed; the rounds go on
       until the worst end has 6 ps
     - +6.1 ps; sign-off (``sot-21b``) -0.4 ps on ``core_tx_data_14[41]``
   * - eco-10 (``top-21``)
     - the rounds go on until the worst end has 12 ps
     - +8.0 ps, hold +6.1 ps, no router, slew or antenna violation;
       sign-off (``sot-21c``) setup +1.5 ps, hold +5.3 ps
   * - eco-11
     - five rounds, until 15 ps
     - +7.9 ps: the last rounds changed nothing on ``core_tx_data_14[41]``

Sign-off reads the core transmit inputs 4 to 7 ps later than the flow, since
it drives the port from its own model of the driving cell (47.7 ps into the
21.8 fF of that port, against 28.1 ps in the flow) and takes another
register for the mean arrival. The rounds' aim of 12 ps covers that on
``top-21``.

.. code-block:: text

   eco: BUFx2_ASAP7_75t_L at the taps, clk_cfg now at 441.8 to 443.5 ps, 126.7 ps ahead of clk_core's latest register
   eco: 1086 delay cells chosen to come off paths near a setup miss
   eco: round 0, 1 slew, load and fanout violations, 117 setup ends miss
   eco: round 1, 0 slew, load and fanout violations, 1 setup ends miss
   eco: round 2, 0 slew, load and fanout violations, 0 setup ends miss
   eco: setup -73.4 ps worst, -1220.1 ps in all; hold 0.0 ps worst, before
   final      clk_core      setup WNS     8.0 TNS       0.0 (0)  hold WNS     6.1 TNS       0.0 (0)

The project's own checks
------------------------

The project's checks ran on ``quad-10`` and ``top-21`` (``checks-13``):

.. code-block:: text

   clk_core    port, clk_cfg joined         49388    438.4..574.2    650   135.7    120   58.0   72.4 ... FAIL
   clk_cfg     clk_core port                  125    438.4..440.2    450     1.7     60   20.3   27.8 ... pass
   pma_kr_0    u_quad_0 pin pma_kr          10634    279.7..299.1    380    19.4     60   38.4   50.0 ... pass
   pcie   slow  clk_core            6.1      0       30.7      0
   pcie   fast  clk_core          164.7      0        6.1      0
   flat_timing: pass, 6 sessions with no negative slack and nothing unconstrained
   SCAN PASS: 12 chains
   SCAN PASS: 68 chains

Flat timing across both levels passes in every mode and corner, with
``pma_pcie`` at +84.4 ps against the pin. The scan shift simulation shifts
every chain of both final netlists, and the clock arrivals of the
integration notes were measured again. The PHY paths between the top's
pins and the quads' pins, measured on ``top-21`` (``make phy-paths`` in a
scratch checkout), differ from those of ``top-17`` that the quad's
constraints hold by at most 0.6 ps (transmit 24.2 to 30.6 ps against 24.7
to 30.0 ps at SS), so the quad's output budget would be 0.7 ps tighter. The
quad was not laid out again for that, and flat timing meets the PHY words
at the pin by 84.4 ps.

The ``clk_core`` tree
---------------------

``clk_core`` with the ``clk_cfg`` registers spans 438.4 to 574.2 ps, a
skew of 135.7 ps against 120 ps (145.9 ps on ``top-20``). ``clk_cfg``
stands at 438.4 to 440.2 ps against its bound of 450 ps, so even at that
bound the latest ``clk_core`` sinks (the SRAM clock pins of lanes 6 and 15
at 574 ps, the gated branch of ``u_tx_steering.g_lane[6].all_bus`` at up to
572 ps) would leave 124 ps. Three attempts on the routed tree did not
bring them in:

* Moving the leaves of the latest registers to an earlier net of their own
  gated branch (eco-1, eco-2) overloaded those nets: the latest register
  went from 568.4 to 586.5 ps and, with three rounds, to 601.0 ps.
* Sizing up every tree buffer on the clock path of the late sinks whose
  edge was slower than 20 or 30 ps, timed on the routed parasitics, left
  the latest sink at 566.0 to 572.3 ps.
* The old leaf sizing had made them later: 562 ps at routing, 579 ps after
  the ECO of ``top-20``.

Two trials built the tree again from ``top-20``'s placement with larger
tree buffers, since the latest branches ran through BUFx4 and BUFx6f cells
of 45 to 51 ps each:

.. list-table::
   :header-rows: 1

   * - trial
     - tree buffers
     - mean ``clk_core`` register at the tree stage
     - routed
     - after the ECO and final stage
   * - ``top-20``
     - BUFx4 to BUFx16f
     - 520.8 ps
     - -50.9 ps (64)
     - +8.0 ps with this ECO; skew 135.7 ps
   * - ``cts-1``
     - BUFx8, BUFx12f, BUFx16f
     - 497.8 ps
     - -66.5 ps (83), hold +0.6 ps; latest sink 547.5 ps
     - -21.0 ps on 52 ends, hold +9.3 ps; ``clk_cfg`` 105.4 ps ahead of
       the latest register in the ECO's reading
   * - ``cts-2``
     - BUFx6f to BUFx16f
     - 504.9 ps
     - stopped: repair at global route left -174.5 ps on 1,175 ends
     -

The larger buffers bring the tree within its skew, but ``cts-1``'s ECO
could not repair its 52 ends in three rounds, with or without the repair's
few-cells mode: they are logic paths inside the lanes (``kr_rate`` to
``head_skp``, the decoder's ``found_offset`` to ``second_burst_word``) and
core receive outputs, whose clock arrivals the new tree moved by tens of
picoseconds against each other. ``top-21`` therefore keeps ``top-20``'s
tree, which meets timing after its ECO and misses the skew target, and the
skew stays a listed miss (``check-clock-tree``).

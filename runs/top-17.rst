Scan port skew in shift: a lockup latch behind the divider
==========================================================

``so-top-7`` found one miss of the clock check that the layout can mend.
In ``shift`` the ``clk_cfg`` divider's register ``u_clk_div.in_reset`` ends
scan chain 10, so it drives ``scan_out_10`` as a scan port register:

.. code-block:: text

   port skew of scan_clk 333.1 ps against 250 ps at SS (251.5 ps at TT),
   u_clk_div.in_reset at 128.2 ps against the 461.3 ps mean of 1,201 scan port registers

The divider's two registers take the clock at the trunk's root, about
330 ps ahead of every other register, and review case PR-4 put them at the
end of their chain to keep a hop from them to a late neighbour from needing
about 480 ps of hold delay. The fix keeps them off the port: a lockup latch
(``DLLx1``) on their own clock follows them, and an ordinary register of the
chain, the one nearest to them, follows the latch and ends the chain. The
latch is transparent while the clock is low, so it passes their bit half a
shift cycle later, and the late register takes it at the next rising edge.

Three attempts
--------------

``top-14`` stitched the latch and the end register in the scan stitching
stage after global placement. Everything after that stage changed, and
the result was much worse than ``top-13``:

* Setup repair at placement stopped after three steps with the message
  that the target was out of reach. Its worst end was the PHY receive path
  to the quad pin at -128.8 ps, which only the tree gives back, and
  ``clk_core`` was left at -92.2 ps on 88 endpoints (``top-13``: +12.7 ps).
* The tree came out later: ``clk_core`` registers at 522.8 ps on average
  with the divider's tap at the root, against 496.4 ps. The tree stage then
  had to delay the taps, and its first buffer failed on the divider's
  ``dont_touch`` (``RSZ-3006``), a path that no earlier layout took. The
  stage was mended to restore ``dont_touch`` after the delay buffers.
* Routed, ``clk_core`` missed by 94.3 ps on 81 endpoints. The ECO found 106
  ends missing, over its limit of 100, so it mended hold alone and left
  -75.7 ps on 25. ``clk_cfg`` at 442.6 to 444.9 ps stood 120.6 ps ahead of
  the latest ``clk_core`` register (563.2 ps), over the 120 ps limit.

``top-15`` added the cause found in the placement repair: the PHY words
between the top's ports and the quad pins were left out of the repair at
placement, since ideal clocks misjudge them there. Repair then ran its
33 steps and met ``clk_core`` at +12.4 ps. But the tree builder, given the
new placement, built 2,548 buffers in 15 levels against 1,947 in 16 for
``top-13``. The ``clk_core`` registers came out at 551.2 ps on average and
the SRAM clock pins at up to 603.2 ps, so ``clk_core`` could not stay
within 120 ps of ``clk_cfg`` under its 450 ps bound. After the tree stage's
repair ``clk_core`` missed by 125.5 ps on 328 endpoints, and routed by
136.2 ps on 421. The run was stopped before its ECO. Why the tree came out
so much later on a placement whose registers moved little was not traced.

Both attempts show how far a change before the tree moves the top: the
stages after it are not stable against small changes in their input. So
the third attempt leaves every stage up to routing as it was in ``top-13``
and makes the change in the ECO stage on the routed database:

* It follows ``scan_out_10`` back through the buffers that serve the port
  alone to the divider's register at the chain's end, walks back along the
  chain, and picks the nearest register that is neither a divider register
  nor a synchronizer's first stage.
* It closes the chain where that register stood, places
  ``scan_lockup_tail_10`` on the divider register's clock net next to it,
  hangs the picked register behind the latch, and moves the port's buffer
  onto the picked register's output.
* The touched nets lose their wires and are routed again with the ECO's
  other changes. The hold buffers that the port path had needed stay.

Its first form, ``top-16``, moved the first buffer after the divider
register. That buffer also fed the divider's own next-state logic, so the
move changed the function. The whole sign-off run on ``top-16``
(``so-top-8``) found it and was stopped there:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1607 s
           fail registers: 1 of 28434 registers' next states differ from the synthesised netlist: u_clk_div.divided
           note: 1 registers of the final netlist have no partner: scan_lockup_tail_10

In ``top-16`` the buffer ``rebuffer16722`` took the picked register's output
where it had carried ``u_clk_div.in_reset``, and it drove both
``scan_out_buffer_10`` and the divider's ``OA21`` gate. The walk now stops
at the first buffer whose input net has another load, and only that buffer
moves. In ``top-17`` that is ``scan_out_buffer_10``, and ``rebuffer16722``
keeps the divider register's output.

The ECO stage also keeps the slowest tap delay buffer that stays within
the insertion bound when none fits both bounds, and takes a tried buffer
out by the net that it drives. ``top-14`` had failed there, since the
insertion may rename the buffer. A step that sizes up the leaf buffers of
the latest ``clk_core`` registers runs only when the taps cannot be delayed
far enough. Neither runs on ``top-17``.

Results
-------

``top-17`` is the top that the flow of commit ``fc0a3e7`` builds. Its
stages up to routing wrote the same databases as ``top-13`` byte for byte,
and the quad is ``quad-9`` unchanged (GDS checksum
``8eb2f0dfae06e360864217138953e5f3``). The ECO's lines:

.. code-block:: text

   eco: scan chain 10 ends at u_tx_steering.g_lane\[8\].all_bus\[31\]$_DFF_P_, 0.4 um from u_clk_div.in_reset$_SDFF_PP0_, behind the lockup latch scan_lockup_tail_10
   eco: 1 scan chains given a lockup latch after their tail
   eco: clk_core registers up to 540.6 ps, clk_cfg at 424.1 to 426.6 ps, 2 taps: 2.5 ps of delay needed, 19.4 ps of room
   eco: BUFx2_ASAP7_75t_SL at the taps, clk_cfg now at 437.6 to 440.2 ps, 102.9 ps ahead of clk_core's latest register
   eco: setup -64.7 ps worst, -1141.2 ps in all; hold -2.6 ps worst, before
   eco: setup 0.0 ps worst, 0.0 ps in all; hold 0.0 ps worst, after

The project's own checks ran on ``top-16`` (``checks-9``) and again on
``top-17`` (``checks-10``: ``make check-clock-tree check-flat-timing
check-scan``). On ``top-17`` the clock tree check passes (``clocks-5``:
``clk_core`` with ``clk_cfg`` 437.0 to 547.9 ps, skew 111.0 ps). Flat
timing passes in all six sessions with nothing unconstrained: ``clk_core``
+9.0 ps at SS, ``pma_pcie`` +44.0 ps, AXI4-Lite +140.6 ps, hold +10.4 ps at
FF and in ``shift``. The scan check shifts every chain of both final
netlists, chain 10 through the latch, and finds shift clean in flat
timing:

.. code-block:: text

   scan_chains: chain 10  1490 registers
   SCAN PASS: 12 chains
   SCAN PASS: 68 chains
   scan: hankora_pcs pass

The targets check of ``checks-9`` failed, since it found no IR drop report
of either level while the sign-off folders were being rewritten. It ran
again once ``so-top-9`` and the quad's IR run had written theirs (below).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-13``
     - ``top-14``
     - ``top-15``
     - ``top-16``
     - ``top-17``
   * - ``clk_core`` after placement repair
     - +12.7 ps
     - -92.2 ps on 88
     - +12.4 ps
     - as ``top-13``
     - as ``top-13``
   * - ``clk_core`` registers, mean with the tap at the root
     - 496.4 ps
     - 522.8 ps
     - 551.2 ps
     - as ``top-13``
     - as ``top-13``
   * - ``clk_core`` routed
     - -50.8 ps on 31
     - -94.3 ps on 81
     - -136.2 ps on 421
     - as ``top-13``
     - as ``top-13``
   * - final setup, hold, ``shift`` hold (flow)
     - +6.8, +11.5, +11.5 ps
     - -75.7 ps on 25, +7.5, +5.7 ps
     - stopped
     - +5.4, +11.5, +11.5 ps
     - +11.0, +11.5, +11.5 ps
   * - ``scan_clk`` port skew in ``shift``, sign-off
     - 333.1 ps (``so-top-7``)
     -
     -
     - not reached (``so-top-8``)
     - 48.3 ps (``so-top-9``)

The whole sign-off run on ``top-17`` (``so-top-9``, ``-j 8 --record`` from
the build folder that holds ``quad-9`` and ``top-17``, 148 minutes) passes
26 checks. Its clock check finds the miss gone and fails only on the
pending row that listed it, which is now removed:

.. code-block:: text

   port_skew/shift/SS/scan_clk pass 0.048282 ns (at most 0.25), u_regs.s_axi_rdata[11]$_DFFE_PP_/CLK at 0.416, mean 0.4643; 0 of 1201 port registers over
   fail pending/*: nothing fails under the pending row hankora_pcs:clocks: remove the row
   PASS  equiv        6 of 6 items passed, 1294 s
   PASS  rtl          6 of 6 items passed, 2865 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail pcs_quad: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL hankora_pcs (not signed off): 26 passed; failed: clocks, levels; open: placement

Setup is met by 5.8 ps at SS and hold by 11.5 ps at FF in every mode, the
clock-pin slew is 50.3 ps at TT, IR drop 1.33% on VDD and 1.07% on VSS,
and DRC and LVS are clean. The structure check lists the latch as allowed.
Equivalence and the comparison with the RTL pass with the latch unpaired,
since both compare with ``scan_en`` and ``scan_mode`` at 0.

The levels check failed because the quad's own recorded run was gone from
the build folder. ``so-quad-7`` had judged the same GDS, but a second quad
run (``so-quad-8``), started to take the new bench through the quad's
checks, was stopped to free the machine for the top and left its folder
without a verdict. The stopped run had passed 12 checks, the bench among
them (15 of 15 items with the bench of ``switch-2``). The quad's whole run
then ran again (``so-quad-9``, ``-j 12 --record``, 53 minutes) and gave
SIGNOFF PASS on the same GDS, with 27 checks, setup +41.0 ps, hold +9.6 ps
and mutants 29 of 30 and 19 of 20. The top's levels check alone
(``--only levels``) still found no quad run on that GDS, both with the
build folder that the two runs used (``sot-17lv``) and with the default one
(``sot-17lv2``). ``so-quad-7`` and ``so-top-7``, which passed levels, both
ran in the default build folder. Why the check does not take ``so-quad-9``
was not found.

The power figure of the workload came out at 139.6 mW against 188.6 mW in
``so-top-7``, on a layout that differs only in the ECO. The cause was not
traced.

The targets check then passed with both levels' IR figures, the quad's from
a run of its IR check alone on ``quad-9``:

.. code-block:: text

   targets: static IR drop of both levels      0.37% + 1.33% = 1.70%      at most 3.0%           pass

Not checked
-----------

* The placement and tree of the attempts before the ECO were not traced to
  the end: why the tree builder put the ``clk_core`` registers 55 ps later
  on ``top-15``'s placement is not known.
* The tree stage's fix for ``dont_touch`` at the taps and the placement
  repair that leaves the PHY paths out were taken back with those
  attempts, so the tree stage still fails if it ever has to delay the
  taps (``RSZ-3006``, seen in ``top-14``).
* The ECO's leaf sizing step has not run on any layout, since no layout
  since it was written needed it, and its fallback tap buffer ran only on
  ``top-14``'s database.

Runs
====

Every run that decided something is listed here with its figures, failed
runs too. Timing is at the slow corner (SS, 0.63 V, 100 C) in mode ``pcie``
with 5% OCV and the specification's uncertainty, as the place-and-route tool
reports it, except in the sign-off runs (``so-*``), which give the sign-off command's worst slack over every clock. WNS is per clock.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cells / area
   * - ``synth-1``
     - quad
     - synthesis
     - ``pma_pcie`` -4 (estimate)
     -
     -
     -
     -
     - 44,499 cells, 15,814 registers
   * - ``synth-1``
     - top
     - synthesis
     - ``clk_core`` -304 (estimate)
     -
     -
     -
     -
     - 87,438 cells, 25,260 registers
   * - ``quad-1``
     - quad
     - detailed routing
     - ``clk_core`` +23.3, ``pma_pcie`` +33.5
     - 0
     - +6.3
     - 0
     - 0
     - 9,488 um2, 72%
   * - ``top-0``
     - top
     - scan stitching (failed)
     -
     -
     -
     -
     -
     - 87,661 cells
   * - ``top-0s``
     - top
     - detailed routing, chain limit loosened
     - ``clk_core`` -666, ``clk_cfg`` +46, ``pma_pcie_<q>`` -898 to -1,025
     -
     -
     - 0
     - 0
     - 78% of the band with macros
   * - ``top-1``
     - top
     - detailed routing, 20 chains (CI run)
     - ``clk_core`` -113.1 (683 failing), ``clk_cfg`` +284.7, ``pma_pcie_<q>`` +212
     - ``clk_core`` -18,643
     - -235.2
     - 0
     - 0
     - 80,335 um2, 79% with macros

   * - ``lanes2``
     - both
     - synthesis at ``LANES = 2``
     -
     -
     -
     -
     -
     - quad 22,328 cells, top 44,473; lane ports 0 to 7
   * - ``quad-2``
     - quad
     - detailed routing
     - ``clk_core`` +44.3, ``pma_pcie`` +50.9
     - 0
     - +19.9
     - 0
     - 0
     - 9,591 um2, 73%
   * - ``top-2``
     - top
     - detailed routing
     - ``clk_core`` -76.3 (125 failing), ``pma_pcie_<q>`` +45.5
     - ``clk_core`` -1,833
     - -264.8
     - 0
     - 0
     - 80,395 um2, 79% with macros
   * - ``checks-1``
     - both
     - own sign-off checks on ``quad-2`` and ``top-2``
     - flat ``clk_core`` -76.3
     -
     - -511.1 (shift), -142.7 (``pcie``)
     -
     -
     - 326,776 instances
   * - ``ci-3``
     - quad
     - final (GDS)
     - ``clk_core`` +8.3, ``pma_pcie`` +5.6
     - 0
     - +4.9
     - 0
     - 0
     - 44,771 cells after synthesis
   * - ``ci-3``
     - top
     - detailed routing
     - ``clk_core`` -65.5 (28 failing; -133.6 placed)
     - ``clk_core`` -521
     - +1.8
     - 0
     - 0
     - 95,821 cells after synthesis

   * - ``bench-4``
     - top
     - bench under the sign-off command, content of ``36f9a11``
     - all eleven runs pass
     -
     -
     -
     -
     - 252.1 and 160.0 Gb/s

   * - ``cov-1``
     - top
     - coverage under the sign-off command, bench of ``7382e56``
     - 98.95% of lines, 98.50% of branches
     -
     -
     -
     -
     - 904 s

   * - ``so-quad-2``
     - quad
     - whole sign-off, commit ``b129959``
     - setup +3.1, hold +7.5 (FF); FAIL in crossings, electrical, record
     - 0
     - +7.5
     -
     - 0 (DRC clean)
     - 44,911 cells, 75.6% of the core, IR 0.31%

   * - ``checks-2``
     - both
     - own checks, layouts of ``so-quad-2`` and a top without guides
     - flat ``clk_core`` -18.3 (5); shift hold -110.7 (790)
     -
     - +9.7 (FF)
     -
     -
     - rate trees met, ``clk_core`` skew 341.8, ``clk_cfg`` 481.0

   * - ``top-3``
     - top
     - seven layout runs with lane column guides
     - placed +18.3; routed -37.0 (84)
     - -1,064
     - +8.0
     -
     - 0
     - ``clk_cfg`` 378.8 to 380.6 ps

   * - ``bench-5``
     - top
     - bench under the sign-off command, commit ``76ca515``
     - 23 of 23 bench items
     -
     -
     -
     -
     - runs 24.7 s together

   * - ``top-4``
     - both
     - final and views, commit ``97df6b7``
     - quad +5.0; top placed +12.3, routed -50.1 (16), final -0.9 (1)
     - -0.9
     - +5.6
     - 3,174 cells at global route
     - 0
     - ``clk_core`` skew 481.8, ``clk_cfg`` 382.3 to 383.9 ps

   * - ``so-top-1``
     - top
     - whole sign-off, commit ``b129959``, layout of ``checks-2``
     - setup -18.7 (3); shift hold -129.3 (10)
     -
     - -129.3 (``shift``)
     -
     -
     - 516 ports without a buffer

   * - ``so-quad-3``
     - quad
     - sign-off ``--only crossings,electrical`` on the ``top-4`` quad
     - crossings and electrical pass
     -
     -
     -
     -
     - ``rst_pma_n`` keeps its buffer

   * - ``ci-4``
     - both
     - CI dry run of ``fc16943``
     - ``early-quad`` fails (``sdc``), mended in ``ac66d72``
     -
     -
     -
     -
     - coverage 98.96% and 98.52%, mutants 28 of 30 and 20 of 20

   * - ``checks-3``
     - both
     - own checks on the layouts of ``top-4``, commit ``f39034d``
     - flat ``clk_core`` -22.9 (3); ``shift`` hold -97.3 (1,259)
     -
     - +6.0 (FF)
     -
     -
     - 368,407 instances; ``clk_core`` skew 481.8

   * - ``so-top-2``
     - top
     - whole sign-off, commit ``f39034d``, layout of ``top-4``
     - setup -8.4 (3); ``shift`` hold -116.1 (49); six checks stopped by a full disk
     -
     - -116.1 (``shift``)
     -
     - 0 (DRC clean)
     - IR 2.46%; 516 ports without a buffer; 149 pins over the slew limit

   * - ``top-5``
     - top
     - final, strip, SRAM grid, scan clock feed, ``shift`` in the flow
     - placed +20.8; routed -29.7 (4); ECO rejected
     - -77.0
     - -13.2; ``shift`` -41.5
     -
     - 0
     - die 555.6 x 194.4 um

   * - ``top-6``
     - top
     - final, commit ``852d88a``
     - placed +20.8; routed -36.9 (33); final -5.3 (5)
     - -10.9
     - +11.2; ``shift`` +5.3
     -
     - 0
     - 524 port buffers in the strip

   * - ``checks-4``
     - both
     - own checks on the layouts of ``top-6``
     - flat ``clk_core`` -20.5 (127), ``pma_pcie`` -21.0 (64); ``shift`` hold met
     -
     - +9.2 (FF)
     -
     -
     - 374,009 instances; ``clk_core`` skew 445.8

   * - ``ci-5``
     - both
     - CI dry run of ``852d88a``
     - 17 steps pass, ``check-route-top`` listed; routed top as ``top-6``
     -
     -
     -
     - 0
     - 128.6 min on a loaded machine

   * - ``qmut2``
     - quad
     - bench and mutants, bench of ``aa2aaf8``
     - 13 of 13 bench items
     -
     -
     -
     -
     - mutants 29 of 30 and 18 of 20 (26 and 16 in ``qmut1``)

   * - ``so-top-3t``, ``so-top-3p``
     - top
     - sign-off electrical, slack, power and IR on ``top-6``
     - setup -13.9 (51); hold met in every mode
     -
     - +10.8 (FF)
     -
     -
     - IR 1.24%; electrical pass; 140.4 mW

   * - ``so-quad-5``
     - quad
     - whole sign-off with the record, layout of ``top-4`` to ``top-8``
     - setup +1.9, every check passes
     -
     - +7.7
     -
     - 0 (DRC clean)
     - FAIL on the record check alone (stale pending row); IR 0.29%

   * - ``top-7``
     - top
     - final, commit ``aa62287``
     - routed -36.9 (33); final +8.0
     - 0
     - +11.4; ``shift`` +10.7
     -
     - 0
     - 144 delay cells taken off; ``shift`` timed on routed wires

   * - ``so-top-4t``
     - top
     - sign-off electrical and slack on ``top-7``
     - setup -6.0 (3)
     -
     - +10.6
     -
     -
     - electrical pass

   * - ``top-8``
     - top
     - ECO and final again, commit ``d9bea53``
     - final +10.0
     - 0
     - +11.4; ``shift`` +10.7
     -
     - 0
     - 446 delay cells taken off

   * - ``ci-6``
     - both
     - CI dry run of ``aa62287``
     - 17 steps pass, ``check-route-top`` listed; routed top as ``top-7``
     -
     -
     -
     - 0
     - 105.4 min on a loaded machine

   * - ``so-top-4``
     - top
     - whole sign-off with the record, layout of ``top-8``
     - setup -5.5 (2)
     -
     - +10.5 (FF)
     -
     - 0 (DRC clean)
     - 25 checks pass; placement (range error), clocks (slew at TT), levels open; IR 1.24%; 140.3 mW

   * - ``checks-5``
     - both
     - own checks on the layouts of ``top-8``
     - flat ``clk_core`` -4.8 (29), ``pma_pcie`` -21.0 (64 a quad)
     -
     - +9.2 (FF)
     -
     -
     - 371,984 instances; every chain shifts; reset pass

   * - ``quad-9``
     - quad
     - final and views, commit ``81c046e``: PHY window from the top's paths, switch wrappers
     - ``clk_core`` +9.2, ``pma_pcie`` +27.7
     - 0
     - +9.6; ``shift`` +9.6
     -
     - 0
     - 54,099 cells; sign-off slack 57 of 57 (``soq-timing``)

   * - ``top-9``
     - top
     - final, commit ``43e8afb`` with the channels' taps taken out
     - routed -40.6 (64), final -4.6 (11)
     - final -19.3
     - +11.2; ``shift`` +11.2
     -
     - 0
     - 152,053 cells; ``clk_cfg`` 432 to 435 ps

   * - ``sot-pt``
     - top
     - sign-off placement and timing on ``top-9``
     - setup -20.4 (104)
     - -569.9
     -
     -
     -
     - placement 4 of 4 (the range error is gone)

   * - ``top-10``
     - top
     - final, ``clk_cfg`` aimed at 446 ps, SRAM leaves 25 ps early (not kept)
     - final -18.7 (61)
     - -423.6
     - +9.4
     -
     - 0
     - ``clk_core`` with ``clk_cfg`` skew 131.4 ps

   * - ``checks-6``
     - both
     - own checks on ``quad-9`` and ``top-9``
     - flat ``clk_core`` -15.9 (74), ``pma_pcie`` +27.7
     -
     - +9.6 (FF), ``shift`` +9.6
     -
     -
     - ``clk_core`` with ``clk_cfg`` skew 137.5 ps; 4 unconstrained in ``pcie`` and ``kr``, 0 in ``shift``

   * - ``so-quad-6``
     - quad
     - whole sign-off with the record, layout of ``quad-9``
     - setup +39.2
     -
     - +9.2 (FF)
     -
     - 0 (DRC clean)
     - 26 checks pass; exceptions fail (constraints changed during the run); IR 0.28%; 12.22 mW

   * - ``ci-7``
     - both
     - CI dry run of ``13fa3b9``, lanes side by side
     - routed top -124.7 (270), listed
     - -7,434.5
     - +0.2
     -
     - 0
     - 48.5 min; check-floorplan failed on a chain search limit, mended in ``bb5a069``

   * - ``top-11``
     - top
     - final, commit ``13fa3b9`` (channel rows with taps), built by ``ci-7`` (not kept)
     - routed -124.7 (270), final -125.4 (247)
     - -6,601.1
     - +10.6; ``shift`` +11.4
     -
     - 0
     - worst paths at the steering's clock gate enables

   * - ``top-12``
     - top
     - final, commit ``b138796`` (original rows), scratch build folder
     - placed +12.7, routed -50.8 (31), final +9.5
     - 0
     - +11.5; ``shift`` +11.5
     -
     - 0
     - placement check: range error again (``sot-12``)

   * - ``checks-7``
     - both
     - own checks on ``quad-9`` and ``top-12``
     - flat ``clk_core`` +7.7, ``pma_pcie`` +44.0
     -
     - +10.4 (FF and ``shift``)
     -
     -
     - ``clk_core`` with ``clk_cfg`` skew 121.0 ps; 4 unconstrained in ``pcie`` and ``kr``

   * - ``ci-9``
     - both
     - CI dry run of ``b138796``, lanes side by side
     - routed top -50.8 (31), listed
     - -673.9
     - +1.7
     -
     - 0
     - 17 of 17 steps; 47.2 min

   * - ``sot-12``
     - top
     - sign-off placement, slack and clocks on ``top-12``
     - setup +9.1 (SS), every mode
     -
     - +11.4 (FF)
     -
     -
     - placement: range error (row gap)

   * - ``so-quad-7``
     - quad
     - whole sign-off of ``quad-9`` with ``--record``, 85 min
     - +41.0 (SS, every mode)
     -
     - +9.6 (FF)
     -
     - 0
     - SIGNOFF PASS, 27 checks; 13,622 um2

   * - ``clocks-3``
     - both
     - clock tree report of ``quad-9`` and ``top-12``, every mode, SS and FF
     -
     -
     -
     -
     -
     - ``clk_core`` skew 121.0 ps; SRAM leaves at 95.4 ps of slew (SS)

   * - ``sot-pl2``
     - top
     - sign-off placement on ``top-12``, command version 1.6d
     -
     -
     -
     -
     -
     - placement: range error again

   * - ``top-13``
     - top
     - final, commit ``8d6b002``: ``top-12`` up to routing, new ECO
     - routed -50.8 (31), final +6.8
     - 0
     - +11.5; ``shift`` +11.5
     -
     - 0
     - ECO: 15 SRAM leaves sized up, ``clk_cfg`` taps +13.6 ps

   * - ``checks-8``
     - own checks on ``quad-9`` and ``top-13``
     - flat ``clk_core`` +11.5, ``pma_pcie`` +44.0; clock trees
     -
     -
     - +10.4 (FF and ``shift``)
     -
     -
     - ``clk_core`` with ``clk_cfg`` skew 108.1 ps; nothing unconstrained

   * - ``so-top-7``
     - top
     - whole sign-off of ``top-13`` with ``--record``, 143 min
     - +4.8 (SS, every mode)
     -
     - +11.5 (FF)
     -
     - 0
     - 26 pass; open: placement (command fault), ``scan_clk`` port skew in ``shift`` 333.1 ps

   * - ``top-14``
     - top
     - final; scan lockup latch stitched after global placement
     - placed -92.2 (88), routed -94.3 (81), final -75.7 (25)
     - -429.4
     - +7.5; ``shift`` +5.7
     -
     - 0
     - failed: placement repair stopped early, tree 26 ps later, skew 120.6 ps

   * - ``top-15``
     - top
     - routing, stopped; ``top-14`` with PHY paths out of the placement repair
     - placed +12.4, tree stage -125.5 (328), routed -136.2 (421)
     - -11508.1
     - +8.3
     -
     -
     - failed: 2,548 tree buffers against 1,947, registers at 551.2 ps mean

   * - ``top-16``
     - top
     - final, commit ``8372d3b``: ``top-13`` up to routing, lockup latch in the ECO
     - routed -50.8 (31), final +5.4
     - 0
     - +11.5; ``shift`` +11.5
     -
     - 0
     - chain 10 ends at a register 0.4 um from the divider, behind ``scan_lockup_tail_10``; the moved buffer also fed the divider (``so-top-8``)

   * - ``so-top-8``
     - top
     - whole sign-off of ``top-16``, stopped after 35 min
     -
     -
     -
     -
     -
     - 11 checks; equiv fails on ``u_clk_div.divided``, placement open (command fault)

   * - ``top-17``
     - top
     - final, commit ``fc0a3e7``: ``top-13`` up to routing, lockup latch in the ECO
     - routed -50.8 (31), final +11.0
     - 0
     - +11.5; ``shift`` +11.5
     -
     - 0
     - only the port's own buffer moves

   * - ``checks-10``
     - own checks on ``quad-9`` and ``top-17``
     - flat ``clk_core`` +9.0, ``pma_pcie`` +44.0; clock trees; scan shift
     -
     -
     - +10.4 (FF and ``shift``)
     -
     -
     - ``clk_core`` with ``clk_cfg`` skew 111.0 ps; 68 chains shift

   * - ``so-top-9``
     - top
     - whole sign-off of ``top-17`` with ``--record``, 148 min
     - +5.8 (SS, every mode)
     -
     - +11.5 (FF)
     -
     - 0
     - 26 pass; clocks fails only on the stale row (``scan_clk`` port skew 48.3 ps); levels without the quad's run; placement open (command fault)

   * - ``so-quad-9``
     - quad
     - whole sign-off of ``quad-9`` with ``--record`` and the bench of ``switch-2``, 53 min
     - +41.0 (SS)
     -
     - +9.6 (FF)
     -
     - 0
     - SIGNOFF PASS, 27 checks; mutants 29 of 30 and 19 of 20

   * - ``checks-9``
     - own checks on ``quad-9`` and ``top-16``
     - flat ``clk_core`` +8.9, ``pma_pcie`` +44.0; clock trees; scan shift
     -
     -
     - +10.4 (FF and ``shift``)
     -
     -
     - ``clk_core`` with ``clk_cfg`` skew 111.1 ps; 68 chains shift; targets without IR figures failed

   * - ``quad-10``
     - quad
     - final and views, RTL of ``57d26f5`` (standard scrambler, TS1/TS2, control SKP)
     - routed ``clk_core`` +7.5, ``pma_pcie`` +84.7; final +11.9
     - 0
     - +7.6; ``shift`` +7.6
     -
     - 0
     - 45,151 cells at synthesis; 9,874 um2 of cells

   * - ``top-18``
     - top
     - tree stage, RTL of ``57d26f5``; stopped in routing
     - placed +5.7, tree repaired -8.6 (6)
     -
     -
     -
     -
     - 94,608 cells at synthesis

   * - ``top-19``
     - top
     - tree stage, RTL of ``f2942bf`` (start test after the port register); stopped
     - placed -24.5 (22), tree repaired -76.7 (277)
     -
     -
     -
     -
     - change taken back

   * - ``top-20``
     - top
     - final, RTL of ``57d26f5``, flow of ``fc0a3e7``
     - routed -50.9 (64), final -19.3 (23)
     - routed -623.1, final -173.3
     - routed -3.0 (2), final +11.5; ``shift`` +9.3
     -
     - 0
     - ``clk_cfg`` 134.0 ps ahead of ``clk_core``'s latest register after the ECO

   * - ``checks-11``
     - own checks on ``quad-10`` and ``top-20``: clock trees and flat timing
     - flat ``clk_core`` -19.1 (23) at SS, ``pma_pcie`` +84.4
     -
     -
     - +7.6 (FF)
     -
     -
     - ``clk_core`` with ``clk_cfg`` 433.1 to 578.9 ps, skew 145.9 ps; top ``kr`` clock sessions timed out

   * - ``ci-10``
     - both
     - CI dry run on a clean clone of ``61f5f8b``, 74.2 min beside a sign-off run
     - routed top -50.9 (64), within its row
     -
     - -3.0 (2), within its row
     -
     - 0
     - 18 of 18 steps; top coverage 98.99% and 98.53%, mutants 27 of 30 and 20 of 20

   * - ``so-quad-10``
     - quad
     - whole sign-off of ``quad-10`` with ``--record``, 125 min beside CI
     - +36.4 (SS)
     -
     - +7.1 (FF)
     -
     - 0
     - 25 pass; power and IR stopped (compiler killed for memory); mutants 29 of 30 and 19 of 20

   * - ``top-21``
     - top
     - ECO and final of commit ``ad0ddc4`` on ``top-20``'s routed database
     - final +8.0; sign-off slack (``sot-21c``) +1.5
     - 0
     - +6.1, ``shift`` +6.1; sign-off +5.3 (FF)
     -
     - 0
     - 1,086 delay cells trimmed; ``clk_cfg`` 126.7 ps ahead of the latest ``clk_core`` register in the ECO's reading

   * - ``sot-21a``, ``sot-21b``
     - top
     - sign-off slack and electrical checks on the ECO trials eco-6 and eco-9
     - -1.0 (1), -0.4 (1), both on core transmit inputs
     -
     - +5.3 (FF)
     -
     -
     - electrical passes (19 of 19)

   * - ``cts-1``
     - top
     - tree stage again on ``top-20``'s placement, tree buffers BUFx8 to BUFx16f
     - routed -66.5 (83), final -21.0 (52)
     - routed -1,472.6, final -207.2
     - routed +0.6, final +9.3
     -
     - 0
     - latest routed ``clk_core`` sink 547.5 ps; not taken

   * - ``cts-2``
     - top
     - tree stage again, tree buffers BUFx6f to BUFx16f; stopped
     - tree repaired -9.2 (15), global route repaired -174.5 (1,175)
     -
     -
     -
     -
     - not taken

   * - ``checks-13``
     - own checks on ``quad-10`` and ``top-21``: clock trees, flat timing, scan shift, clock arrivals
     - flat ``clk_core`` +6.1 at SS, ``pma_pcie`` +84.4
     -
     -
     - +6.1 (FF)
     -
     -
     - ``clk_core`` with ``clk_cfg`` 438.4 to 574.2 ps, skew 135.7 ps; ``clk_cfg`` 438.4 to 440.2 ps; 12 and 68 chains shift

   * - ``so-quad-11``
     - quad
     - whole sign-off of ``quad-10`` with ``--record``, 103 min; power and IR alone before it
     - +36.4 (SS)
     -
     - +7.1 (FF)
     -
     - 0
     - SIGNOFF PASS, 27 checks; 12.35 mW, 0.28% drop; mutants 29 of 30 and 19 of 20

   * - ``handoff-3``
     - both
     - ``make handoff`` on ``quad-10`` and ``top-21`` at commit ``ad0ddc4``
     -
     -
     -
     -
     -
     - 24 files; both abstracts agree with their DEF

   * - ``bench-7``, ``bench-7b``
     - top bench
     - four tests for the gaps of ``bench-6``; the bench built as the sign-off command builds it
     -
     -
     -
     -
     -
     - pass in both simulators; build at ``-O1`` over 47 min against 13, so held back

   * - ``so-top-11``
     - top
     - whole sign-off of ``top-21`` with ``--record`` at ``-j 4``; stopped at the end of the session
     - +1.5 (SS)
     -
     - +5.3 (FF)
     -
     - 0
     - 21 pass, placement open (listed fault of the command); clocks, DRC and mutants unfinished; 1.23% drop

   * - ``bench-8``
     - top bench
     - the four tests of ``bench-7`` with each test in a process of its own; the bench built as the sign-off command builds it
     -
     -
     -
     -
     -
     - 12 of 12 runs pass; largest generated file 14.2 MB, build 13 min 12 s at ``-j 4``

   * - ``rebuild-1``
     - both
     - ``make gds-quad gds-top`` from a clean checkout of ``9502b9c`` into an empty build folder
     -
     -
     -
     -
     -
     - every stage rebuilt; both GDS equal to ``quad-10`` and ``top-21`` byte for byte

   * - ``ci-11``
     - both
     - dry run of CI on a clean clone of ``20f4f28``, beside ``so-top-12``
     - routed ``clk_core`` -50.9 (top, listed)
     -
     - -3.0 (top, listed)
     -
     - 0
     - 18 of 18 steps in 2201 s; top mutants 28 of 30, control 20 of 20

   * - ``so-top-12``
     - top
     - whole sign-off of ``top-21`` with ``--record`` at ``-j 5``, commit ``9502b9c``, 152 min
     - +1.5 (SS)
     -
     - +5.3 (FF)
     -
     - 0
     - 27 pass, placement open (listed fault of the command), levels failed on the quad's older bench inputs; 141.1 mW, 1.23% drop

   * - ``so-quad-12``, ``so-top-12b``
     - quad, top
     - whole sign-off of ``quad-10`` with the current bench at ``-j 6``, 37 min; then the top's ``levels`` check alone
     - +36.4 (SS)
     -
     - +7.1 (FF)
     -
     - 0
     - quad SIGNOFF PASS, 27 checks, figures as ``so-quad-11``; top ``levels`` passes

   * - ``so-top-12p``
     - top
     - power and IR drop alone on ``top-21``, each quad at its own run's 12.35 mW
     -
     -
     -
     -
     -
     - 190.5 mW; drop 1.23% on ``VDD``, 1.07% on ``VSS``

   * - ``ci-12``
     - both
     - dry run of CI on a clean clone of ``aad75f3``, alone
     - routed ``clk_core`` -50.9 (top, listed)
     -
     - -3.0 (top, listed)
     -
     - 0
     - 18 of 18 steps in 1914 s

   * - ``eco-12`` to ``eco-17``
     - top
     - ECO trials on ``top-20``'s routed database: the late ``clk_core`` branches sized up, moved up the tree or given buffers of their own
     - final +1.3 to -21.8
     -
     -
     -
     -
     - latest ``clk_core`` sink 572.6 to 768.7 ps, 156 to 4,820 sinks over 560 ps; none taken

   * - ``cts-3``
     - top
     - tree stage again on ``top-20``'s placement, skew bound 30 ps, SRAM clock pins hung 20 ps ahead
     - routed -66.6 (428), final -73.7 (1,104)
     - routed -7,056.0
     - routed -4.2 (2)
     -
     -
     - not taken

   * - ``top-22``
     - top
     - ECO and final of commit ``c0f3bf9`` on ``top-20``'s routed database (trial eco-18, then ``make`` from a clean checkout, ``rebuild-2``)
     - final +9.8
     - 0
     - +9.4
     -
     - 0
     - 110 tree cells of the late ``clk_core`` branches in SLVT; ``clk_cfg`` taps on BUFx4

   * - ``rebuild-2``
     - both
     - ``make gds-quad gds-top`` from a clean checkout of ``658e6db`` into an empty build folder, 25.8 min beside ``so-quad-13``
     -
     -
     -
     -
     -
     - quad GDS equal to ``quad-10``; top stages up to routing equal to ``top-20``, ECO and final equal to trial eco-18

   * - ``checks-14``
     - own checks on ``quad-10`` and ``top-22``: clock trees, flat timing, clock arrivals, scan shift, four-state reset, targets
     - flat ``clk_core`` +10.3 at SS, ``pma_pcie`` +84.4
     -
     -
     - +7.6 (FF)
     -
     -
     - ``clk_core`` with ``clk_cfg`` 444.1 to 559.0 ps, skew 114.9 ps; ``clk_cfg`` 444.1 to 446.0 ps

   * - ``sot-22``
     - top
     - sign-off slack and electrical checks alone on ``top-22``, ``-j 4``
     - +8.4 (SS)
     -
     - +8.6 (FF)
     -
     -
     - electrical passes (19 of 19), slack 72 of 72

   * - ``so-quad-13``
     - quad
     - whole sign-off of ``quad-10`` with ``--record`` at ``-j 6`` on the build folder of ``rebuild-2``, 58 min
     - +36.4 (SS)
     -
     - +7.1 (FF)
     -
     - 0
     - SIGNOFF PASS, 27 checks, figures as ``so-quad-12``

   * - ``ci-13``
     - both
     - dry run of CI on a clean clone of ``30cfada``, beside ``so-top-13``; its first start stopped when the disk filled
     - routed ``clk_core`` -50.9 (top, listed)
     -
     - -3.0 (top, listed)
     -
     - 0
     - 18 of 18 steps in 2308 s

   * - ``handoff-4``
     - both
     - ``make handoff`` on ``quad-10`` and ``top-22`` at commit ``dbfe74f``
     -
     -
     -
     -
     -
     - 24 files; both abstracts agree with their DEF

   * - ``so-top-13``
     - top
     - whole sign-off of ``top-22`` with ``--record`` at ``-j 5``, commit ``dbfe74f``, 159 min; its first start stopped when the disk filled
     - +8.4 (SS)
     -
     - +8.6 (FF)
     -
     - 0
     - SIGNOFF OPEN: 28 pass, placement open (listed fault of the command); 190.6 mW, 1.23% drop

   * - ``ci-14``
     - both
     - dry run of CI on a clean clone of ``1177ffe``, alone
     - routed ``clk_core`` -50.9 (top, listed)
     -
     - -3.0 (top, listed)
     -
     - 0
     - 18 of 18 steps in 2110 s

Run records
-----------

.. toctree::

   synth-1
   top-0
   top-2
   checks-1
   ci-3
   so-quad-2
   checks-2
   top-3
   bench-5
   top-4
   so-top-1
   ci-4
   checks-3
   so-top-2
   top-5
   checks-4
   mut-4
   ci-5
   so-top-3
   so-quad-5
   top-7
   so-top-4
   checks-5
   clocks-2
   ports-1
   setup-1
   constrained-1
   placement-1
   cells-1
   mut-5
   so-quad-6
   ci-9
   clocks-3
   top-13
   so-quad-7
   clocks-4
   clocks-5
   switch-1
   mut-6
   handoff-1
   so-top-7
   switch-2
   top-17
   handoff-2
   bench-6
   top-20
   ci-10
   so-quad-10
   top-21
   so-quad-11
   handoff-3
   bench-7
   so-top-11
   bench-8
   rebuild-1
   ci-11
   so-top-12
   so-quad-12
   top-22
   so-quad-13
   so-top-13

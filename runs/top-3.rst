Top level with lane column guides
=================================

Before these runs the top's placement swung between -38 and -548 ps on
``clk_core`` from one netlist to the next. Only the register block and the
clock roots had guides, and ``repair_design`` buffered about 1,800 long wires
between lane columns with chains of small buffers that ignore timing. The
chains landed on the relay and reset wires, differently in each run.

The runs below (``top-3``) were made on the flow of commit ``f4add06``
without its last change to the port buffers, with eight threads, at the slow
corner in mode ``pcie``. Figures are ``clk_core`` WNS / TNS (failing
endpoints) from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - placed
     - routed
     - after ECO
     - hold (ps)
   * - 1
     - a guide per lane column, relays free
     - -211.1 / -30,373 (430)
     -
     -
     -
   * - 2
     - and a relay street at the band foot
     - -281.2 / -44,542 (592)
     -
     -
     -
   * - 3
     - and setup repair at placement
     - +22.7 / 0 (0)
     - -79.0 / -4,091 (157)
     - routed layout kept
     - +3.5
   * - 4
     - ECO repairs setup at any count
     - +23.5 (0)
     - -61.4 (249)
     - -208.7 (560), routed kept
     - -8.0
   * - 5
     - ECO as before
     - +23.5 (0)
     - -61.4 (249)
     - -61.5 / -4,615 (252)
     - +8.0
   * - 6
     - ``scan_en`` released for repair at placement
     - +18.3 (0)
     - -25.3 / -262 (29)
     - -25.3, routed kept
     - +2.7
   * - 7
     - clk_cfg tap held within 400 ps
     - +18.3 (0)
     - -37.0 / -1,059 (84)
     - -37.0 / -1,064 (84)
     - +8.0

The cause of the swing was the buffer chains, not the placer. Setup repair
at placement recovers them (the same checkpoint went from -281 to +22.8 ps),
and runs 4 and 5 gave the same figures through routing, so the flow now
repeats exactly at a fixed thread count. Placed ``clk_core`` now meets the
target of -37 ps with +18.3 ps.

After routing, most of the 84 failing endpoints of run 7 are paths from
``clk_cfg`` registers into ``clk_core`` registers with logic between them. At
the fast corner ``clk_cfg`` arrives about 100 ps before ``clk_core``, so hold
repair adds 300 to 470 ps of delay cells on those paths, which then miss
setup at the slow corner. Fifty of them end at the FEC counters, where the
clear toggle of the register block drove the counter's clock gate enable
directly. Commit ``f8fc18e`` registers the toggle beside each counter. The
others start at ``u_regs.read_address`` (eight, worst -33.5 ps), at the
lane control's comparison of the ``CONTROL`` fields (seven) and at the
``core_tx_*`` inputs of five lanes (about seventeen).

The run-7 clock trees, from ``make check-clock-tree``: ``clk_cfg`` insertion
378.8 to 380.6 ps with 1.8 ps of skew (met), ``clk_core`` insertion at most
557.5 ps (met) and skew 458.8 ps (fails). The earliest ``clk_core`` sinks are
the two divider registers at 98.7 ps, tapped where the trunk enters the band
as the clock plan asks. Without them ``clk_core`` spans 477.7 to 557.5 ps
(79.8 ps). The two targets conflict as the skew is counted: the quad's own
``clk_core`` path of 299 to 346 ps puts every quad register at about 480 ps
or later, so a divider within 120 ps of them would put ``clk_cfg`` past
620 ps, far over its 450 ps.

Left unchecked in these runs: the quad was not rebuilt to compare its
reports, since the quad branch of the changed scripts is switched off by its
settings. The ECO's ``repair_design`` made a routed top worse in runs 4 and 6
(-25 to -173 ps), so its guard keeps the routed layout, and the ECO then
mends hold alone. Seventeen slew misses remain on the ``scan_en`` pins of the
relay clock gates (up to 1,206 ps), because the ``scan_en`` tree is built by
location before the timing-driven placement moves its loads.

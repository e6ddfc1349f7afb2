Design review
=============

The plan was reviewed before any design work by reading it against the
requirements with concrete cases: area and pin counts against the floorplan,
timing budgets across the boundaries and corners, the clock and power plans,
and the design's own hazards. Each finding below has its failing case, the
fix that went into the specification, and the test or run that covers it.
A run named ``test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - ``rst_pma_n_2`` pulses while a transmit FIFO holds words 8 to 10. The
       read pointer drops to 0 asynchronously, the core side samples a fill
       of 4 or 12, and words 3 to 10 are sent again. With ``rst_core_n``
       alone, the receive side reads 13 stale entries with valid set.
     - serious
     - Either reset clears both sides of every quad FIFO. Each side leaves
       reset through its own synchronizer only after it has seen the other
       side in reset, and ready and valid stay low until both are out.
     - ``test=reset_core``, ``test=reset_quad``, ``test=reset_sweep``
   * - DR-2
     - Quad 1 at KR rate is scanning block N with block N+1 at word 12 when
       software selects PCIe. Twenty PCIe words complete block N+1 with no
       syndrome, or deskew starts from the KR slot pointers.
     - serious
     - A rate change and a synchronized ``rst_pma_n_<q>`` assert a lane clear
       in the top for the quad's lanes, or for its whole link.
     - ``test=rate_switch``, switching in the middle of an FEC block
   * - DR-3
     - On an x8 link one SKP arrives with 12 symbols on lanes 0 to 3 and 20
       on lanes 4 to 7. Fixed 130-bit framing loses block lock, and two core
       words cannot carry 162 bits.
     - serious
     - Block sync finds SKP_END and takes 8 to 24 symbols. A SKP passes as
       one marked word with its length, the descrambler does not advance on
       it, and deskew realigns on every SKP.
     - ``test=skp``, lengths 8, 12, 16, 20 and 24 on an x8 link over two
       quads
   * - DR-4
     - In shift mode the switch's enable synchronizers on the PHY clocks have
       no scan clock, so their chain cannot shift.
     - serious
     - ``scan_clk`` is the third leg of the switch. Synchronizers on raw PHY
       clocks and reset synchronizers stay off the chains, and
       ``scan_mode`` overrides their outputs.
     - shift-mode timing with no unclocked endpoint; the scan shift
       simulation through every chain
   * - DR-5
     - At ``LANES = 2`` the numbering ``4q+l`` puts quad 3 on lanes 12 and 13
       of 8.
     - minor
     - Lane ``LANES*q+l``, with link widths and reversal choices derived from
       ``4*LANES``.
     - ``make synth-lanes2``, both levels synthesized at ``LANES = 2`` (lane ports 0 to 7)
   * - DR-6
     - An x4 link whose lane 1 leads by 8 core cycles. A block's two words
       are read in consecutive cycles while two new words arrive, and the
       second write finds a single holding register full.
     - serious
     - Writes go first from a two-entry queue and reads take free cycles. The
       decoder reads a block's first word during the scan.
     - ``test=skew``, lane skew swept over a block period
   * - DR-7
     - On an x8 link over quads 0 and 1 the write pointer synchronizer of
       quad 1 resolves one PHY edge later, and the quads' frequency offset
       makes the lanes slip.
     - serious
     - The transmit lanes of a link start from one link-wide start event.
       The quads of a link run at one frequency from the PHY, which aligns
       lanes more finely than a word.
     - ``test=steering``, one block on every lane of an x8 and an x16
       link within one PHY word
   * - DR-8
     - Three registers on the ready path and three on the data path land
       five words past the threshold, and a refill takes 12 to 13 core
       cycles, so an 8-word transmit FIFO has no margin.
     - minor
     - 16 words, with the ready threshold derived from the round trip.
     - ``test=workload`` transmit throughput
   * - DR-9
     - A reversed x16 link sends 16 x 137 wires across the centre of a 52 um
       band, which offers about 1,430 tracks beside and over the SRAMs.
     - serious
     - Wider, lower quads (about 140 by 112 um) for a band of about 80 um,
       and a half-width bus over two cycles for reversed lanes that cross a
       quad boundary.
     - the top's global-route congestion map with the reversal buses in
       place
   * - DR-10
     - An AXI master on ``clk_core`` drives ``awvalid`` between two
       ``clk_cfg`` edges, valid at 740.7 + 815 ps, after the next capture.
     - serious
     - ``clk_cfg`` is forwarded on ``clk_cfg_out``, and the AXI delays count
       from ``clk_cfg``.
     - ``test=registers`` clocked from ``clk_cfg_out``; sign-off timing of
       ``s_axi_*`` in ``pcie`` and ``kr``
   * - DR-11
     - Leg gate 32 ps, OR 47 ps, scan mux 53 ps and a leaf gate 32 ps at the
       slow corner give 164 ps before a tree of about 300 ps.
     - serious
     - The scan mux becomes the third leg of the switch (one OR3 stage), the
       switch sits at the centre of the rate registers, and its cells are
       SLVT.
     - the clock tree report of each quad in ``pcie`` and ``kr``
   * - DR-12
     - 450 ps measured from the ``clk_core`` port through a divider at a
       balanced leaf comes to about 750 ps.
     - minor
     - The limit counts from the ``clk_core`` port, and the divider is
       tapped from the trunk where it enters the top band.
     - the clock tree report for ``clk_cfg``
   * - DR-13
     - The 68-bit core word has no room for the 32-bit syndrome.
     - minor
     - A 32-bit field beside the block's last word on the quad to top
       interface.
     - ``test=kr``, correctable and uncorrectable bursts

Second review
-------------

A second reading of the plan against the requirements, again without running
anything, gave five more cases. Each was then shown or ruled out on the
design with the test named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A reversed x16 link with nearly empty transmit FIFOs. The controller
       sends words in two consecutive cycles, but a word that crosses a quad
       boundary needs the half-width bus for two cycles, so half of one word
       is overwritten. Receive has the same fault, since a PCIe block's two
       words can arrive back to back.
     - serious
     - At PCIe rate ``core_tx_ready`` rises at most every second core cycle
       and each receive FIFO is read at most every second cycle, on both
       sides of the quad interface.
     - ``test=steering``, reversed x8 and x16 links with words at the
       highest rate that ready allows
   * - R2-2
     - The test enable of the rate switch's clock gates sits on ``scan_en``,
       so in shift the PHY legs open and the PHY clocks are ORed with
       ``scan_clk`` when they run.
     - serious
     - The switch's gates have their test enable tied low, and
       ``scan_mode`` alone selects the scan leg.
     - the rate switch simulation with both PHY clocks running in shift;
       the scan shift simulation through every chain
   * - R2-3
     - Resetting one quad of a bonded link clears its transmit FIFOs and
       gearboxes, while the other quads of the link keep old words and
       running gearboxes, so the link leaves out of step.
     - serious
     - Every reset, rate change or link change clears the transmit lanes of
       every quad of the link through ``tx_enable``, and the link starts
       again from one start event once every lane holds a block. The clear
       resets no other quad, so it causes no further clear.
     - ``test=reset_quad`` and ``test=reset_sweep``, lanes of an x8 link
       within one PHY word after each reset
   * - R2-4
     - The PHY port delays count from the mean clock arrival at the port
       registers, which lie up to 380 ps down the quad's tree, so a receive
       word that changes 0 to 350 ps after the edge at the quad pin can be
       sampled while it changes.
     - serious
     - The layout flow also times the PHY ports against the clock at the
       quad pin at both corners, so hold repair delays the receive words.
       The top reads the quads through their timing views, which carry the
       tree, and times the ports the same way.
     - the top's sign-off timing at the quad pins; the flat timing check
   * - R2-5
     - ``rst_pma_n`` clears both sides of the transmit FIFO at once while
       ``core_tx_ready`` is still high at the port behind two registers, so
       words are taken while the logic behind the port is in reset, and the
       quad's ``clk_core`` registers change asynchronously to the top.
     - serious
     - ``rst_pma_n`` reaches no ``clk_core`` register directly. Its request
       is synchronized into ``clk_core``, ready falls at the port first, and
       only then are the ``clk_core`` side and the rate side reset, in that
       order.
     - ``test=reset_quad``, no word taken at the port while its quad is in
       reset

Review of the port references
-----------------------------

PHY words now count from the PHY clock at the pin, AXI4-Lite from
``clk_cfg_out`` at its pin, and the skew of ``clk_core`` is counted with the
``clk_cfg`` registers. One reading of that change, by cases, gave four
faults. The closure that followed changed the design and its constraints in
the further rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - PR-1
     - Transmit at PCIe rate must reach the top's pin by 620 ps. The PHY
       clock reaches the quad's pin about 23 ps late and the word needs about
       23 ps more to the top's pin, so a quad that meets its own pin at
       372 ps delivers at about 644 ps.
     - serious
     - The quad's window is derived at each corner from the top's data path
       d and clock path c between their pins: inputs from d_min - c_max to
       the budget + d_max - c_min, an output delay of the budget + d_max +
       c_max. ``make phy-paths`` measures d and c on the top's layout.
     - the top's sign-off timing of ``phy_*``; flat timing at SS and FF
   * - PR-2
     - Against the pin, the receive registers take the clock 290 ps (SS)
       and 170 ps (FF) after the edge, inside the PHY's change window of
       0 to 350 ps.
     - minor
     - Each receive bit carries hold delay of buffers, about 185 ps at FF,
       derived in the specification. The setup side keeps over 140 ps.
     - quad sign-off hold at FF; flat hold at FF
   * - PR-3
     - ``clk_cfg`` registers at 383 ps and ``clk_core`` registers up to
       547 ps need about 210 ps of hold delay on every bit from ``clk_cfg``
       to ``clk_core``, and cost setup the other way.
     - minor
     - The ``clk_cfg`` registers count in ``clk_core``'s 120 ps, the
       divider's own registers in neither. The trunk tap is placed so that
       ``clk_cfg`` ends a little under 450 ps (437.1 to 439.6 ps in
       ``top-13``, with ``clk_core`` up to 545.2 ps).
     - the clock tree check; crossings in flat timing
   * - PR-4
     - In shift a hop from a divider register at about 100 ps to a
       neighbour at 547 ps needs about 480 ps of hold delay.
     - minor
     - The divider's registers stand next to the end of their chain,
       followed by a lockup latch on their clock and the chain's nearest
       ordinary register, so that they are neither a late hop nor a scan
       port register (the ECO stage adds both, ``top-17``).
     - shift hold and port skew in sign-off; shift hold in flat timing and
       the scan shift simulation
   * - CL-1
     - Clock pins saw up to 83.6 ps of slew at the typical corner, against
       the 60 ps that sign-off allows on ASAP7, on leaves of 13 registers
       spread over 25 um behind a 4x buffer.
     - serious
     - The trees are built to a slew limit at register pins of 60 ps at the
       slow corner.
     - the sign-off clock check at the typical corner
   * - CL-2
     - In shift the timer still checked the functional input of every scan
       register, because the kit's scan register keeps an unconditioned
       check from the clock to D, and hold repair padded functional inputs.
     - minor
     - The constraints disable that check in shift, where ``scan_en``
       selects every scan input.
     - shift timing of the flow and of sign-off
   * - CL-3
     - The scan inputs outside shift were bounded by a path delay alone,
       which left the first register of each chain and ``clk_cfg_out``
       unconstrained in flat timing.
     - minor
     - The scan inputs are held low outside shift. A forwarded clock's port
       counts as no data endpoint.
     - the flat timing check
   * - CL-4
     - The top's rows were removed across the whole height of the quads,
       and the sign-off placement check stopped on the gap in the row
       stack.
     - minor
     - None kept. Layouts with rows in the channels and hard blockages
       over them passed the check but routed 10 to 74 ps worse, so the rows
       stay cut across the quads' height and the item stands open as a
       fault of the check (``runs/placement-1.rst``).
     - the sign-off placement check, retried with each version
   * - CL-5
     - The rate switch instantiated kit cells in the quad's RTL.
     - minor
     - Its gates and OR3 stand behind ``hankora_switch_gate`` and
       ``hankora_clock_or``.
     - lint and equivalence of the quad
   * - CL-6
     - The SRAM clock pins are hung on register leaves after the tree is
       built, and 15 such leaves reached 79 to 95 ps of clock-pin slew at
       SS on ``top-12``.
     - serious
     - The ECO sizes each leaf buffer that drives an SRAM clock pin up
       until its sinks are within 60 ps at SS (48 to 61 ps on ``top-13``).
     - the clock tree check; the sign-off clock check at the typical
       corner
   * - CL-7
     - With both corners loaded the timer reads ``clk_cfg`` 22.8 ps late,
       so the tree stage left it at 423.6 ps and the ``clk_core`` skew
       at 121.0 ps.
     - minor
     - The ECO reads ``clk_cfg`` at the slow corner alone and delays the
       taps by the fastest buffer that fits (13.6 ps, skew 108.1 ps on
       ``top-13``).
     - the clock tree check
   * - CL-8
     - The reset ports had no arrival, so the one-period bound from them
       left the D inputs of the quads' ``rst_pma_n`` synchronizers
       unconstrained in flat timing.
     - minor
     - The reset ports get an input delay of 0 at the ``clk_core`` edge in
       ``pcie`` and ``kr``.
     - the flat timing check; sign-off's constraint checks of the top

Review of the scrambler and control change
------------------------------------------

The PCIe scrambler moved to the standard's Galois register, TS1 and TS2
became scrambled, the receive descrambler moved ahead of the lane buffer,
block sync took the control SKP, a word without start after a clear is
dropped, and STATUS and the reset entry of the AXI4-Lite and receive ports
changed. One reading of that change by cases, with the top's placement and
tree stage reports, gave two faults. The cases that held included the seed
after a clear with a new position, the reload after an EIEOS, a relock in
mid-block, ring overflow, reversal and bifurcation writes, both SKP kinds,
the TS1/TS2 masks, a STATUS read at every phase after a rate write, a reset
in every cycle of an AXI4-Lite transfer and the KR first-word bound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RV-1
     - The start test of a dropped word sat between the core transmit ports
       and the port's valid register, on paths that the 370 ps input budget
       leaves mostly to wire. At placement ``seek_start`` was the top's worst
       ``clk_core`` endpoint (+5.7 ps), and the tree stage ended at -8.6 ps
       on 6 endpoints.
     - minor
     - None kept. Testing the registered start bit after the port register
       moved the whole top layout (``top-19``: -76.7 ps on 277 endpoints
       after the tree stage against -8.6 ps on 6), so the test stays on the
       input paths, which met timing at placement.
     - ``test=clear_split``; the top's routed timing
   * - RV-2
     - The interface promised the AXI4-Lite responses and the core valids
       and readies low from the first edge after ``rst_core_n`` falls,
       whatever the phase. The assertion path from the port through the
       synchronizers is not timed, so a fall just before an edge can miss
       it on the layout.
     - minor
     - The interface states the first edge for a fall that reaches the
       registers before it, and one edge later otherwise.
     - ``test=reset_entry`` (zero delay)

Runs of the first whole pass
----------------------------

Each serious finding is covered in the first pass through layout and
sign-off by the run below (records in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - id
     - run
     - figure
   * - DR-1
     - ``bench-5``
     - ``test=reset_core``, ``reset_quad`` and ``reset_sweep`` pass under
       the sign-off command (23 of 23 bench items)
   * - DR-2
     - ``bench-5``
     - ``test=rate_switch`` passes, with a second rate change during a
       switch, a change under ``rst_pma_n`` and ``rst_core_n`` during a
       switch
   * - DR-3
     - ``bench-5``
     - ``test=skp`` passes
   * - DR-4
     - ``checks-5``
     - 12 quad and 68 top chains shifted with no wrong bit; in ``shift`` no
       register is unclocked and flat hold is met (+4.5 ps at FF), but 5
       endpoints are unconstrained (open)
   * - DR-6
     - ``bench-5``
     - ``test=skew`` passes
   * - DR-7
     - ``bench-5``
     - ``test=steering`` passes
   * - DR-9
     - ``top-4``, ``top-6``
     - the reversal buses route across the band: global routing left
       3,174 congested cells along the band foot in ``top-4``, and detailed
       routing ended with 0 violations in both
   * - DR-10
     - ``bench-5``, ``so-top-4``
     - ``test=registers`` passes; ``s_axi_*`` timing in ``pcie`` and ``kr``
       in the top's whole sign-off run
   * - DR-11
     - ``checks-5``
     - rate clock 282.1 to 297.5 ps from the quad pin with 15.2 ps of skew,
       in ``pcie`` and ``kr``
   * - R2-1
     - ``bench-5``
     - ``test=steering`` passes at the highest ready rate
   * - R2-2
     - ``checks-2``
     - every chain shifts with both PHY clocks declared in ``shift``
   * - R2-3
     - ``bench-5``
     - ``test=reset_quad`` and ``reset_sweep`` pass
   * - R2-4
     - ``checks-5``, ``so-top-4``
     - flat hold at FF met (+9.2 ps in ``pcie`` and ``kr``); the quad pins
       in the top's sign-off timing, hold met in every mode
   * - R2-5
     - ``bench-5``
     - no word taken at a port while its quad is in reset

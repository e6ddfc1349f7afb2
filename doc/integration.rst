Integration notes
=================

These notes are for you if you place ``hankora_pcs`` in a chip. The block
connects the sixteen SerDes lanes of four PHY quads to a PCIe controller and
a 10GBASE-KR MAC, and is programmed over AXI4-Lite. It is a hard macro on
ASAP7, 554.256 by 194.4 um in its current layout, that contains four hard
instances of the partition ``pcs_quad`` and sixteen ``fakeram7_128x64``
SRAMs. The ports and
registers are specified in *Hankora-PCS interface*, and the function in
*Hankora-PCS specification*.

Figures named ``top-22`` were measured on the top's current layout with
the quad of ``quad-10`` in place, using ``scripts/measure_clocks.tcl``
(``make measure-clocks``). Figures named ``top-17`` are of the layout
before the last RTL change; the floorplan, pins and grid did not change.
Other figures name the run in ``runs/`` that gave them.
The block is not signed off yet. The README lists what is open.

What the block needs and gives
------------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - you provide
     - the block gives
   * - core clock
     - ``clk_core``, 1.35 GHz from the SoC PLL, at the middle of the south
       edge
     - ``clk_cfg_out``, 675 MHz, on the north edge, for the AXI4-Lite master
   * - PHY quad q
     - ``pma_pcie_<q>`` (1.0 GHz) and ``pma_kr_<q>`` (644.53 MHz), both
       running whenever the quad may switch rate, and the received words
       ``phy_rx_data_<l>``
     - the transmitted words ``phy_tx_data_<l>``, on the PHY clock of the
       quad's rate
   * - controller and MAC
     - transmit core words on ``core_tx_*_<l>``, on ``clk_core``
     - received core words on ``core_rx_*_<l>`` and ``core_tx_ready_<l>``,
       on ``clk_core``
   * - registers
     - an AXI4-Lite master clocked by ``clk_cfg_out``
     - the AXI4-Lite slave ``s_axi_*``
   * - resets
     - ``rst_core_n`` and ``rst_pma_n_<q>``, asserted asynchronously
     -
   * - test
     - ``scan_clk`` (200 MHz), ``scan_mode``, ``scan_en``, ``scan_in_<n>``
     - ``scan_out_<n>``
   * - supply
     - ``VDD`` and ``VSS`` on the M9 straps
     -

Clocks
------

``clk_core`` enters in the middle of the south edge. Its tree reaches the
top's registers, the sixteen SRAMs and every quad, and it is balanced across
both levels. ``clk_cfg`` is a divide-by-2 of ``clk_core`` made in the block,
synchronous to it, and it is forwarded on ``clk_cfg_out`` from a leaf of its
own tree. The PHY clocks of quad q go straight to that quad's rate switch,
which passes one of them at a time. The PHY clocks are asynchronous to every
other clock and to each other.

The arrivals below are taken from the rising edge at the block's own clock
pin (``clk_core`` for the first four rows, ``pma_pcie_<q>`` for the last
two). Each is midway between the early and the late arrival with 5% OCV, as
the port budgets take it. They were measured on ``top-22`` in mode ``pcie``
(``make measure-clocks``, run ``checks-14``).

.. list-table::
   :header-rows: 1

   * - clock, where
     - SS
     - FF
   * - ``clk_core``, mean over the top's registers and SRAMs
     - 503.2 ps (469.4 to 521.8)
     - 305.1 ps (285.1 to 324.9)
   * - ``clk_core``, mean over the quads' registers
     - 509.0 ps
     - 301.8 ps
   * - ``clk_cfg``, mean over its registers
     - 415.3 ps
     - 229.2 ps
   * - ``clk_cfg_out`` at its pin
     - 443.6 ps (early 412.3, late 475.0)
     - 244.4 ps (early 227.8, late 261.1)
   * - ``pma_pcie_<q>`` at the quad's pin
     - 30.1 to 30.4 ps
     - 16.9 to 17.0 ps
   * - ``pma_pcie_<q>``, mean over the quad's registers
     - 299.5 to 300.0 ps
     - 177.2 to 177.4 ps

Core lane words count from the mean ``clk_core`` arrival at the block's own
registers, so you must balance the controller's and the MAC's registers to
it: 503.2 ps after the edge at the ``clk_core`` pin at SS and 305.1 ps at
FF. The constraints of the hand-off name the register that stands for the
mean (``-reference_pin``). The quads' registers are not in this mean. Across
both levels the late ``clk_core`` arrivals, with the ``clk_cfg`` registers,
span 444.1 to 559.0 ps at SS, a skew of 114.9 ps within the 120 ps of the
specification (``checks-14``).

AXI4-Lite counts from ``clk_cfg_out`` at its pin, so the master must run on
``clk_cfg_out`` and not on ``clk_core``. ``clk_cfg_out`` rises on every
second ``clk_core`` edge, about 444 ps after it at SS. Which of the two
edges it takes is set when the core reset leaves its synchronizer. It may
then stay low for one more ``clk_core`` cycle, but it never gives a pulse
shorter than one ``clk_core`` period, and it runs through every reset. A
master on ``clk_core`` that launches between two ``clk_cfg`` edges misses
the capture.

PHY words count from the PHY clock of their quad at the block's pin,
because the PHY launches and captures them on that clock and sees none of
the block's insertion. The block's receive registers take the clock about
297 ps after the pin at SS, which is inside the PHY's change window, so
each quad pads its receive bits with hold delay (*Hankora-PCS
specification*, section "Sizes and margins"). The quads of one bonded PCIe
link must run on one frequency from the PHY, although the block times them
as asynchronous. The transmit lanes of a link leave within one PHY word of
each other, and the PHY must align them more finely than that.

Port timing
-----------

The budgets below are those of the constraints in every functional mode.
A budget is an input delay or an output delay against the reference shown,
with a minimum of 0 ps in each direction.

.. list-table::
   :header-rows: 1

   * - ports
     - reference
     - input delay
     - output delay
   * - ``phy_rx_data_<l>``, ``phy_tx_data_<l>``
     - ``pma_pcie_<q>`` or ``pma_kr_<q>`` of the lane's quad, at its pin
     - 350 ps (PCIe), 543 ps (KR)
     - 350 ps (PCIe), 543 ps (KR)
   * - ``core_tx_*_<l>``, ``core_rx_*_<l>``
     - ``clk_core`` at the mean of the top's registers
     - 370 ps
     - 370 ps
   * - ``s_axi_*``
     - ``clk_cfg_out`` at its pin
     - 815 ps
     - 815 ps
   * - ``rst_core_n``, ``rst_pma_n_<q>``
     - none
     - at most 740.7 ps from the pin, no hold check
     -

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
into 4 fF. Flat timing of both levels on ``top-22`` (``checks-14``) meets
``clk_core`` by 10.3 ps and ``pma_pcie`` by 84.4 ps in setup at SS, and hold
by 7.6 ps at FF, in every mode, with no unconstrained endpoint.

Data on the ports
-----------------

Bit 0 of every PHY word is the earliest on the line. The controller offers
a transmit word only in a cycle in which ``core_tx_ready_<l>`` is high, and
ready is never high in two cycles in a row. A PCIe block is two words, the
first with ``core_tx_start_<l>`` set. The controller sends SKP ordered sets
itself, as ordinary 16-symbol blocks.

Receive words come without back pressure. At PCIe rate a SKP ordered set
arrives as one word (header ``2'b01``, ``data[7:0]`` is ``8'hAA``,
``data[15:8]`` the number of symbols, ``data[47:40]`` the end symbol, which
is ``8'h78`` for a control SKP), and the lanes of a link deliver each
block in the same cycle. At KR rate an uncorrectable FEC block has header
``2'b11`` on its words 1, 9, 17, 25 and 32.

Resets and bring-up
-------------------

Both resets are asserted asynchronously and released through synchronizers
inside the block. You may assert and release them in any order, and either
one alone. ``clk_core`` must run during every reset, because both resets
are sequenced on it.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - the ``clk_core`` and ``clk_cfg`` logic, the registers, the rate logic
       of every quad and both sides of every quad's FIFOs
   * - ``rst_pma_n_<q>``
     - 3 ``clk_core`` cycles (2.2 ns); the PHY clocks need not run
     - quad q's rate logic, its switch and FIFOs, and the top's lanes of the
       quad's link

Inside the block a reset takes effect in a fixed order. After
``rst_pma_n_<q>`` falls, the quad first closes ``core_tx_ready``, which is
low on every lane of quad q at the core port within eight ``clk_core``
cycles, and waits until every word that it accepted has arrived. It then
resets the ``clk_core`` side of its FIFOs and after that the rate side.
``rst_core_n`` starts at the FIFO reset at once, since the top's own ports
are already in reset. The rate side leaves reset before the ``clk_core``
side, and ready and valid stay low until both sides are out. The switch
returns to the rate in ``CONTROL`` only once both PHY clocks run.

To bring the block up:

1. Start ``clk_core`` and the PHY clocks, and release ``rst_core_n`` and
   every ``rst_pma_n_<q>`` after their minimum lengths.
2. Wait for the first AXI4-Lite access until ``s_axi_awready``,
   ``s_axi_wready`` or ``s_axi_arready`` is high (the fourth or fifth
   ``clk_cfg`` edge after ``rst_core_n`` rises).
3. Write ``CONTROL`` with the rate of each quad, the bifurcation code and the
   reversal bits. A quad at KR rate must be a link of its own.
4. Wait until ``STATUS[7:4]`` reads zero (no switch or rate-side reset in
   progress).
5. Wait for ``BLOCK_LOCK`` on the lanes in use and, at PCIe rate, for
   ``STATUS[11:8]`` to show each link deskewed.

A change of rate, bifurcation or reversal clears the lanes concerned and
drops the words in flight. The other quads carry on.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps of the top's mesh, which run over the whole height of the die, and
you feed the block there. The top builds its grid in ``flow/pdn.tcl`` as
follows (the M9 positions are those of ``top-17``, listed with the pins
below):

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width, pitch of one net
     - use
   * - M9
     - vertical, 26 of each net (``VDD`` at x = 9.36 to 549.36 um, ``VSS``
       at 6.16 to 546.16 um)
     - 1.6 um, 21.6 um
     - supply pins
   * - M8
     - horizontal, over the whole width
     - 1.6 um, 10.8 um
     - mesh under the pins, two straps of each net across every SRAM
   * - M7
     - vertical
     - 0.544 um, 10.8 um
     - onto the quads' M6 pins; 4.32 um over each SRAM
   * - M5, M6
     - vertical and horizontal
     - 0.12 and 0.288 um, 5.4 um
     - the band's rows; M5 at 1.44 um over each SRAM

The static IR drop of 3% is divided between the levels, since their drops add
at every quad cell. The drops are measured inside the block from its M9
pins, so the drop of your grid up to those pins comes on top of them.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured
     - run
   * - ``pcs_quad``
     - 1.5% of the supply
     - 0.28% on ``VDD`` and ``VSS``
     - ``so-quad-13`` (``quad-10``)
   * - ``hankora_pcs``
     - 1.5% of the supply, with 3 mW for each SRAM
     - 1.23% on ``VDD``, 1.07% on ``VSS``
     - ``so-top-13`` (``top-22``)

Over the workload at SS each quad takes 12.35 mW (``so-quad-13``). The
block takes 190.6 mW on ``top-22`` (``so-top-13``), with 3 mW for each
SRAM and each quad at that figure.

Floorplan, keep-outs and routing layers
---------------------------------------

The four quads stand in a row along the south edge, quad 0 at the west. The
sixteen SRAMs stand along the north edge of the band above them, with the
register block, the ``clk_cfg`` divider and the scan ports in the gap at
the centre.

.. list-table::
   :header-rows: 1

   * - item
     - ``top-17``
   * - die of ``hankora_pcs``
     - 554.256 by 194.4 um
   * - die of ``pcs_quad``
     - 130.032 by 104.76 um, orientation N
   * - south-west corners of ``u_quad_0`` to ``u_quad_3``
     - x = 2.16, 142.128, 282.096 and 422.064 um, y = 6.48 um
   * - channels between the quads
     - 9.936 um
   * - halo of the quads and SRAMs, and the core's margin inside the die
     - 2.16 um

The abstract obstructs M1 to M9 over the whole die, so you must place no
cell and route no wire of your own over the block. Inside it, signals use
M1 to M6 in the quads and M1 to M7 in the top, where M7 carries the core
buses south over the quads. M8 and M9 carry only the supply. The block has
no pins on its west and east edges. The south edge carries 2,718 pins on M5
(PHY words, PHY clocks and resets) and M7 (core words), interleaved in the
PHY's lane order, and the north edge 246 pins on M5. Leave room south of
the block to reach them on those layers.

Test
----

The block has full scan. Every register is on a chain except the
synchronizers on raw PHY clocks and the reset synchronizers, whose outputs
``scan_mode`` overrides. Chains hold at most 1,500 registers of one clock
domain.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
   * - ``scan_in_<n>``, ``scan_out_<n>``, n = 0 to 19
     - the top's own 20 chains
   * - ``scan_in_<n>``, ``scan_out_<n>``, n = 20 + 12q + c
     - chain c (0 to 11) of quad q
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - common to every chain

Hold ``scan_mode`` high for the whole test and ``scan_en`` high while you
shift at up to 200 MHz. In ``scan_mode`` every register runs on
``scan_clk``, the PHY clocks are shut off inside the block, and
``clk_cfg_out`` carries ``scan_clk``. In mode ``shift`` every data port is
timed against the mean ``scan_clk`` arrival with 1,000 ps on each side.
The constraints have no capture mode, so the timing of capture cycles with
``scan_en`` low has not been checked. The shift simulation through every
chain passes on the final netlists of ``quad-10`` and ``top-22``
(``checks-14``).

The top's chain 10 holds the two registers of the ``clk_cfg`` divider near
its end. They take ``scan_clk`` about 330 ps ahead of the other registers,
so a lockup latch (``scan_lockup_tail_10``, transparent while the clock is
low) follows them, and one ordinary register ends the chain. The chain
still shifts one bit a cycle, with 1,490 registers.

Figures that rest on the SRAM model
-----------------------------------

The kit gives ``fakeram7_128x64`` a Liberty view at the typical corner only,
no layout and no simulation model. The following are therefore estimates:

- every timing figure through an SRAM, at SS and FF alike, where the
  constraints derate the SRAM by 10% each way;
- the Liberty views of ``hankora_pcs`` at all three corners, which contain
  those paths;
- the power of the top and its IR drop, for which sign-off adds the
  specification's 3 mW to each SRAM's own Liberty power;
- the ``clk_core`` arrival at the SRAM clock pins.

The SRAMs are empty cells in the top's GDS. You must put in their layout
before your own sign-off. The project's simulation model is
``sim/fakeram7_128x64.sv``.

Hand-off views
--------------

``make handoff`` builds the final views of both levels where they are
missing or older than their sources, gathers them into
``build/handoff/<level>/`` and writes ``build/handoff/MANIFEST`` with each
file's size and SHA-256, the commit and whether the tree was clean.
Nothing that it builds is committed. It fails when a file is missing or
empty, or when an abstract does not match the final layout of its level in
die size and pin positions.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``<level>.gds``
     - the layout; the top's contains the quad's
   * - ``<level>.lef``
     - the abstract
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``<level>.v``
     - the netlist without taps, fill and decaps
   * - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of each corner
   * - ``<level>_pcie.sdc``, ``_kr.sdc``, ``_shift.sdc``
     - the constraints of each mode as the final layout resolves them

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. The quad's Liberty views cover all three legs of
its rate switch, while the top's time mode ``pcie`` only, so for ``kr`` and
``shift`` you time the block from its netlists, SPEF and mode constraints.
The top's netlist instantiates ``pcs_quad``, whose views you need beside
it.

.. include:: pin_order.rst

Hankora-PCS interface
=====================

This is what you see at the ports and registers of ``hankora_pcs``, and of
``pcs_quad`` where the top instantiates it. The formats of the words are given
in the specification (*Hankora-PCS specification*, sections "Bit order", "PCIe
block format" and "KR block format and Clause 74 FEC").

Top-level ports
---------------

``<l>`` is the physical lane, 0 to ``4*LANES-1``. ``<q>`` is the quad, 0 to 3.
At the core ports ``<l>`` is the logical lane. Times are from the mean clock
arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - south, middle
     - core clock, 1.35 GHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south, middle
     - core reset, active low
   * - ``pma_pcie_<q>``
     - in
     - 1
     -
     - south, quad q
     - PCIe word clock of quad q, 1.0 GHz
   * - ``pma_kr_<q>``
     - in
     - 1
     -
     - south, quad q
     - KR word clock of quad q, 644.53 MHz
   * - ``rst_pma_n_<q>``
     - in
     - 1
     - async
     - south, quad q
     - reset of quad q's rate logic, active low
   * - ``phy_rx_data_<l>``
     - in
     - 16
     - rate clock of lane's quad
     - south
     - received PHY word; input delay 350 ps (PCIe) or 543 ps (KR)
   * - ``phy_tx_data_<l>``
     - out
     - 16
     - rate clock of lane's quad
     - south
     - transmitted PHY word; output delay 350 ps (PCIe) or 543 ps (KR)
   * - ``core_rx_data_<l>``, ``core_rx_header_<l>``, ``core_rx_start_<l>``,
       ``core_rx_valid_<l>``
     - out
     - 64, 2, 1, 1
     - ``clk_core``
     - south
     - received core word; output delay 370 ps
   * - ``core_tx_data_<l>``, ``core_tx_header_<l>``, ``core_tx_start_<l>``,
       ``core_tx_valid_<l>``
     - in
     - 64, 2, 1, 1
     - ``clk_core``
     - south
     - core word to transmit; input delay 370 ps
   * - ``core_tx_ready_<l>``
     - out
     - 1
     - ``clk_core``
     - south
     - the lane takes a word in this cycle; output delay 370 ps
   * - ``clk_cfg_out``
     - out
     - 1
     -
     - north
     - ``clk_cfg``, forwarded for the AXI4-Lite master
   * - ``s_axi_*``
     - 
     - 
     - ``clk_cfg``
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data; 815 ps each way
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1
     - 
     - north
     - scan clock (200 MHz), scan mode, shift enable
   * - ``scan_in_<n>``, ``scan_out_<n>``
     - in, out
     - 1
     - ``scan_clk``
     - north
     - scan chain n (n = 0 to 67)

The AXI4-Lite ports are ``awaddr``, ``awvalid``, ``awready``, ``wdata``,
``wstrb``, ``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``,
``araddr``, ``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid`` and
``rready``, each with the prefix ``s_axi_``. The block has no protection
ports.

Core transmit handshake
-----------------------

A word is taken in a cycle in which both ``core_tx_valid_<l>`` and
``core_tx_ready_<l>`` are high. ``core_tx_ready_<l>`` is never high in two
cycles in a row, and is low while the lane is in reset, in a lane clear, in a
rate switch or stopped for a restart of its link. After ``rst_pma_n_<q>``
falls it is low on every lane of quad q within eight ``clk_core`` cycles,
before any logic behind the port is reset. Words taken before it falls are
dropped with the quad's FIFOs. A word presented while ready is low is ignored. A PCIe block is two
words, the first with ``core_tx_start_<l>`` set. After every lane clear the
lane drops each word that it takes until the first word with
``core_tx_start_<l>`` set. Such a word completes its handshake but is never
sent, and it does not count toward the start of the link. The controller
keeps up with the line when it offers a word whenever ready is high.

The lanes of a PCIe link leave the line within one PHY word of each other,
apart from the phase between the PHY clocks of its quads, from the first
block after every reset, rate change or ``CONTROL`` write that changes the
link. They stay aligned as long as the controller keeps every lane of the link
supplied. A lane that finds no whole block sends an idle block on its own, so
after the lanes of a link have run dry their next blocks may leave up to one
block apart until the link is cleared again.

Core receive words
------------------

``core_rx_valid_<l>`` marks a word. There is no back pressure. At PCIe rate a
block is two words in order, except SKP, which is one word; the lanes of a
link deliver their words in the same cycle, starting with a SKP word. A SKP
word holds the set's end symbol in ``core_rx_data_<l>[47:40]``, ``8'hE1``
for a SKP and ``8'h78`` for a control SKP, and is otherwise the same for
both kinds. A link
delivers nothing while any of its lanes lacks block lock. At KR rate each word
is one 66-bit block, with header ``2'b11`` on words 1, 9, 17, 25 and 32 of an
uncorrectable FEC block. A lane delivers at most one word in two cycles.

Registers
---------

Addresses are byte addresses; every register is 32 bits wide and aligned.
Bits not listed read 0 and ignore writes. Fields named "per quad" have quad q
in bit q of the field.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x48504353``
     - identity
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0
     - ``[3:0]`` rate per quad (1: KR, 0: PCIe); ``[6:4]`` bifurcation code
       (codes 5 to 7 read back as written and act as code 4, but a write
       that changes the code still clears the lanes at PCIe rate);
       ``[11:8]`` reversal of the link that starts at quad q
   * - ``0x008``
     - ``STATUS``
     - RO
     -
     - ``[3:0]`` rate in use per quad; ``[7:4]`` rate switch or rate-side
       reset in progress per quad, also set while the rate in ``CONTROL``
       differs from the rate in use, so a read after the write response of a
       rate change never shows the quad settled at its old rate; ``[11:8]`` link deskewed, for the link
       that starts at quad q (0 where no PCIe link starts at quad q, which
       includes a quad at KR rate)
   * - ``0x00C``
     - ``BLOCK_LOCK``
     - RO
     -
     - ``[15:0]`` block lock (PCIe) or FEC block lock (KR) per physical lane
   * - ``0x040 + 4l``
     - ``FEC_CORRECTED_<l>``
     - RO, write clears
     - 0
     - ``[15:0]`` FEC blocks of logical lane l with a corrected burst,
       saturating; a block whose trapped burst lies in the parity bits alone
       counts too
   * - ``0x080 + 4l``
     - ``FEC_UNCORRECTABLE_<l>``
     - RO, write clears
     - 0
     - ``[15:0]`` uncorrectable FEC blocks of logical lane l, saturating

A read or write of any other address completes with ``SLVERR`` and has no
effect. A write to a read-only register completes with ``OKAY`` and has no
effect, except that a write to a counter clears it. Byte strobes apply to
``CONTROL``; a write to a counter clears it whatever its strobes.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI write and read accepted in the same cycle, same register
     - the write takes effect first; the read returns the written value
   * - AXI write address or data offered while a write response waits
       (``s_axi_bvalid`` high)
     - neither is accepted: ``s_axi_awready`` and ``s_axi_wready`` stay low
       until the cycle after the response is taken
   * - counter event in the cycle of a clear
     - the counter reads 1 after the clear
   * - counter at 65,535 and another event
     - the counter stays at 65,535
   * - SRAM write and read requested in the same cycle
     - the write goes first; the read waits one cycle, and the word still
       leaves exactly five cycles after its pop
   * - ``CONTROL`` rate change while traffic runs
     - the quad's lanes are cleared; words in flight in that quad and in the
       top's lanes of its link are dropped; the transmit lanes of every quad
       of the link restart from one start event; the other quads carry on
   * - ``CONTROL`` bifurcation or reversal change while traffic runs
     - every lane at PCIe rate is cleared, as for a rate change of every
       PCIe quad
   * - ``rst_pma_n_<q>`` while ``core_tx_ready`` accepts words
     - ready falls at the port first; words taken before it fell are dropped
       with the quad's FIFOs; every transmit lane of the quad's link restarts
       from one start event
   * - reset during a transfer between clocks
     - the word in flight is dropped; no port takes or gives a word until both
       sides of the FIFO are out of reset

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - reset
     - what happens
     - minimum length
   * - ``rst_core_n`` alone
     - registers return to their reset values, so every quad returns to PCIe
       rate (a quad at KR rate makes a full switch); every lane is cleared;
       every quad FIFO is emptied on both sides; transmit lanes restart from
       a new start event
     - 16 ``clk_core`` cycles
   * - ``rst_pma_n_<q>`` alone
     - quad q's rate logic, switch and FIFOs are reset and its lanes (or its
       link) cleared in the top; ready falls at the port before any
       ``clk_core`` register is reset; the switch returns to the rate in
       ``CONTROL`` with a full switch; the transmit lanes of the other quads of
       its link restart with it; other quads and the registers are unaffected
     - 3 ``clk_core`` cycles (2.2 ns); the PHY clocks need not run, but the
       switch completes only once both run

When ``rst_core_n`` falls, ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
from the first ``clk_cfg`` edge after the fall, and every
``core_rx_valid_<l>`` and ``core_tx_ready_<l>`` from the first ``clk_core``
edge. A response that was not yet taken is lost. The assertion runs from the
port through the reset synchronizers to these registers without a timing
check, so the first edge holds for a fall that reaches them before it; a
fall within that path's delay of an edge takes effect one edge later.

The first access after a reset ends may come in the first cycle after the
reset synchronizer releases: AXI4-Lite on the fourth or fifth ``clk_cfg``
edge after ``rst_core_n`` rises, depending on the divider's phase. Until then ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low. ``clk_cfg_out`` keeps running through every
reset.

After power-up, ``phy_tx_data_<l>`` is undefined until the rate clock of the
lane's quad has started. The rate clock starts when the quad completes its
first switch after both ``rst_pma_n_<q>`` and ``rst_core_n`` are released.
Once both PHY clocks of the quad run, this is within 100 ``pma_kr`` cycles
(155.15 ns) of the later release, the bound of every switch. The rate logic is
held in reset until the switch has completed, and the first two edges of the
rate clock clear the transmit registers, so the lines read 0 until the lane
sends its first block. The PHY must ignore the transmit lines until the bound
has passed.

Later resets and rate changes stop the rate clock, and the lines are never
unknown again. After a rate change the lines hold their last word while the
clock is stopped. The first edge at the new rate gives one more word left from
the old stream, and the lines read 0 from the second edge. After
``rst_pma_n_<q>`` falls, at most two rate clock edges still give words of the
old stream, and the lines read 0 from the third edge. ``rst_core_n`` reaches
the rate logic of a quad about four ``clk_core`` cycles (3 ns) after it falls,
so at most four ``pma_kr`` edges at KR rate, or five ``pma_pcie`` edges at PCIe
rate, still give words of the old stream. The lines read 0 from the next
edge. After either reset the lines read 0 before the rate clock stops and
hold 0 until it runs again.

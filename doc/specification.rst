Hankora-PCS specification
=========================

Hankora-PCS is the physical coding sublayer for sixteen SerDes lanes that run
either PCIe Gen4 (16 GT/s, 128b/130b encoding) or 10GBASE-KR (10.3125 Gb/s,
64b/66b encoding with the Clause 74 FEC). It is built on ASAP7 at a core clock
of 1.35 GHz as two levels. The partition ``pcs_quad`` serves one PHY quad. It
is hardened once and placed four times as ``u_quad_0`` to ``u_quad_3``. The top
level ``hankora_pcs`` holds the lane steering, sixteen lane buffers with their
FEC decoders, link deskew and receive descramblers, and the AXI4-Lite register
block. Each quad chooses its own rate, and both rates share one layout.

The ports and registers are given in the interface description
(*Hankora-PCS interface*). This document gives the function, the formats on
every internal boundary, the clocking and the floorplan.

Sizing
------

The sizing parameter ``LANES`` is the number of lanes in a quad. It is 4 in the
delivered block and may be set from 2 to 4 (``HANKORA_LANES_2`` or
``HANKORA_LANES_3`` at build time). The block then has ``4*LANES`` physical
lanes, one SRAM for each lane, and a widest link of x\ ``4*LANES``. Lane ``l``
of quad ``q`` is physical lane ``P = LANES*q + l``. All figures below are for
``LANES = 4``.

Cells by unit
^^^^^^^^^^^^^

The first synthesis gave about 45,000 cells a quad and 96,000 for the top's
own logic, against estimates of 61,000 and 36,000, so the planned sizes
follow synthesis. The split below comes from ``make report-cells`` on the
synthesized netlists of commit ``43e8afb``. Unnamed gates count with the
nearest named cell, so the split between neighbouring units is an estimate.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
     - registers
   * - quad
     - receive lanes (block sync, FEC lock, gearbox)
     - 19,941
     - 4,824
   * - quad
     - transmit lanes (scramblers, FEC encoder, gearbox)
     - 9,645
     - 2,358
   * - quad
     - receive FIFOs
     - 6,659
     - 3,800
   * - quad
     - transmit FIFOs
     - 8,036
     - 4,796
   * - quad
     - rate switch, rate control, resets, lane settings and ports
     - 505
     - 83
   * - quad
     - total
     - 44,786
     - 15,861
   * - top
     - receive lanes: lane buffers
     - 30,663
     -
   * - top
     - receive lanes: FEC decoders
     - 11,751
     -
   * - top
     - receive lanes: descramblers and own logic
     - 19,536
     - 16,544 (all of the receive lanes)
   * - top
     - steering, receive and transmit
     - 18,854
     - 7,488
   * - top
     - port registers, both directions
     - 5,960
     - 2,776
   * - top
     - deskew and lane control
     - 4,795
     - 799
   * - top
     - error counters
     - 3,401
     - 640
   * - top
     - registers, clocks, resets and quad control
     - 797
     - 187
   * - top
     - total, without its 16 SRAMs and four quads
     - 95,757
     - 28,434

The whole design therefore holds 274,917 synthesized instances, the 16
SRAMs included, against the estimate of 280,000.

Rates and throughput
--------------------

.. list-table::
   :header-rows: 1

   * - rate
     - PHY word clock
     - block on the line
     - core words a block
     - core cycles a core word, average
   * - PCIe Gen4
     - ``pma_pcie``, 1.0 GHz
     - 130 bits (2 sync header bits, 128 payload bits)
     - 2
     - 5.49
   * - 10GBASE-KR
     - ``pma_kr``, 644.53 MHz
     - 66 bits, carried in a 2112-bit FEC block of 32 words
     - 1
     - 8.64

The payload at line rate is 16 x 128 bits every 8.125 ns, 252.1 Gb/s, at PCIe
rate, and 16 x 2048 bits every 204.8 ns, 160.0 Gb/s, at KR rate. A quad takes
one 16-bit PHY word on every lane in every word clock cycle and never stalls.

Bit order
---------

Bit 0 of every PHY word, of every core word's data and of every header is the
earliest on the line. A core word carries 64 data bits, a 2-bit sync header,
a block start bit and a valid bit (68 bits). Header values are written as
``header[1:0]``, so the data block header, sent as 0 then 1, is ``2'b10``.

.. list-table::
   :header-rows: 1

   * - header
     - PCIe
     - KR
   * - ``2'b10``
     - data block
     - data block
   * - ``2'b01``
     - ordered set block
     - control block
   * - ``2'b00``, ``2'b11``
     - invalid
     - invalid; ``2'b11`` also marks an uncorrectable FEC block

PCIe block format
-----------------

A 130-bit block is the header followed by 16 payload symbols of 8 bits. It
travels as two core words. The first word has ``start`` set and carries
symbols 0 to 7 (symbol ``s`` in ``data[8s+7:8s]``). The second has ``start``
clear and carries symbols 8 to 15. Both words carry the block's header.

Ordered sets that matter to the PCS:

.. list-table::
   :header-rows: 1

   * - ordered set
     - symbols
   * - EIEOS
     - symbols ``4k`` and ``4k+1`` are ``8'h00``, symbols ``4k+2`` and ``4k+3``
       are ``8'hFF`` (k = 0 to 3); 16 symbols
   * - SKP
     - ``L-4`` symbols of ``8'hAA``, then ``8'hE1`` (SKP_END), then three
       more symbols (``L`` is 8, 12, 16, 20 or 24)
   * - control SKP
     - as SKP, with ``8'h78`` (SKP_END_CTL) as the end symbol
   * - TS1, TS2
     - symbol 0 is ``8'h1E`` (TS1) or ``8'h2D`` (TS2), 16 symbols in all

Both kinds of SKP ordered set have a variable length because retimers add or
remove symbols in groups of four. On receive either kind passes as a single
core word with ``start`` set and header ``2'b01``. In that word
``data[7:0]`` is ``8'hAA`` and ``data[15:8]`` is ``L``. ``data[39:16]``
holds the three symbols after the end symbol (the first in ``data[23:16]``),
``data[47:40]`` holds the end symbol itself (``8'hE1`` or ``8'h78``), and the
other data bits are zero. A transmitter that sends either kind writes it as
an ordinary 16-symbol block of two core words.

PCIe scrambler
^^^^^^^^^^^^^^

Each lane has an additive scrambler, the Galois register ``D0`` to ``D22``
of ``x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1``. For each bit on the line the
key bit is ``D22``. The register then shifts by one place. ``D0`` takes
``D22``, each ``Dk`` for k = 2, 5, 8, 16 and 21 takes ``D(k-1) ^ D22``, and
every other ``Dk`` takes ``D(k-1)``. The seed is loaded with its bit ``k`` in
``Dk`` and depends on the lane's position ``i`` within its link, taken modulo
8:

.. list-table::
   :header-rows: 1

   * - i mod 8
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - seed
     - ``23'h1DBFBC``
     - ``23'h0607BB``
     - ``23'h1EC760``
     - ``23'h18C0DB``
     - ``23'h010F12``
     - ``23'h19CFC9``
     - ``23'h0277CE``
     - ``23'h1BB807``

With the seed ``23'h1DBFBC`` the first 32 key bits, from bit 0 of symbol 0
of the first block, are ``00110110101111010010100100011001``.

The rules for each block, in order on the line:

- A data block has each of its 128 payload bits, from bit 0 of symbol 0,
  XORed with the next key bit, and the scrambler advances 128 values.
- A TS1 or TS2 advances the scrambler 128 values, and symbol ``s`` takes key
  bits ``8s`` to ``8s+7``. Symbol 0 is never scrambled and symbols 1 to 13
  always are. Symbols 14 and 15 are scrambled unless they carry DC balance
  (``8'h20`` or ``8'hDF``).
- An EIEOS is not scrambled, and the scrambler is loaded with its seed after
  it.
- A SKP or control SKP is not scrambled, and the scrambler does not advance.
- Any other ordered set is not scrambled, and the scrambler advances 128
  values.

The transmitter tells DC balance from the symbol that the controller gives,
and the receiver from the symbol on the line. A symbol 14 or 15 that the
controller gives as ``8'h20`` or ``8'hDF`` is therefore sent as given, and a
symbol 14 or 15 that reads ``8'h20`` or ``8'hDF`` on the line is delivered as
received, even where the far end scrambled it to that value.

The scrambler is also loaded with its seed when the lane leaves reset or a
lane clear.

PCIe block sync
^^^^^^^^^^^^^^^

A lane hunts for an EIEOS at any of the 16 bit offsets of the PHY word. The
130 bits of the header ``2'b01`` and the EIEOS payload must match exactly.
Block lock is taken at the end of that EIEOS, and the next block starts on
the following bit. While locked, the lane reads a header and then:

- after ``2'b10``, 128 payload bits;
- after ``2'b01``, 128 payload bits, unless symbol 0 is ``8'hAA``; then it
  finds SKP_END or SKP_END_CTL at symbol 4, 8, 12, 16 or 20 and the set ends
  three symbols later;
- after ``2'b00`` or ``2'b11``, block lock is lost and the lane hunts again.

A SKP with symbols other than ``8'hAA`` before its end symbol, or with no end
symbol by symbol 20, also drops block lock, and no word of a block with an
invalid header leaves. The EIEOS on which lock is taken is passed on as two words, so
that the receive descrambler is seeded after every relock. Every EIEOS received while locked must
arrive on the lane's current block boundary; it is passed on as an ordinary
ordered set.

KR block format and Clause 74 FEC
---------------------------------

A 66-bit block is the header followed by 64 payload bits. It travels as one
core word with ``start`` set. The payload is scrambled by the self-synchronous
scrambler ``x^58 + x^39 + 1``: ``s[n] = d[n] ^ s[n-39] ^ s[n-58]`` over the
continuous stream of payload bits, bit 0 first; the header is not scrambled.
The receiver descrambles with ``d[n] = s[n] ^ s[n-39] ^ s[n-58]``. Both ends
start with an all-ones history, so the first 58 payload bits after a reset or
lane clear are correct only if the far end's history was also all ones. A
loss and relock of FEC block lock does not clear the lane. The descrambler
then continues from the history of the last word delivered before the loss,
so bits 0 to 57 of the first word after the relock are correct only by
chance.

An FEC block carries 32 words. Each 66-bit block is transcoded to 65 bits: the
transcode bit ``T`` is ``header[1]`` (1 for a data block, 0 for a control
block), followed by payload bits 0 to 63. The FEC block on the line is, in
order, the 32 transcoded words (bits 0 to 2079) and 32 parity bits (bits 2080
to 2111), 2112 bits in all, which is exactly 132 PHY words.

Parity
^^^^^^

Take the block as the polynomial ``c(x)`` whose coefficient of ``x^(2111-t)``
is the bit at line position ``t``. The 2080 message bits give ``m(x)``, and
the parity is ``p(x) = m(x) x^32 mod g(x)`` with
``g(x) = x^32 + x^23 + x^21 + x^11 + x^2 + 1``. Line bit ``2080+j`` is the
coefficient of ``x^(31-j)`` of ``p(x)``.

PN-2112
^^^^^^^

Every bit of the FEC block is XORed with the sequence ``u[t]``, t = 0 to 2111,
where ``u[0]`` to ``u[57]`` are 1 and ``u[t] = u[t-39] ^ u[t-58]`` after that.
The sequence starts anew in every FEC block.

Syndrome and FEC block lock
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The syndrome of a received block ``r(x)``, after PN-2112 is removed, is
``s(x) = r(x) mod g(x)``. It is zero for a code word. Because the code and
PN-2112 are linear, the syndrome of the block as received, before PN-2112 is
removed, equals the syndrome of the PN-2112 sequence itself for a code word
(the constant ``S_PN``). A lane hunts for FEC block lock by testing the 2112
bits that start at each of the 16 bit offsets of one PHY word against
``S_PN``. When no offset matches, it tries the next PHY word as the start.
It takes lock after four consecutive good blocks at one offset (the first
match counts as the first good block; the lowest offset wins a tie) and loses
it after 8 consecutive bad blocks. A failed test or a loss of lock restarts
the hunt one PHY word later, so a relock on an unchanged stream takes 132
blocks plus 4. The first block delivered is the one after the fourth good
block, and every block whose first word has left is delivered whole.

The quad passes the premultiplied syndrome ``S0 = x^40886 s(x) mod g(x)``
(bit ``k`` is the coefficient of ``x^k``) beside the block's last word. The
exponent is ``N - 2112 + 11``, where ``N = 42987`` is the period of ``g(x)``.

Error trapping
^^^^^^^^^^^^^^

The decoder tests the windows of 11 line bits that start at positions
``p = 0`` to ``2101``, in that order. For window ``p`` it forms
``T_p = x^p S0 mod g(x)``. The first ``p`` at which bits 31 to 11 of ``T_p``
are zero traps the burst: bit ``k`` of ``T_p`` (k = 0 to 10) is an error at
line position ``p + 10 - k``. Errors in parity positions are ignored. A block
whose syndrome is nonzero and that traps no window is uncorrectable. Its words
1, 9, 17, 25 and 32 (counting from 1) leave with header ``2'b11``. The decoder
corrects any single burst of 11 bits or less.

The decoder holds ``T_(16c)`` in a register in step ``c`` (c = 0 to 131),
computes the 16 windows ``16c`` to ``16c+15`` from it, and registers the 16
trap tests. A priority encoder in the next stage picks the first. A block
therefore takes 132 steps.

Data flow
---------

Receive data runs north and transmit data runs south.

.. list-table:: Receive
   :header-rows: 1

   * - step
     - unit
     - level
     - clock
   * - 1
     - bit slip and block sync, or FEC block lock
     - quad
     - rate
   * - 2
     - receive gearbox, 16 bits to 130-bit blocks or to 65-bit transcoded words
     - quad
     - rate
   * - 3
     - PN-2112 descrambler and syndrome calculator (KR)
     - quad
     - rate
   * - 4
     - receive FIFO, 8 words, Gray pointers, syndrome beside the block's last
       word
     - quad
     - rate to ``clk_core``
   * - 5
     - lane steering, physical to logical lane
     - top
     - ``clk_core``
   * - 6
     - lane buffer in the lane's SRAM
     - top
     - ``clk_core``
   * - 7
     - error-trapping decoder (KR) or link deskew (PCIe)
     - top
     - ``clk_core``
   * - 8
     - receive descrambler (PCIe: between steps 5 and 6, KR: after the
       correction)
     - top
     - ``clk_core``
   * - 9
     - core receive port
     - top
     - ``clk_core``

.. list-table:: Transmit
   :header-rows: 1

   * - step
     - unit
     - level
     - clock
   * - 1
     - core transmit port
     - top
     - ``clk_core``
   * - 2
     - lane steering, logical to physical lane
     - top
     - ``clk_core``
   * - 3
     - transmit FIFO, 16 words, Gray pointers, ready from the fill level
     - quad
     - ``clk_core`` to rate
   * - 4
     - transmit scrambler (PCIe, seeded by the lane's position in its link;
       KR, self-synchronous)
     - quad
     - rate
   * - 5
     - FEC encoder: transcoding, parity, PN-2112 (KR)
     - quad
     - rate
   * - 6
     - transmit gearbox, 130 or 2112 bits to 16
     - quad
     - rate

Quad to top interface
^^^^^^^^^^^^^^^^^^^^^

Each receive lane of a quad delivers core words on ``clk_core`` with two more
marks and a syndrome field. ``core_rx_skp`` marks a SKP word at PCIe rate.
``core_rx_last`` marks the last transcoded word of an FEC block at KR rate,
and ``core_rx_syndrome`` then holds ``S0``; the quad holds that word until the
parity has arrived. At KR rate the receive header is ``{T, ~T}`` and ``start``
is set on every word. The receive FIFO is read at most every second core
cycle, so a lane delivers at most one word in two cycles.

Each transmit lane takes a word in a cycle in which ``core_tx_valid`` is set.
``core_tx_ready`` from the quad is high in at most every second cycle
(``ready(t+1) = room(t) & open(t) & ~ready(t)``). ``room`` means that the
transmit FIFO has room for every word that may still be on its way. ``open``
means that the lane waits to start, or is started with ``tx_enable`` high, and
that the quad is neither draining nor in reset. The top passes ready to the
core port through the same steering. A word may be sent only in a cycle in
which the port's ``core_tx_ready`` is high. Both rules of one word in two
cycles come from the FIFO control alone, so they hold at both rates.

Transmit start
^^^^^^^^^^^^^^

Each transmit lane of a quad either waits or is started. A waiting lane sends
zeros. Its scrambler, block assembly and gearbox are held in reset at the
start of a block, and its FIFO read pointer is held at zero, while the FIFO's
write side takes words. ``tx_enable`` moves the lane between the two states.

.. list-table::
   :header-rows: 1

   * - ``tx_enable`` at the quad
     - lane
     - outcome
   * - high in two cycles in a row
     - waiting
     - the lane leaves reset one rate clock cycle after the start has passed
       its two-stage synchronizer
   * - falls
     - started
     - the lane stops
   * - high in one cycle only
     - waiting
     - the lane stops

A lane that stops closes ready and holds its rate side in reset. Once it has
seen the rate side held and the read pointer at zero on ``clk_core``, it
resets its write pointer and waits again. Every word in the FIFO is dropped.
A lane that is told to stop before its rate side has seen the start stays
started until it has, so a start is never left running unseen.

At PCIe rate the top raises ``tx_enable`` for every lane of a link in one
cycle, one cycle after it has seen every lane of the link take a whole block
(a start word and the word after it) since the clear. Until a lane's first
word with ``start`` set after a clear, the top drops every word that the lane
takes, so such a word never reaches the quad's transmit FIFO and does not
count toward the start. The extra cycle puts the start at least four core
cycles (2.96 ns) after the write pointer of the last of those words changes,
more than the two PHY cycles that its synchronizer needs, so every lane finds
its first block at its first block boundary. At KR rate the top raises a
lane's ``tx_enable`` when the lane leaves the clear.

In the first cycle of every lane clear the top drops ``tx_enable`` of a
started lane and gives a waiting lane a single-cycle pulse. A clear therefore
always empties the quad's transmit FIFOs, including words that wait for a
start, and the link starts again from one start event. The lanes of one quad
start within one rate clock cycle of each other, because each lane passes
the start through a synchronizer of its own. The quads of a link run at one
frequency, so their lanes leave within one PHY word of each other, apart from the phase
between the quads' PHY clocks, which the PHY aligns.

A started lane that finds no whole block in its FIFO sends an idle block: at
PCIe rate a data block of zero payload (scrambled as usual), at KR rate the
control block ``8'h1E`` with eight idle characters (zero payload bits 8 to
63). Each lane of a link makes this choice on its own. A link stays aligned
only while the controller keeps every lane of it supplied, and a link whose
lanes ran dry may send its next blocks up to one block apart until its next
clear.

Lane steering
^^^^^^^^^^^^^

At PCIe rate the lanes form links of one, two or four quads.

.. list-table::
   :header-rows: 1

   * - code
     - links, west to east (LANES = 4)
   * - 0
     - x16
   * - 1
     - x8, x8
   * - 2
     - x8, x4, x4
   * - 3
     - x4, x4, x8
   * - 4
     - x4, x4, x4, x4

For other ``LANES`` the widths scale with the quad: a link of one quad is
x\ ``LANES`` and a link of four quads x\ ``4*LANES``. A link is named by its
first quad ``b``; it covers physical lanes ``B = LANES*b`` to ``B+W-1``. A
link may be reversed. The core port of logical lane ``L`` then takes physical
lane ``2B+W-1-L``; otherwise it takes lane ``L``. The lane's position in its
link, which selects its scrambler seed, is ``L-B``. At ``LANES = 4`` the
steering is a 4:1 choice for each lane: its own lane, or the reversed lane
within x4, x8 or x16.

A reversed lane that crosses a quad boundary travels on a half-width bus over
two core cycles. The one-word-in-two-cycles rule on both sides of the quad
interface keeps that bus free for every word. The core transmit port register
holds a word until the next ready, and the first row holds a received word
until the next valid, so both halves of a crossing word come from one word.

At KR rate, and for every quad at KR rate, the steering is the identity.
Software must not place a quad at KR rate in a link of more than one quad;
such a link delivers nothing on receive, because its deskew never completes.

Lane buffer
^^^^^^^^^^^

Each logical lane has one ``fakeram7_128x64`` SRAM behind the wrapper
``hankora_sram``, with one access in a cycle. Writes go first and reads take
the free cycles. A lane receives at most one word in two cycles, so the
registered SRAM input holds the only write that can wait, and a read that
meets a write waits exactly one cycle. The header, start and SKP
bits of each entry are kept in registers beside the SRAM.

At KR rate the buffer holds three FEC blocks of 32 words at addresses
``32*slot + word``: one receiving, one being scanned and one leaving. The
transcode bit of each word stands in the header registers. The syndrome of a
block goes straight into the decoder with the block's last word, because the
decoder is free again 136 cycles later and blocks arrive every 276.

At PCIe rate the buffer is a ring of 128 words and is the lane's deskew
buffer.

FEC decoder and first word bound
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The decoder of a lane starts on a block when the block's last word has been
written, and scans it in 132 cycles. During the scan it reads the block's
first word from the SRAM into a register. The first corrected word leaves the
core receive port within 140 core cycles of the block's last word entering
the top (its capture in the top's first row): 132 scan steps and 8 cycles for
the lane input register, trap encoding, correction, descrambling and the port
register. The other words follow at one word in two cycles.

Link deskew
^^^^^^^^^^^

At PCIe rate every lane of a link writes its words into its ring as they
arrive. A lane's words are read out only while every lane of its link has a
word at the head of its ring, and then all lanes are read in the same cycle.
When a lane's head is a SKP word, it waits until every lane of the link has a
SKP word at its head, and all of them leave in one cycle. This realigns the
link on every SKP, whatever the SKP lengths. A ring that would overflow drops
the lane's deskew; the link then starts again at its next SKP.

The lanes of a link may take block lock on different EIEOSs, so after a clear
or a loss of block lock on any lane the link first finds a common start. Each
lane keeps only the newest EIEOS it has received and the words after it, and
drops every other word, SKP words too. Once every lane of the link is locked
and a lane holds an EIEOS, the lanes have a settle time of 40 core cycles
(29.6 ns) in which they may still take a newer EIEOS. If every lane then holds
one, they all hold the same EIEOS and the link is aligned. It drops the words
before the first SKP and pairs that SKP on every lane as above. If a lane holds
none, the lanes let go and try again. The link delivers nothing until its
first SKP, and nothing while any of its lanes lacks block lock.

The settle time must cover the skew between the lanes, and the next EIEOS
must not arrive within it. A lane's data reaches its ring about 4 core cycles
after its block lock reaches the deskew, so the link finds the same EIEOS on
every lane while the skew between its lanes stays under 24 ns and EIEOSs come
more than 27 ns plus that skew apart. A lane gives its EIEOS up when it holds
112 words after it, short of the 128 that fill its ring.

The decisions are taken once for each link, in the centre of the band, from
registers at the lane ends, and copied into a register at each lane, so that
every path across lane columns has a register at each end. A lane drops words
on its own while the link looks for its start. Once aligned, a pop or drop
reaches the lanes two cycles after the heads it was decided from, and the
heads show it two cycles later, so a link takes a word from its rings at most
every fourth cycle.

Receive descrambler
^^^^^^^^^^^^^^^^^^^

At PCIe rate each logical lane descrambles with the scrambler of the
transmitter, seeded by its position in its link, and follows the same rules.
The descrambler sits between the steering and the lane buffer, so the SRAM
holds descrambled words. It steps on every word that the lane receives, in
line order, including the words that deskew later drops (the words before
the first SKP after an alignment and the words of a ring that overflows).
The data after an alignment is therefore descrambled with the state of the
far end, as long as every word since the last EIEOS reached the lane. A SKP
word of either kind passes unchanged and does not advance the scrambler. The
descrambler is seeded at reset and at every lane clear, with the position
that the lane has after the clear.

At KR rate the self-synchronous descrambler runs on every word after the
correction.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - reaches
     - skew, insertion
   * - ``clk_core``
     - port, mid-south
     - 740.7 ps
     - top and every quad
     - 120 ps across both levels, 650 ps from the port
   * - ``clk_cfg``
     - divide-by-2 register on the ``clk_core`` trunk where it enters the top
       band; generated clock on the buffer after it; forwarded on
       ``clk_cfg_out``
     - 1481.5 ps
     - register block
     - 60 ps, 450 ps from the ``clk_core`` port
   * - ``pma_pcie_<q>``
     - port south of quad q (``pma_pcie`` at the quad)
     - 1000 ps
     - quad q
     - 60 ps, 380 ps from the quad pin through the switch
   * - ``pma_kr_<q>``
     - port south of quad q (``pma_kr`` at the quad)
     - 1551.5 ps
     - quad q
     - 60 ps, 380 ps from the quad pin through the switch
   * - ``scan_clk``
     - port, north
     - 5000 ps
     - every register in shift
     -

``clk_cfg`` is synchronous to ``clk_core``. Paths between them are timed as
ordinary synchronous paths. The PHY clocks are asynchronous to every other
clock and to each other.

The 120 ps of ``clk_core`` skew counts over every register and SRAM clock
pin that ``clk_core`` reaches at both levels, and the ``clk_cfg`` registers
count in it too. Because the two clocks cross synchronously, a ``clk_cfg``
register far ahead of the ``clk_core`` registers would need about as much
hold delay on every bit that it sends them as the distance between the two.
The divider's own two registers (``u_clk_div``) are the source of
``clk_cfg``, tapped from the trunk where it enters the band, and count in
neither tree. ``clk_cfg`` must still end within 450 ps of the ``clk_core``
port, so its tree is tapped late enough to bring its registers to about
440 ps, and every ``clk_core`` register lies between that and 560 ps at the
slow corner.

Rate clock switch
^^^^^^^^^^^^^^^^^

Each quad's rate clock comes from a glitch-free switch of three clock gates,
one on ``pma_pcie``, one on ``pma_kr`` and one on ``scan_clk``, and one OR3
cell, behind the wrappers ``hankora_switch_gate`` and ``hankora_clock_or``.
The gates' test enables are tied low, so that only ``scan_mode`` opens the
scan leg. The switch sits at the centre of the rate clock's registers just
north of the PHY clock pins, and its cells are SLVT, because the 380 ps
insertion leaves room for one stage before the tree.

A change of ``rate_kr`` starts a switch. The quad drains as for a PHY reset
(see Resets), then holds its rate logic and both sides of its FIFOs in reset,
and reports ``rate_busy`` from the first drain cycle. It drops the
enable of the running leg, waits until that leg's synchronized enable is seen
low, and then raises the enable of the other leg. Each enable passes a
two-stage synchronizer on its own raw PHY clock. The switch is complete when
the new leg's enable is seen high; the rate logic then leaves reset through
its synchronizer. A switch completes within 100 cycles of ``pma_kr``. No
pulse of the rate clock is shorter than 500 ps, because the OR3 only ever
passes whole pulses of one leg at a time.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``pcie``
     - ``clk_core``, ``clk_cfg``, ``pma_pcie_<q>`` on every quad
     - ``scan_mode`` and ``scan_en`` low; KR and scan legs off
   * - ``kr``
     - ``clk_core``, ``clk_cfg``, ``pma_kr_<q>`` on every quad
     - ``scan_mode`` and ``scan_en`` low; PCIe and scan legs off
   * - ``shift``
     - ``scan_clk`` on every register
     - ``scan_mode`` and ``scan_en`` high; PHY legs off

Quads are asynchronous to each other, so quads at different rates need no
mode of their own. Every path on a rate clock meets 1000 ps, because the KR
logic is timed on the same tree in ``pcie`` mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_core_n``
     - ``clk_core`` and ``clk_cfg`` logic, the register block, both sides of
       every quad FIFO and the rate logic of every quad
     - 16 ``clk_core`` cycles
   * - ``rst_pma_n_<q>``
     - quad q's rate logic, its switch and both sides of its FIFOs; a lane
       clear in the top for quad q's lanes (for a bonded link, every lane of
       the link), which restarts the transmit lanes of every quad of the link
     - 3 ``clk_core`` cycles (2.2 ns); the PHY clocks need not run

Each reset is asserted asynchronously at its port and released through a
synchronizer in each clock domain that it clears. The logic behind the
synchronizer uses the reset synchronously. While a domain is in reset, no port
behind it accepts a transfer.

A quad's FIFOs sit between its two domains, so a reset of either domain is
applied to the other only through ``clk_core``, in this order:

1. The quad closes ready and stops reading its receive FIFOs. The core port's
   ``core_tx_ready`` is low three cycles later, after the first row, steering
   and port registers.
2. After nine drain cycles every word that an earlier ready can still bring
   has been written. The ``clk_core`` side of the FIFOs enters reset,
   synchronously to ``clk_core``, and after a PHY reset the rate control
   too.
3. The rate-side FIFO pointers are reset through their own synchronizer on
   the rate clock. They change only now, while nothing on ``clk_core`` reads
   them.
4. The switch returns to the rate in ``CONTROL``, with a full switch after a
   PHY reset. The new leg of a rate change is raised only now, although the
   old one may already have stopped during the drain, which only freezes the
   rate side. The rate side then leaves reset once it has been seen in reset,
   and the ``clk_core`` side once the rate side has been seen out. Ready and
   valid stay low until both sides are out.

``rst_pma_n_<q>`` enters quad q's rate logic at once, but never a ``clk_core``
register. It reaches ``clk_core`` through a two-stage synchronizer and starts
step 1 in the cycle after that shows it, and it only stops the rate-side FIFO
pointers until step 3. Its minimum length lets the synchronizer sample it low
at one edge at least, whatever the phase. Everything after that is timed by the
quad itself, but the switch in step 4 completes only once both PHY clocks run.
A rate change starts at step 1 too.

``rst_core_n`` reaches the quads as ``core_rst_n`` from a top register, while
the top's own ports are already in reset, so they start at step 2 at once. It
reaches the rate side only in step 3, after the ``clk_core`` side is in reset.
The PHY ports have no handshake to protect. From step 3 the transmit lanes send
zeros and received words are dropped.

A rate change, and a synchronized ``rst_pma_n_<q>``, assert a lane clear on
``clk_core`` for quad q's logical lanes, or for every lane of the quad's link.
A ``CONTROL`` write that changes the bifurcation or the reversal clears every
lane at PCIe rate. The clear empties the steering registers, lane buffers,
decoders, deskew and descramblers of those lanes. It lasts while a quad of the
link reports ``rate_busy``, and six cycles at least. Through ``tx_enable`` it
also stops and empties the transmit lanes of every quad of the link (see
Transmit start), which then start again from one start event once every lane
holds a block. A clear does not reset the other quads of the link, so it
raises no ``rate_busy`` of theirs and causes no further clear.

Test and clock gating
---------------------

Every register except the synchronizers on raw PHY clocks and the reset
synchronizers is a scan register. Chains hold at most 1,500 registers of one
clock domain. A quad has 12 chains and the top 20 of its own, because the top holds
about 25,000 registers; the top's scan ports ``scan_in_<n>`` and
``scan_out_<n>`` are its own chains for n = 0 to 19, and quad q's chain c
for ``n = 20 + 12q + c``. In ``scan_mode`` the top's
``clk_core`` and ``clk_cfg`` roots select ``scan_clk`` through the clock mux
wrapper, the quads' ``clk_core`` pins receive it from the top, and each rate
switch selects its scan leg. A quad is timed in ``shift`` with ``scan_clk``
at its ``clk_core`` and ``scan_clk`` pins at one time, so the top feeds each
quad's ``scan_clk`` pin through a buffer chain of its own that is padded to
the arrival at that quad's ``clk_core`` pin. ``scan_mode`` also holds the outputs of the reset
synchronizers released and keeps both PHY legs of every rate switch off. With
``scan_mode`` high and ``scan_en`` low (capture), every register behind the
clock roots and the rate switches, the rate logic of each quad included, is
clocked by ``scan_clk`` through its clock gate, whether or not the PHY
clocks run. Clock gates are ICG
cells behind the wrapper ``hankora_clock_gate``, with the test enable on
``scan_en``.

The divider's two registers take ``scan_clk`` at the trunk's root in
``shift``, about 400 ps ahead of every other register. A plain hop from them
to a late neighbour would need about 480 ps of hold delay, and as the last
registers of a chain they would drive ``scan_out`` about 330 ps ahead of the
other scan port registers. They therefore stand next to the end of their
chain, followed by a lockup latch (``scan_lockup_tail_<n>``) on their own
clock and one ordinary register, the one nearest to them, which ends the
chain. The latch is transparent while the clock is low, so it passes their
bit half a ``scan_clk`` period after they take it, and the late register
takes it at the next rising edge. In the function modes the latch drives only
that register's scan input, so it counts in no clock's skew.

In ``shift`` the functional input of every scan register is left untimed,
because ``scan_en`` selects the scan input of all of them. The kit's scan
register has a check from the clock to D without a condition, beside the
two that apply while SE is low, so the constraints disable it in ``shift``.
Otherwise hold repair would pad functional paths for values that no
register takes.

Floorplan
---------

The outline is about 3:1. The four quads sit in a row along the south edge,
quad 0 at the west, with 10 um channels between them. Each quad is sized for
68% utilization and is wider than tall (about 140 by 112 um), so that the die
is about 600 by 200 um and the top band about 80 um tall. The band carries the
reversal buses of an x16 link across its centre beside the SRAMs. The sixteen
SRAMs stand along the band's north edge in lane order, eight on each side of a
central gap, each with its pins facing its lane's logic. The register block,
the ``clk_cfg`` divider and the scan ports sit in the gap. The lane logic lies
in lane columns above its quad, so that receive and transmit data flow
straight up and down.

Inside a quad, the PHY ports and both PHY clock pins are on the south edge,
the rate switch is at the south centre, the rate logic lies in four lane
slices in the south half, the FIFOs lie across the middle, and the
``clk_core`` logic and the ports toward the top lie along the north edge.
Each lane slice keeps its own register copy of the rate and its scrambler
seed on the rate clock, and each lane column of the top its own copy of the
lane settings, so that no setting reaches more than one lane column without a
register at each end.

The south edge of the die is ordered by physical lane, west to east, and
within each lane the PHY words come before that lane's core words. Each core
bus leaves the top band and returns south over its quad on M7.

The quads stand 4.32 um above the core's south edge, on a strip of eight
rows and the macro row halo. The strip holds nothing but a buffer for each
top port that meets a quad pin (the PHY words, ``rst_pma_n_<q>`` and the PHY
clocks), right under that pin, so that every port of the top has a buffer of
the top's own. A PHY clock's buffer drives its quad pin alone, and the
quad's tree and its 380 ps insertion start at that pin.

.. list-table::
   :header-rows: 1

   * - layer use
     - quad
     - top
   * - signal routing
     - M1 to M6
     - M1 to M7, M7 over the quads
   * - supply
     - rails, M5 and M6 straps, pins on M6
     - M7 straps onto the quads' M6, M8 and M9 mesh, and over each SRAM
       denser M5 and M7 straps joined to the M6 and M8 above it
   * - static IR drop
     - 1.5% of the supply
     - 1.5% of the supply, with 3 mW for each SRAM

The two drops add to the 3% of the specification at every quad cell.

Sizes and margins
-----------------

Lane rate against the core clock
  A lane moves one core word every 5.49 core cycles at PCIe rate
  (``740.7 ps * 5.49 = 4.06 ns``, half of an 8.125 ns block) and every 8.64 at
  KR rate (6.4 ns). A lane that may carry one word in two core cycles carries
  2.7 and 4.3 times its line rate, which leaves room for the half-width
  reversal bus. Deskew takes a word every fourth cycle at most, 1.37 times the
  PCIe rate, which lets the rings drain after a stall.

Transmit drain
  A ready given in cycle ``s`` reaches the controller in ``s+3`` through the
  first row, steering and port registers. The controller answers in that
  cycle, and the word passes four data registers on a reversed lane that
  crosses a quad boundary and the FIFO's input register, so it is written at
  the end of ``s+8``. Ready is low from the first drain cycle, so nine drain
  cycles cover every word still on its way.

Shortest lane clear
  A waiting lane sees the flush pulse on ``tx_enable`` after the top's output
  register, the quad's input register and the cycle that tells a pulse from a
  start. Its last ready is then given in the fifth cycle of the clear and
  reaches the steering register in the sixth. A clear of six cycles therefore
  meets every ready that the quad gave before it stopped the lane.

First corrected word
  The decoder needs ``ceil(2102 / 16) = 132`` steps for the windows 0 to
  2101. With the lane input register, the priority encoder, the correction,
  the descrambler and the port register, the first word leaves 140 core cycles
  after the block's last word enters the top. A block arrives every
  ``2112 / 16 * 1551.5 ps = 204.8 ns``, 276 core cycles, so one decoder serves
  a lane and three slots suffice (one receiving, one scanning, one leaving).

PHY window at the quad pins
  The PHY launches and captures its words on its clock at the top's pins, so
  the budgets of 350 ps (PCIe) and 543 ps (KR) count from that clock at the
  pin. Between the top's pins and the quad's, the top adds a data path d
  (the port buffer and its wires) and a clock path c. At the quad's pins
  the window is therefore, at each corner:

  .. list-table::
     :header-rows: 1

     * - port
       - earliest
       - latest
     * - ``phy_rx_data_<l>``, input delay
       - d_min - c_max
       - budget + d_max - c_min
     * - ``phy_tx_data_<l>``, output delay
       - d_min + c_min
       - budget + d_max + c_max

  ``make phy-paths`` measures d and c on the top's final layout and writes
  them into the quad's constraints. On the layout of ``top-8`` they are
  18.8 to 25.7 ps (receive), 24.7 to 30.0 ps (transmit) and 28.1 to
  33.0 ps (clock) at SS, and 10.3 to 12.9, 12.6 to 16.1 and 16.1 to 18.7 ps
  at FF. At PCIe rate the quad's inputs thus arrive from -14.2 to 347.6 ps
  at SS, and its outputs must leave 413.0 ps before the next edge. Leaving
  the clock path out would let a quad that closes at its own pins miss at
  the top's by its 33 ps. Where one corner is not named (synthesis, and the
  layout flow, which loads two), the widest window of the three is taken.

Receive hold delay
  The quad's receive registers take the rate clock about 290 ps after the
  quad pin at SS and 170 ps at FF, through the switch and the tree, while
  the PHY may change a word from 0 ps at the top's pin. Each receive bit
  therefore carries hold delay, at least the tree's insertion plus the hold
  uncertainty less the window's earliest edge, 8.4 ps ahead of the pin at
  FF: about 185 ps at FF, which is about 330 ps at SS. Buffers rather than
  delay cells give it, because their delay follows the tree's across
  corners. The setup side has room for it: a word may arrive 347.6 ps after
  the edge and is taken about 1290 ps after it at SS. Capture on the falling
  edge would need no delay, but it puts a half-cycle path behind every
  receive register and mixes edges on the scan chains.

Deskew reach
  At PCIe rate the 128-word ring holds 64 blocks, 520 ns of line time. The
  search for a common EIEOS limits the skew between the lanes of a link to
  24 ns, which is still several times what a link allows.

Top band
  A reversed x16 link moves eight lanes each way across the centre of the
  band. At about 70 wires a lane on the half-width buses (receive, transmit
  and ready), that is about 1,100 wires. An 80 um band offers 1,660 M4 tracks
  (48 nm pitch) and 1,250 M6 tracks (64 nm pitch) beside and over the SRAMs,
  which are 21.6 um tall, against about 1,000 M4 tracks in a 50 um band once
  the SRAM row is taken out.

Core buses over a quad
  Each lane has 137 core port wires (68 receive, 69 transmit). Four lanes
  need 548 wires, which use a quarter of the 2,190 M7 tracks (64 nm pitch)
  over a quad 140 um wide.

IR drop
  The quad and the top each get 1.5% of the supply, because their drops add
  at every quad cell. An SRAM draws about 25 times the current per area of
  the band's logic, so its grid carries M5 straps at a 1.44 um pitch and M7
  straps at 4.32 um, and M8 runs at 10.8 um, half the M9 pitch, which puts
  two M8 straps of each net across every SRAM. The sign-off adds the
  specification's 3 mW to each SRAM's own Liberty power (3.78 mW in the
  workload), and the grid is sized for that sum.

Clock-pin slew and clk_core skew
================================

Two clock misses were open after the first whole pass: the clock-pin slew
at the typical corner (``so-top-4``: 83.6 ps against the 60 ps that
sign-off allows on ASAP7, on 122 of 28,434 pins) and the skew of
``clk_core`` across the hierarchy (``checks-5``: 445.7 ps against 120 ps).

Slew
----

The worst pin, ``g_lane[5].u_rx_lane.kr_read_address[4]``, sat on a leaf
net of 13 registers spread over 25.6 by 9.1 um behind a 4x buffer. The tree
builder sized its leaves by the libraries' own slew limit, which is far
above 60 ps. The trees of both levels are now built to a limit at the
register pins (``cts_max_sink_slew``, 60 ps at the slow corner, which the
builder aims at 4/5 of). The builder reports at most 37.8 ps at a register
in the quad (``quad-9``) and 36.1 ps in the top (``top-9``) at the slow
corner. The sign-off clock check at the typical corner has not run on these
layouts yet.

Skew
----

The plan now counts ``clk_core``'s 120 ps over every register and SRAM
clock pin that it reaches at both levels, with the ``clk_cfg`` registers,
and leaves out the divider's own two registers. The clock tree check
follows that rule (``port, clk_cfg joined`` in its report). Before, the
``clk_cfg`` registers stood at 381.5 to 384.4 ps, the quads' registers at
492 to 523 ps and the top's up to 547 ps.

The trunk tap of the divider is now placed so that the latest ``clk_cfg``
register lands at an aim from the settings, and it is padded by delay
buffers when the trunk ends too early. Two faults showed on the way:

- The tree builder delayed the ``clk_cfg`` tree on purpose to spare hold
  cells (``CTS-0957``), which put ``clk_cfg`` at 572.8 to 613.0 ps, past its
  450 ps. The tree builder no longer delays one tree for another.
- With the tap at the trunk's root, ``clk_cfg`` ends at 432 to 435 ps. One
  delay buffer is about 20 ps, which would pass 450 ps, so the tap stays.

.. list-table::
   :header-rows: 1

   * - run
     - ``clk_cfg``
     - top's registers
     - SRAM pins
     - quads' registers
     - skew with ``clk_cfg``
     - flow's setup at the end
   * - ``checks-5`` (``top-8``)
     - 381.5 to 384.3 ps
     - 473 to 547 ps
     -
     - 492.1 to 523.3 ps
     - 445.7 ps (divider counted)
     - +10.0 ps
   * - ``checks-6`` (``top-9``, aim 440 ps)
     - 432.2 to 434.7 ps
     - 491.4 to 561.1 ps
     - 513.8 to 569.7 ps
     - 533.1 to 550.9 ps
     - 137.5 ps
     - -4.6 ps (10)
   * - ``checks-7`` (``top-12``, aim 440 ps, no lead)
     - 423.6 to 426.2 ps
     - 485.3 to 544.7 ps
     -
     - 519.0 to 542.7 ps
     - 121.0 ps
     - +9.5 ps
   * - ``checks-6b`` (``top-10``, aim 446 ps, SRAM leaves 25 ps early)
     - 428.1 to 430.2 ps
     - from 485.3 ps
     - up to 559.5 ps
     - 530.8 to 544.7 ps
     - 131.4 ps
     - -18.7 ps (61)

``top-12``, the layout of the committed flow, misses by 1.0 ps: its
``clk_cfg`` registers ended 14 ps short of the aim, and the tap's padding
rule takes a buffer only for a gap of at least half its 20 ps step. A
smaller delay cell at the tap would close it with ``clk_cfg`` still under
445 ps. ``top-10`` was not kept. The latest sinks there are the SRAM clock
pins, hung on
leaves near the tree's mean but ending up to 58 ps after the registers'
mean, and a few registers up to 561 ps. Meeting 120 ps needs the latest
sink at about 552 ps with ``clk_cfg`` where it is. That is open: the next
attempt is a finer delay step at the tap (a delay cell of about 8 ps) and
a tree whose SRAM leaves are built with the registers instead of hung on
them afterwards.

The rate clocks met their targets throughout: 284.2 to 303.6 ps from the
quad pin with 19.2 ps of skew in ``pcie`` and ``kr`` (``checks-6``).

Scan chains (PR-4)
------------------

The divider's two registers now end their chain (chain 10 of the top in
``top-9`` ends on ``u_clk_div.in_reset``), so no hop runs from them to a
late neighbour in shift. Flat ``shift`` hold is met (+9.6 ps at FF,
``checks-6``).

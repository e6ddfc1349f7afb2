The clk_core tail brought within the skew budget by the ECO
===========================================================

``top-21`` met timing but missed the specification's 120 ps of
``clk_core`` skew across both levels: the ``clk_core`` sinks and the
``clk_cfg`` registers spanned 438.4 to 574.2 ps (``checks-13``). The
``clk_cfg`` registers may not come later than 450 ps, so every
``clk_core`` sink must arrive within 120 ps of them. ``top-22`` is the ECO
and final stage of commit ``658e6db`` on the routed database of
``top-20``, which ``top-21`` also kept. Each trial below ran the ECO and
final stage alone on a copy of that database, about four minutes.

The tail of ``top-21``
----------------------

The arrivals of every ``clk_core`` sink at SS were read from the final
views of ``top-21``. 159 sinks lay later than 560 ps, behind 38 drivers:

* SRAM clock pins, which the tree stage hangs on register leaves after
  the tree is built, 10 to 21 ps of wire away from their leaf (lane 6:
  leaf output at 553.6 ps, SRAM pin at 574.2 ps);
* the leaf of lane 15's SRAM, a BUFx8 at 51 ps under its load;
* gated branches of the steering relays, whose clock gate sits at a leaf
  of the main tree with two or three levels of its own below it
  (``u_tx_steering.g_lane[6].all_bus``: gate input 430.5 ps, BUFx4 leaves
  of 42 ps each, registers up to 572.2 ps).

The quads' registers lay at 536.1 to 558.5 ps and the top's own at 519.8
to 574.2 ps. The ECO also read the tail 6 ps early (567.9 against
574.2 ps), because the leaves that it had sized up for slew were still
timed on their old wires.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change of the ECO stage
     - ``clk_core`` sinks after the final stage
   * - eco-12
     - the driver of every late sink sized up, or the first driver above
       it that can grow, in six passes; SRAM pins far from their leaf get
       a buffer of their own from the net above the leaf
     - up to 620.0 ps, 4,820 sinks over 560 ps: the larger inputs loaded
       the nets above them, and the new SRAM buffers put long wires on
       nets high in the tree
   * - eco-13
     - the head cell of every late branch takes its clock from the net one
       level up, three passes, each routed and extracted
     - up to 768.7 ps: moves inside gated branches loaded the gates'
       outputs (196 ps of slew), and the slew mending then buffered the
       clock; setup -21.8 ps
   * - eco-14
     - one pass, at most two moves onto one net
     - SRAM pins at 523 to 540 ps (from up to 574 ps), but the gated
       branches later, up to 603.5 ps; 156 sinks over 560 ps
   * - eco-15
     - a gated branch moves at its clock gate
     - up to 572.6 ps, 2,974 sinks over 560 ps: the gates moved onto nets
       high in the tree, and every sink below them came later
   * - eco-16
     - moves only onto nets with at most 400 sinks below, else a new buffer
       beside the skipped one
     - up to 577.3 ps, 1,954 sinks over 560 ps: the nets high in the tree
       were routed again for the new buffers
   * - eco-17
     - both only under nets with at most 400 sinks, new buffers inside
       gated branches
     - up to 592.4 ps, 1,019 sinks over 560 ps: the new buffers loaded the
       branch roots (81 ps of slew)
   * - eco-18 (``top-22``)
     - the first changes routed before the clock is read; every tree cell
       above a late sink takes the SLVT flavour of its cell, up to a cell
       that reaches more than 400 sinks
     - 502.0 to 559.0 ps, skew 114.9 ps with ``clk_cfg``; setup +9.8 ps,
       hold +9.4 ps

The tree stage was also run again on ``top-20``'s placement with the tree
builder's skew bound at 30 ps in place of 45 ps and the SRAM clock pins
hung 20 ps ahead of the mean (``cts-3``). It routed at -66.6 ps on 428
endpoints, and its ECO left -73.7 ps on 1,104, so it was not taken.

A different flavour of a cell has the same layout, so the swap changes no
wire and no load. Every move or new buffer of the trials changed the wires
of a net above the late branch, which the ECO then routed again, and the
sinks below that net came later by a few picoseconds each. Since 5,000 to
6,000 sinks lie within 8 ps of the bound, those few picoseconds undid the
gain.

``top-22``
----------

The ECO now routes the slew sizing, the tap buffer and the scan lockup
latch before it reads the clock, and reads the tail as the final views
give it (573.9 against 574.2 ps). The tap aim of 449 ps in the ECO's
reading takes BUFx4 in place of BUFx2 at the ``clk_cfg`` taps, which puts
``clk_cfg`` at 444.1 to 446.0 ps, 4 ps inside its bound. The swap then
aims at 115 ps after the earliest ``clk_cfg`` register:

.. code-block:: text

   eco: BUFx4_ASAP7_75t_L at the taps, clk_cfg now at 446.6 to 448.4 ps, 121.8 ps ahead of clk_core's latest register
   eco: pass 0, 177 clk_core sinks later than 559.2 ps, the latest at 573.9 ps
   eco: pass 0, 110 tree cells take the fastest flavour
   eco: round 0, 1 slew, load and fanout violations, 135 setup ends miss
   eco: round 2, 0 slew, load and fanout violations, 0 setup ends miss
   final      clk_core      setup WNS     9.8 TNS       0.0 (0)  hold WNS     9.4 TNS       0.0 (0)

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-21``
     - ``top-22``
   * - ``clk_cfg`` registers
     - 438.4 to 440.2 ps
     - 444.1 to 446.0 ps
   * - top's ``clk_core`` registers and SRAMs
     - 519.8 to 574.2 ps
     - 502.0 to 559.0 ps
   * - quads' ``clk_core`` registers
     - 536.1 to 558.5 ps
     - 535.7 to 555.9 ps
   * - ``clk_core`` skew with ``clk_cfg`` (limit 120 ps)
     - 135.7 ps
     - 114.9 ps
   * - flow final, setup and hold
     - +8.0 ps, +6.1 ps
     - +9.8 ps, +9.4 ps
   * - flat timing, ``clk_core`` setup (SS) and hold (FF)
     - +6.1 ps, +6.1 ps
     - +10.3 ps, +7.6 ps
   * - SLVT tree cells
     - 0
     - 110

The project's clock tree check and flat timing ran on the trial's final
views (``checks-14``):

.. code-block:: text

   clk_core    port, clk_cfg joined         49388    444.1..559.0    650   114.9    120   54.7   72.3 3828    0 2641    2     0  pass
   clk_cfg     clk_core port                  125    444.1..446.0    450     1.8     60   20.3   27.8   16    0    0    1     0  pass
   flat_timing: pass, 6 sessions with no negative slack and nothing unconstrained

The scripts of the trials eco-12 to eco-17 were not kept: each was a
version of the same step of the ECO stage, and the record above gives what
each did.

Rebuild and hand-off
--------------------

``make gds-quad gds-top`` on a clean checkout of commit ``658e6db`` into
an empty build folder (``rebuild-2``, 25.8 minutes beside the quad's
sign-off run) wrote the quad's GDS equal to ``quad-10``
(``966ba8e6...``), the top's stages up to routing equal to those of
``top-20``, and the top's ECO and final stage equal to trial eco-18. Commit
``c0f3bf9`` changed only a comment and a message of the ECO stage. After
it, ``make`` ran both ECO stages again and wrote the same GDS of both
levels (top ``0857597f...``).

``make handoff`` at commit ``dbfe74f`` with a clean tree (``handoff-4``)
wrote the top's abstract and timing views from ``top-22``, one session a
corner, and gathered 24 files. Both abstracts agree with their final DEF:

.. code-block:: text

   hankora_pcs hankora_pcs.gds 292541802 439f168dc8d4bafa... layout
   hankora_pcs hankora_pcs.v 19083230 00d1423206edd05d... netlist
   pin_order: pcs_quad: 867 pins and the die of pcs_quad.lef agree with pcs_quad.def
   pin_order: hankora_pcs: 2964 pins and the die of hankora_pcs.lef agree with hankora_pcs.def

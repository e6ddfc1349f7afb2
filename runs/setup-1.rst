The top's setup on core_tx inputs and its hold padding
======================================================

After the first whole pass the top missed setup by 5.5 ps on two
``core_tx`` inputs in sign-off (``so-top-4``), and its routed stage by
36.9 ps on 33 endpoints before the ECO (``top-7``). Each failing path runs
from a south pin over the quad to a port register in the band's first row,
with hold delay cells on it.

Why the inputs carry hold delay
-------------------------------

Three causes were read from the paths of ``top-8`` and ``top-9``:

1. ``shift`` timed the functional input of every scan register. The kit's
   scan register keeps a check from CLK to D without a condition beside the
   two that hold while SE is low, so case analysis on ``scan_en`` left it in
   place. The timer reported ``core_tx_data_3[36]`` into
   ``g_tx_port[3].data_q[36]`` in ``shift`` through D with its delay cells
   (+50.4 ps of hold at FF in ``top-8``), so hold repair saw every
   functional input in shift too, although no register takes it there.
   Which of the top's delay cells that put in was not traced. The check is
   now disabled in ``shift`` (review case CL-2).
2. The port registers sit behind clock gates (``g_tx_port[<l>].u_word_gate``).
   At FF in ``top-8`` they took the clock 46.5 ps after the register that
   the port budget counts from, so an input needs about 60 ps of path at FF
   to meet hold with the budget's 0 ps. The path itself gives about 68 ps.
   The order is not the same at SS, where ``g_tx_port[14]`` of ``top-9``
   takes the clock 66 ps before the reference.
3. The routed stages read the constraints right after their checkpoint, so
   the register that the port budgets count from was chosen on clock
   arrivals without wires. On ``top-9`` the flow read -4.6 ps on 10
   endpoints after the ECO, while a session that read the final SPEF first
   read -15.9 ps and sign-off -20.4 ps on 104 endpoints (run ``sot-pt``).
   The hold delay that the flow added or kept rested on the same stale
   reference. The stages after the tree now read their wires before their
   constraints (commit ``13fa3b9``); on ``top-9``'s routed checkpoint that
   turned -40.6 ps on 64 endpoints into -40.6 ps on 92.

A fourth effect is the ECO's own: in ``top-9`` it took 379 delay cells off
paths near a setup miss, and its hold repair, which pads every end below its
margin, then put 1,037 back. ``g_tx_port[14].data_q[3]`` ends with five
delay cells added there and 54.1 ps of hold to spare at FF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - routed, flow
     - after the ECO, flow
     - sign-off, SS
     - hold cells in the top
   * - ``top-8`` / ``so-top-4``
     - -36.9 ps (33)
     - +10.0 ps
     - -5.5 ps (2)
     - 12,295
   * - ``top-9`` / ``sot-pt``
     - -40.6 ps (64)
     - -4.6 ps (10)
     - -20.4 ps (104, TNS -570 ps)
     - 9,740

``top-9`` carries fewer hold cells than ``top-8`` but misses by more,
because the flow judged its core inputs against the stale reference.

With the wires read before the constraints, two layouts followed:

.. list-table::
   :header-rows: 1

   * - run
     - rows beside the quads
     - after the tree
     - routed, flow
     - after the ECO, flow
   * - ``top-11`` (CI run ``ci-7``, commit ``13fa3b9``)
     - channel rows with taps
     - -138.2 ps (320)
     - -124.7 ps (270)
     - -125.4 ps (247)
   * - ``top-12`` (commit ``b138796``)
     - none: rows cut across the quads' height
     - -12.3 ps (21)
     - -50.8 ps (31)
     - +9.5 ps, hold +11.5 ps, ``shift`` hold +11.5 ps

``top-11``'s worst paths after the tree are the clock gate enables of the
steering across the band (``u_rx_steering.g_lane[14].u_all_gate_0``,
-138.2 ps) and lane buffer registers, not the ``core_tx`` inputs. The same
flow on the original floorplan gave ``top-12``, so the tree stage's repair
is sensitive to small changes of placement there, and those enable paths are the next thing to pipeline or
to give the clock gates' early clock room. The ECO's hold repair and the
clock gate on the port registers are open.

``top-12`` meets the sign-off timing in every mode and corner (run
``sot-12``: setup +9.1 ps at SS, hold +11.4 ps at FF, ``shift`` hold
+11.4 ps), where the flow read +9.5 ps: with the wires read first, flow and
sign-off now agree within half a picosecond on this layout. The pending row
``hankora_pcs:slack`` is gone. ``sot-12`` judged ``top-12`` as built in a
scratch folder; CI's build of the same commit (``ci-9``) gave the same
routed DEF, byte for byte.

Placed to routed
----------------

The paths that degrade from placement to routing are the same inputs: their
wires run from the south edge over a quad on M7 to the band, and the placed
estimate gives them 20 to 25 ps less than extraction. That part was not
changed in this run.

Rate switch under traffic
=========================

Run ``switch-1`` is the top-level bench run ``+test=rate_switch_traffic``.
All sixteen lanes carry traffic at PCIe line rate in both directions on four
x4 links (``CONTROL`` 0x040), so that a rate change of quad 1 clears no other
quad. Quad 1 then switches to KR and back to PCIe. The PHY clocks start at
phases drawn from the bench seed, the write to KR comes at a drawn moment, and
the write back to PCIe comes at a drawn point between a quarter and three
quarters into an FEC block on the receive line of lane 4. The receive lines
carry a SKP every 8 blocks and an EIEOS every 16, so that quad 1 can realign
after each switch.

Quads 0, 2 and 3 are judged by the bench's own checks, which compare every
word at a receive port and every block on a transmit line with the reference
model. A monitor (``tb/hankora_tb_rate_monitor.sv``) watches each quad's
switch output, the ``Y`` pin of ``u_rate_switch.u_or.u_or3``, from the
release of the resets to the end of the run. It records the shortest high
and low pulse and fails every pulse under 500 ps. It times each switch from
the ``clk_cfg`` edge at which the register port takes the ``CONTROL`` write
to the first rising edge that the new leg drives alone, and fails a switch
over 100 ``pma_kr`` cycles.

The runs were made on commit ``a8a4039`` with this change:

.. code-block:: text

   make rate-switch TOOL_THREADS=4
   make rate-switch RATE_SWITCH_SEED=N TOOL_THREADS=4
   make rate-switch-netlist RATE_SWITCH_LAYOUT=<final folder of the quad> TOOL_THREADS=4
   make rate-switch-bad TOOL_THREADS=4

The netlist runs put the quad's final netlist in place of all four quads and
keep the top as RTL without delays. Each quad takes the delays that the
place-and-route tool writes from its final layout and parasitics, the slowest
value of each arc at SS (0.63 V, 100 C) and the fastest at FF. Every one of
the 54,290 cells was annotated, with 180,227 of the 180,238 wires. The layout
is ``quad-9``, whose GDS (checksum ``8eb2f0dfae06e360864217138953e5f3``)
``so-quad-7`` signed off. Timing checks are reported to a file and leave the registers as they
are.

Results
-------

Quad 1's figures are for the whole run, and the pulses in parentheses are
those from each write to eight edges after its switch. Quads 0, 2 and 3 give
the same pulse figures as quad 1 in every run but the bad case.

.. list-table::
   :header-rows: 1

   * - run
     - shortest high and low, quad 1 (ps)
     - switch to KR and back (``pma_kr`` cycles)
     - words received and blocks sent by each of quads 0, 2, 3
     - errors of the lane checks
     - verdict
   * - RTL, seed 1
     - 500 and 500 (500 and 500)
     - 11.0 and 9.9
     - 1,628 to 1,632 and 860
     - 0
     - fails on 4 unknown transmit words at 2.7 ns
   * - RTL, seeds 1 to 16
     - 500 and 500
     - 9.6 to 11.1
     -
     - 0
     - 12 pass, and seeds 1, 3, 10 and 12 fail as seed 1 does
   * - netlist at SS, seed 1
     - 529 and 471 (529 and 471)
     - 9.8 and 10.0
     - 1,996 and 1,052
     - 0
     - fails on 7,094 low pulses under 500 ps and 412 unknown transmit words
   * - netlist at FF, seed 1
     - 513 and 487 (513 and 487)
     - 9.8 and 10.0
     - 1,996 and 1,052
     - 0
     - fails as at SS
   * - bad case, RTL, seed 1
     - 500 and 49 (500 and 49)
     - 6.0 and 4.3
     -
     -
     - fails as it must

In every run the switch ends within 11.1 ``pma_kr`` cycles, and quads 0, 2
and 3 carry traffic through both switches without an error from the lane
checks. The write back to PCIe was taken between PHY words 42 and 103 of the
132 in an FEC block over the sixteen seeds (58.0 in seed 1).

Short pulses in the netlist
---------------------------

Every low pulse of the PCIe rate clock at the switch output is 471 ps at SS
and 487 ps at FF, on all four quads and from the first edge after the reset.
The quads that never switch show the same figure, and so does quad 1 near its
switches, so the pulses do not come from the switch sequence. They come from
the OR cell, which falls more slowly than it rises. These are its delays at
SS and at FF:

.. code-block:: text

   (CELLTYPE "OR3x4_ASAP7_75t_SL")  (IOPATH A Y (22.335::23.055) (47.274::47.983))
   (CELLTYPE "OR3x4_ASAP7_75t_SL")  (IOPATH A Y (12.677::12.922) (25.188::25.527))

The OR cell, the leg gate and the first buffer of the ``pma_pcie`` tree
together take 28.3 ps at SS and 12.9 ps at FF from the 500 ps low phase of
the PHY clock at the pin. As the specification states it, the limit applies
at the switch output, and there the layout misses it at all times. Either
the limit is stated for the PHY clock's own pulses as they pass the switch,
or the switch needs matched edges at its output. Neither has been done, and
the netlist runs fail.

Unknown transmit words after power-up
-------------------------------------

The bench judges ``phy_tx_data`` from the fourth core cycle of the first
reset. The quad's transmit registers take their reset only at a rate clock
edge, and the rate clock runs only once the switch has raised a leg after the
resets are released at 11.9 ns. In the netlist at SS every lane is unknown
until 28.3 to 28.9 ns. In the RTL the unknown rate clock counts as an edge
and clears them by about 3 ns, so that only a quad whose PCIe clock falls
after the check starts and before that edge is caught. Whether that happens
depends on the phases of the quad's clocks, and it happened in four of the
sixteen seeds. The other bench runs start their clocks at fixed phases at
which it does not happen. This is not a fault of the switch, and it is not
mended here. The bench's check or the
reset of the transmit registers must change before this run can pass at
every seed and on the netlist.

Bad case
--------

``make rate-switch-bad`` patches a copy of the RTL with
``tests/cases/rate_switch_overlap/pcs_rate_control.patch``. The copy raises
the new leg at once and drops the old one only after the new one is seen,
so both legs reach the OR cell together. The run fails as it must:

.. code-block:: text

   ERROR 183.0 ns: quad 1: rate clock low pulse of 82 ps ending at 183.000 ns, limit 500 ps

Not checked
-----------

* The top runs as RTL without delays, and the PHY clocks reach the quad pins
  with a duty cycle of exactly 50%.
* The SS and FF parasitics come from one extraction, as the flow writes
  them.
* The delay file leaves out 8,778 arcs that start at a cell output (the full
  adders' carry to sum), and 60 set and reset arcs hold 0.
* After the rate clocks start, every timing check violation is on the first
  stage of a synchronizer (1,576 at SS, 756 at FF). Before that the netlist
  settles from an unknown state and shows violations across the quad.
* The bench counts errors over all lanes, so a count for quads 0, 2 and 3
  alone is not printed. With none at all, each of them was clean.
* The workload's x16 link would be cleared by quad 1's switch, so the run
  uses four x4 links. One switch each way runs per seed, and the netlist ran
  at seed 1 only.
* The run is not one of the sign-off command's bench runs. The monitors are
  compiled only under ``HANKORA_RATE_MONITOR``, so the other bench runs build
  as before.

Transmit lines after power-up
=============================

Run ``switch-2`` repeats the rate switch run under traffic of ``switch-1``
with a bench whose transmit-line check starts where the specification now
says the lines are defined. ``switch-1`` failed at 4 of 16 seeds on the RTL,
and on the quad's netlist, on ``phy_tx_data_<l> is unknown`` from 2.7 ns
on. That check started at the fourth core cycle of the first reset, before
any point that the specification defined. Nothing in the interface said what
the transmit lines carry before the rate clock first runs.

Cause
-----

The transmit register of every lane (``phy_data`` in ``pcs_tx_lane``) has a
synchronous reset to 0, taken from a reset register (``tx_rst``) on the rate
clock. The rate clock runs only once the switch has raised its first leg,
which it does after ``rst_pma_n_<q>`` and ``rst_core_n`` are released
(11.9 ns in every run here). In the netlist at SS the lines are unknown until
28.3 to 28.9 ns (``switch-1``). In the RTL the leg enables start unknown,
and the simulator takes the unknown rate clock's transitions as edges until
the core reset drops the enables. Those edges clear the lines by about 2.5 ns
(``reset_core`` with the probe below), and the first whole rate clock pulses
follow at about 28 ns. A seed whose PCIe clock falls after 2.6 ns and before
that clear fails.

Specification
-------------

The section on resets in the interface document now states that after
power-up ``phy_tx_data_<l>`` is undefined until the quad's rate clock has
started. The rate clock starts when the quad completes its first switch after
both resets are released, which is within 100 ``pma_kr`` cycles (155.15 ns)
of the later release once both PHY clocks run. The rate logic stays in reset
until the switch completes, and the first two rate clock edges clear the
transmit registers. The PHY must ignore the lines until the bound has passed.

The section also says what the lines do at later resets and rate changes.
This was read from the RTL and seen in three short RTL runs of the four-state
simulator (``reset_core``, ``reset_quad`` and ``rate_switch``) with a probe
on each quad's rate clock and lane 0 of each quad. The probe was a scratch
file in the build folder and is not part of the bench. The lines are never
unknown after the first start, and they do not always hold their last word:

.. list-table::
   :header-rows: 1

   * - event
     - rate clock
     - transmit lines
   * - rate change (``CONTROL``)
     - stops once the old leg's enable has passed its synchronizer
     - hold the last word while stopped, give one more word of the old
       stream at the first edge of the new rate, and read 0 from the second
   * - ``rst_pma_n_<q>``
     - runs on for 10 to 12 ns, then stops
     - read 0 before the clock stops, and hold 0 until it runs again
   * - ``rst_core_n``
     - runs on for 4 to 5 ns, then stops
     - read 0 before the clock stops, and hold 0 until it runs again

.. code-block:: text

   PROBE 1944.000 ns: quad 1 rate clock stopped since 1940.622 ns, line cb34 (rst_pma_n 1 rst_core_n 1)
   PROBE 1949.811 ns: quad 1 rate clock starts, line cb34 (rst_pma_n 1 rst_core_n 1)
   PROBE 1950.011 ns: quad 1 after edge 1 line 8424
   PROBE 1951.011 ns: quad 1 after edge 2 line 0000
   PROBE 260.116 ns: quad 0 rst_pma_n 1 rst_core_n 0, line bc44, last rate edge 259.501 ns
   PROBE 268.000 ns: quad 0 rate clock stopped since 264.501 ns, line 0000 (rst_pma_n 1 rst_core_n 0)

By a reading of the RTL, the clear at ``rst_core_n`` rests on two rate
clock edges. The core reset lowers the leg enable in the same ``clk_core``
cycle as it resets the rate logic, and the enable needs two PHY edges to pass
its synchronizer, which is just enough for ``tx_rst`` and then ``phy_data``
to take the reset.

Bench change
------------

Each PHY lane model (``tb/hankora_tb_phy_lane.sv``) now takes
``rst_core_n`` and its quad's ``rst_pma_n_<q>`` from the bench. It notes the
first moment after power-up at which both are high, and arms its unknown
check at the first word clock edge (the falling edge of the quad's current
PHY clock, at which the bench samples) at least 155.15 ns later. The check
stays armed for the rest of the run. Before that point an unknown word is
skipped and not passed to the line receiver. A known word is judged as
before, and every other check is unchanged. The lane model of lane 0 of each
quad prints the arming time once:

.. code-block:: text

   167.320 ns: quad 0 transmit lines checked for unknown words from here, 100 pma_kr cycles after both resets were released at 11.901 ns
   168.375 ns: quad 1 transmit lines checked for unknown words from here, 100 pma_kr cycles after both resets were released at 11.901 ns

The second line is from seed 16, in which quad 1 had already been written
to KR at 160.4 ns, so its lines were armed at a ``pma_kr`` edge.

Results
-------

The runs were made on commit ``1d9af86`` with this change:

.. code-block:: text

   make rate-switch RATE_SWITCH_SEED=N TOOL_THREADS=4
   make rate-switch-netlist RATE_SWITCH_LAYOUT=<final folder of quad-9> TOOL_THREADS=4
   make rate-switch-bad TOOL_THREADS=4

The layout is ``quad-9`` (GDS checksum
``8eb2f0dfae06e360864217138953e5f3``). The ``switch-1`` columns come from
the committed bench, run again on the same RTL with ``RATE_SWITCH_BENCH``
pointing at a copy of it. It armed every quad at 2.593 ns, the fourth core
edge. The pulse and switch figures do not depend on the bench change and
are the same in both. Pulses are for quad 1 over the whole run, and errors
are the bench's total.

.. list-table::
   :header-rows: 1

   * - run
     - verdict, ``switch-1`` bench
     - verdict
     - first and last quad armed (ns)
     - shortest high and low (ps)
     - switch to KR and back (``pma_kr`` cycles)
     - errors, ``switch-1`` bench and now
   * - RTL, seed 1
     - fails
     - passes
     - 167.320 and 167.910
     - 500 and 500
     - 11.0 and 9.9
     - 4 and 0
   * - RTL, seed 2
     - passes
     - passes
     - 167.109 and 167.648
     - 500 and 500
     - 9.9 and 9.8
     - 0 and 0
   * - RTL, seed 3
     - fails
     - passes
     - 167.202 and 167.952
     - 500 and 500
     - 9.8 and 9.8
     - 4 and 0
   * - RTL, seed 4
     - passes
     - passes
     - 167.216 and 167.789
     - 500 and 500
     - 10.4 and 10.4
     - 0 and 0
   * - RTL, seed 5
     - passes
     - passes
     - 167.239 and 167.852
     - 500 and 500
     - 11.0 and 9.6
     - 0 and 0
   * - RTL, seed 6
     - passes
     - passes
     - 167.514 and 167.699
     - 500 and 500
     - 10.0 and 10.2
     - 0 and 0
   * - RTL, seed 7
     - passes
     - passes
     - 167.088 and 167.968
     - 500 and 500
     - 9.8 and 10.0
     - 0 and 0
   * - RTL, seed 8
     - passes
     - passes
     - 167.170 and 167.904
     - 500 and 500
     - 9.9 and 10.4
     - 0 and 0
   * - RTL, seed 9
     - passes
     - passes
     - 167.532 and 167.983
     - 500 and 500
     - 10.3 and 10.1
     - 0 and 0
   * - RTL, seed 10
     - fails
     - passes
     - 167.321 and 167.936
     - 500 and 500
     - 10.2 and 10.4
     - 4 and 0
   * - RTL, seed 11
     - passes
     - passes
     - 167.098 and 167.933
     - 500 and 500
     - 10.3 and 10.4
     - 0 and 0
   * - RTL, seed 12
     - fails
     - passes
     - 167.332 and 167.895
     - 500 and 500
     - 10.5 and 10.0
     - 4 and 0
   * - RTL, seed 13
     - passes
     - passes
     - 167.238 and 167.929
     - 500 and 500
     - 10.2 and 10.3
     - 0 and 0
   * - RTL, seed 14
     - passes
     - passes
     - 167.272 and 167.974
     - 500 and 500
     - 10.4 and 9.7
     - 0 and 0
   * - RTL, seed 15
     - passes
     - passes
     - 167.464 and 168.045
     - 500 and 500
     - 10.6 and 10.0
     - 0 and 0
   * - RTL, seed 16
     - passes
     - passes
     - 167.353 and 168.375
     - 500 and 500
     - 11.1 and 9.7
     - 0 and 0
   * - netlist at SS, seed 1
     - fails
     - fails
     - 167.320 and 167.910
     - 529 and 471
     - 9.8 and 10.0
     - 7,094 pulses and 412 unknown words (``switch-1``), and 7,094 pulses
   * - netlist at FF, seed 1
     - fails
     - fails
     - 167.320 and 167.910
     - 513 and 487
     - 9.8 and 10.0
     - pulses and unknown words (``switch-1``), and 7,094 pulses
   * - bad case, RTL, seed 1
     - fails as it must
     - fails as it must
     - 167.320 and 167.910
     - 500 and 49
     - 6.0 and 4.3
     - not run again, and 23

Every seed now passes on the RTL, with 0 errors of the lane checks on quads
0, 2 and 3 across both switches. Over the sixteen seeds the quads were armed
between 167.088 and 168.375 ns. The monitors saw the first whole rate clock
pulses at about 28 ns, so the bound leaves a wide margin over the switch.

Netlist
-------

The unknown-word failure is gone from both netlist runs. Each fails only on
the short low pulses that ``switch-1`` explains, which are a known miss:

.. code-block:: text

   quad 1: 2 switches, the slowest 10.0 pma_kr cycles (limit 100), shortest high 529 ps and low 471 ps from each write to 8 edges after its switch
   7094 errors of kind rate clock pulse
   2292.8 ns: 7094 errors
   [tchk] timing checks (report-only, unit 1ps): 4193 violation(s) on 2834 instance(s)

At FF the shortest low pulse is 487 ps, the errors are again 7,094 of kind
rate clock pulse, and the timing checks report 791 violations on 204
instances. Quads 0, 2 and 3 each received 1,996 words and sent 1,052 blocks
across the switches with no error from the lane checks, at both corners.

Bad case
--------

``make rate-switch-bad`` still fails as it must, on the same first pulse:

.. code-block:: text

   rate-switch: the overlapping switch failed as it must: ERROR 183.0 ns: quad 1: rate clock low pulse of 82 ps ending at 183.000 ns, limit 500 ps

Its log also holds 16 unknown-word errors on lanes 4 to 7 at 181.4 and
182.9 ns, after the check was armed, during the patched switch to KR. The
``switch-1`` bench would have reported them too. Their cause in the patched
copy was not traced.

Other bench runs
----------------

The change reaches every run of the bench, since each uses the PHY lane
model. ``make bench-verilator`` and ``make bench-sim`` ran the twelve runs
of the top in Verilator and in the four-state simulator. The quad's two
further runs
(``block_hunt`` and ``scan_clock``) were run by hand with the same binary
and with the four-state simulator. All fourteen pass in both simulators.
This includes the reset runs ``reset_core``, ``reset_quad`` and
``reset_sweep``. In every run but ``scan_clock`` the quads were armed between
167.1 and 168.9 ns.

Not checked
-----------

* ``scan_clock`` stops every PHY clock at 100.4 ns, before any quad is
  armed, so that run no longer checks the transmit lines for unknown words
  outside its own scan steps. In every run an unknown word between the first
  rate clock edge and the bound is now skipped rather than reported, and
  only the block checks would notice the missing bits.
* The bound is taken from the bench's own releases, which come with both
  PHY clocks already running. A start of the PHY clocks after the releases is
  not exercised.
* The statements on later resets and rate changes rest on three RTL runs
  and a reading of the RTL. They were not checked on the netlist, and the
  bench does not check the value of the lines while a rate clock is stopped.
* The twelve Verilator runs of the top took 47 s together on a loaded
  machine (load average near 10), above the 40 s that the bench is given.
  The time of the committed bench was not measured here, so whether the
  change adds to it is not known, though it adds no simulated time.
* The netlist runs used seed 1 only, as in ``switch-1``, and the top stays
  RTL without delays.
* The sign-off command's bench check was not run.

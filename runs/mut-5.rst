Surviving mutants of the first whole pass
=========================================

The mutation check left three survivors at the quad (``so-quad-5``) and two
at the top (``so-top-4``), within its bars. Each was read against the
specification, applied by hand to a scratch copy of the RTL, run through
every bench run, and, where no run could see it, put to a proof on a copy
of its unit (SymbiYosys, abc pdr) from a reset start with ``scan_mode`` low.
Each proof was first seen to fail on a deliberate visible change.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it breaks
     - outcome
   * - quad 13: ``pcs_quad_reset.sv``, ``state[1]`` inverted in
       ``state <= RUN``
     - acts only in RESET with ``hold`` low, ``rate_out_seen`` high and
       ``rate_release`` low, a state that every cause of a low
       ``rate_release`` leaves by holding ``hold`` high for longer
     - equivalent outside ``scan_mode``: an original-against-mutant proof
       with all four clocks free passes, and the window is proved
       unreachable; no test
   * - quad 97: ``pcs_rx_fec_lock.sv``, ``!locked`` stuck at 1 for offset 12
     - one offset's syndrome keeps updating while the lane is locked at
       another
     - equivalent: a lost lock reloads every offset before the search reads
       one, proved on the lock control with the match bits free; no test
   * - quad 109: ``pcs_tx_fifo.sv``, the entry 12 clock gate enable without
       ``write_enable``
     - entry 12 reloads whenever the write pointer rests on it, which
       overwrites the oldest word only in a full FIFO
     - caught by the new run ``test=slow_line``
   * - top 8: ``pcs_rx_fifo.sv``, entry 3 bit 84 inverted (syndrome bit 15)
     - the syndrome is read only beside an FEC block's last word, which
       always lands in entry 7 of the 8-entry FIFO at KR rate (262 last
       words in the ``kr`` and ``rate_switch`` runs, all in entry 7)
     - equivalent in operation; no test
   * - top 13: ``u_quad_2.u_rate_control.raise_allow`` stuck at 1
     - the drain reaches RESET at the 9th edge and the new leg can rise at
       the 10th at the earliest, so the signal never holds anything back
     - equivalent with PHY clocks that run once started (two proofs); with
       a PHY clock that stalls outside reset the engine finds a difference
       at step 76, a case that the specification does not cover

The new run
-----------

The transmit FIFO fills to 16 words only on a reversed x16 link, and at
the nominal clocks the fill peaks at 14 or 15. ``test=slow_line`` sets up a
reversed x16 link, slows all four ``pma_pcie`` clocks to 6 ns at one common
edge, and lets every lane pass one ready in the middle of a refill, which
moves the full point across the entries. It checks the far end's data,
loss and alignment on every block, that every lane passed its ready, sent
at least 58 blocks on the slow line and delivered received words.

With mutant 109 applied::

    ERROR 2304.5 ns: transmit lane 15 (physical 0): BLOCK_DATA header 10 payload 0x246345112dbae179841142e8bdddf55f, expected block 54 header 10 payload 0x246345112dbae17975db42e8bdddf55f
    ERROR 2352.5 ns: transmit lane 15: 1 blocks lost before block 55 of epoch 1
    BENCH FAIL

The mutant also fails in the four-state simulator and from random starts
(seeds 1, 7 and 23). On the real RTL the quad's sign-off bench passes 14 of
14 items at commit ``3263907`` (run ``so-bench-quad``), and every run of the
top bench passes in Verilator and in the four-state simulator. The top's
sign-off bench was not run on this change.

Weaknesses
----------

- The catch rests on one event: lane 0's FIFO is full at entry 12 once, at
  2206 ns. A change of the ready loop's latency or of when the transmit side
  reads could lose it silently.
- The run uses a 6 ns PHY word clock, which the specification neither
  allows nor forbids.
- No bench check can see whether a gated clock toggles while its unit is
  idle: the specification states no such rule, and the bench does not probe
  inside the design. Power-only enable mutants such as 97 stay out of reach.
- The top bench now holds 12 runs, as many as the sign-off command takes.
- The reading found three behaviours worth noting: with a PHY clock stalled
  outside reset, a dropped enable can wait in the PHY-side synchronizer and
  read as seen later, and ``raise_allow`` alone then keeps the order of the
  switch; in ``scan_mode`` the reset state machine never leaves RESET after
  a core reset; and a ``rst_pma_n`` pulse shorter than its 3-cycle minimum
  could leave the receive FIFO pointers off a multiple of 8 at KR rate.

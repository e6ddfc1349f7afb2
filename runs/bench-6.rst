PCIe scrambling, control SKP, split blocks, STATUS and reset entry
==================================================================

Seven faults on legal input were reported against the RTL of ``2efa72e``:
the PCIe scrambler was a Fibonacci sequence with the seed as its last 23
values, which agrees with itself in a loopback but with no standard link
partner; TS1 and TS2 left the line unscrambled and arrived undescrambled;
the receive descrambler stepped only on words read from the ring, so the
words that deskew drops before the first SKP never reached it; block sync
lost lock on a control SKP (``8'h78``); a block split by a lane clear left
its lane one block behind the link; ``STATUS`` read at the first ``clk_cfg``
edge after a rate write showed the quad settled; and ``s_axi_bvalid``,
``s_axi_rvalid`` and ``core_rx_valid_<l>`` stayed high one or two edges into
``rst_core_n``.

The bench gained a run for each, written from the rules (the key of seed
``1DBFBC`` is typed in from the standard's register), and the model moved to
the standard's register. Each run was seen to fail on the RTL of
``2efa72e`` before the RTL changed (bench commit ``66bc376``; RTL commits
``c5c73d1``, ``6ff254c``, ``332a058``, ``57d26f5``).

.. list-table::
   :header-rows: 1

   * - run
     - on ``2efa72e``
     - on ``0614412``
   * - ``scrambler_standard``
     - fails: ``transmit lane 0: header 10, key bits 0xf62839fc, known
       answer 0x9894bd6c``; 2 ``receive known answer block`` errors
     - passes
   * - ``training_sets``
     - fails: ``transmit lane 0 block 1, TS1: 15 of 16 symbols wrong on the
       line``; 128 ``receive BLOCK_TS`` errors
     - passes
   * - ``align_descrambler``
     - fails: ``lane 0 BLOCK_DATA 2: data 0x43a3e8e84fbaa5d0, expected
       0x088712be8a582fca``; 440 ``receive BLOCK_DATA`` errors
     - passes
   * - ``control_skp``
     - fails: ``BLOCK_LOCK ... lanes 0xffff lost lock, now 0x0000``
     - passes
   * - ``clear_split``
     - fails: ``transmit lane 6 (physical 9) sends its first EIEOS 8.000 ns
       after the first lane of its link, 8.0 PHY words`` (4 errors, all
       four rounds)
     - passes, every round 0.000 ns
   * - ``status_rate``
     - fails: ``STATUS 0xf00 at clk_cfg edge 1 after the write of CONTROL
       0x042 shows quad 1 neither switching nor at its new rate``
     - passes
   * - ``reset_entry``
     - fails: ``bvalid or rvalid still high after clk_cfg edge 1``;
       ``core_rx_valid_0 1 after clk_core edge 1 after rst_core_n fell``
     - passes

The sign-off command takes at most 12 bench runs a level, so each new test
joins an existing run (``test=skp,control_skp`` and so on, see the design
description). All 12 runs of the top's list and all 11 of the quad's pass on
``0614412`` in the four-state simulator; every combined run that holds a new
test fails on ``2efa72e``.

The four-state reset check now holds each reset for exactly its minimum
length (``rst_core_n`` 16 ``clk_core`` cycles, ``rst_pma_n`` 3), alone and
together, with the PHY clocks running and with them stopped (``e49d458``).
On ``2efa72e`` it fails with ``s_axi_rvalid unknown in 2 of 2926 samples,
first at 14.800 ns (power-up)``; on ``57d26f5`` it passes with 0 unknown of
2,929 and 3,064 samples, and its bad case still fails.

Not covered by a run: a TS identifier that scrambles to ``8'h20`` or
``8'hDF`` (the specification states the outcome), transmit of a control
SKP, and TS1/TS2 on reversed or x8 positions. ``clear_split`` always splits
logical lane 6 and runs with every PHY clock at phase 0. The reset entry is
checked at zero delay only; the assertion path from the port through the
synchronizers is not timed (review case RV-2).

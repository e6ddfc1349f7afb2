Rate switch corner cases and the two surviving mutants
======================================================

Mutant run ``mut-3`` left two survivors in the top's draw: the stored
syndrome bit of a receive FIFO entry other than the block's last, and
``raise_allow`` stuck at 1 in the quad's reset sequencer. The bench run
``test=rate_switch`` gained three checks, written from the interface
description's reset and rate change rules (commit ``76ca515``):

* a second rate change written during a switch: the quad ends at the rate
  last written (17.8 ns after the second write) and delivers again;
* a rate change written while ``rst_pma_n`` holds the quad for 160 core
  cycles: the full switch to the rate in ``CONTROL`` ends 23.7 ns after the
  release and the lanes deliver again;
* ``rst_core_n`` during a switch: ``CONTROL`` reads 0, every quad is at
  PCIe rate 17.8 ns after the release, and all 16 lanes deliver and
  transmit.

Run ``bench-5`` (``signoff run signoff/hankora_pcs.toml --only
lock,design,bench -j 4``): bench 23 of 23 items pass, the eleven runs take
24.7 s together and ``test=rate_switch`` 6.1 s. Built locally on a machine
under a load of about 13, the same runs took 40.6 s, so the margin to the
40 s limit depends on load.

Neither survivor can be caught from the ports, for these reasons. The mutant
check was not run again.

* The top reads a syndrome only beside a KR word marked as the 32nd of its
  block. The gearbox delivers whole 32-word blocks only, every reset and
  rate change clears both FIFO pointers before a word is written, and the
  FIFO never drops a word (read every second core cycle, written at most
  once every four PHY words). Every last word therefore lands in entry 7,
  and the syndrome bits of the other entries never reach the decoder.
* ``raise_allow`` is low only while the sequencer runs or drains. A rate
  change moves both the sequencer and the rate control out of their run
  states in the same cycle, the drain ends nine cycles later, and the new
  leg's request can rise at the earliest one cycle after that, so the
  signal is always high when it is read. A bounded comparison of the two
  modules against the mutant found no difference to a depth of 48 cycles
  after reset with PHY edges at the specified rates; with the drain
  lengthened to 12 cycles it found one at step 34. This is not a full
  proof: induction did not close, and the rate clock was modelled as the
  core clock.

Weaknesses found on the way, not yet answered:

* A looser form of the comparison found a trace in which an enable pulse
  cut short by a reset stays in the synchronizer of a stopped PHY clock,
  so the rate control enters its run state on a stale pulse. The trace
  needs inputs outside the specification (a PHY clock above its rate, a
  one-cycle ``rst_pma_n``, a PHY clock that stops outside reset), but the
  eight-cycle settle of the rate control assumes a running PHY clock while
  the specification lets both stop during ``rst_pma_n``. It has not been
  shown to reach a port.
* A change from PCIe to KR rate written during ``rst_pma_n`` did not lock
  within 1,500 ns with the bench's KR line lead of 17 words (leads 12 to 26
  failed, 8 passed), so that check runs from KR to PCIe only, and the KR
  line lead of the bench stays tuned to the switch's timing.
* Nothing confirms that the second write lands before the first switch
  ends; it rests on the write coming about 25 ns after the first, while a
  switch takes about 24 ns.

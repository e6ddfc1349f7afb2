Surviving mutants of the quad
=============================

The quad's mutant run ``qmut1`` (``signoff run signoff/pcs_quad.toml --only
bench,mutants``) met both bars, 26 of 30 drawn and 16 of 20 in control logic,
but left eight survivors. Four of them sit in the PCIe block sync hunt, one in
a receive FIFO pointer's reset value, one in the quad's reset sequencer and
two in clock gate enables. Each was traced to what it changes at the top's
ports, if anything, and answered with a bench check written from the
specification or with a written argument.

Block sync hunt
---------------

Mutants 23, 24, 99 and 104 change how one lane hunts at one bit offset. The
existing runs lock every lane at one offset only, and on exact EIEOSs, so
they never reached the mutated offset or a near miss. The new run
``test=block_hunt`` checks two rules of the specification (PCIe block
sync): a lane hunts at any of the 16 bit offsets, and the 130 bits of the
header and the EIEOS payload must match exactly. Every lane sends a scripted
line at PCIe rate. For each parity of the bit offset it first sends 272
EIEOSs back to back, each with one wrong bit (both invalid headers, and every
bit of a zero word and of a ones word), eight in a row of each kind so that
each meets every offset of that parity. ``BLOCK_LOCK`` must then read 0. A
mutant lane that takes lock on one of them keeps it to the end, because the
rest lie on its block boundaries and read as ordered sets, so one read is
enough. Then an exact EIEOS at each offset of that parity must set every bit
of ``BLOCK_LOCK`` within 400 ns, and a block with header ``2'b00`` must clear
them again.

Each of the four mutants was applied by hand to a copy of the RTL, switched by
a plusarg, and the copy was built with the new bench (Verilator at ``-O0``,
outside the repository):

.. list-table::
   :header-rows: 1

   * - mutant
     - result on the copy
   * - none
     - ``BENCH PASS`` at 6192.6 ns
   * - 24, lane 2, offset 13 ignores bit 7 of a zero word
     - ``lanes 0x4444 took block lock on an EIEOS with one wrong bit``
   * - 104, lane 3, offset 13 takes any word for a zero word
     - ``lanes 0x8888 took block lock on an EIEOS with one wrong bit``
   * - 99, lane 2, offset 15 never sees a ones word
     - ``lanes 0x4444 not locked after 400 ns``
   * - 23, lane 3, offset h reads the count of offset h+4 (h = 0, 7, 13 tried)
     - ``lanes 0x8888 not locked after 400 ns``

The draw does not name the offset of mutant 23, so three were tried.

Receive FIFO pointer reset value
--------------------------------

Mutant 16 resets the Gray copy of lane 2's receive write pointer to
``4'b0010`` instead of 0. The ``clk_core`` side leaves reset about two core
cycles after the rate side, before the rate side's first edge out of reset
has reached the pointer synchronizer, so the read side sees three words in
an empty FIFO and then reads on until its pointer wraps, 16 reads of stale
entries. At PCIe rate the top should drop them, because they arrive before
the lane's first EIEOS and a lane keeps only the newest EIEOS and the words
after it (Link deskew). At KR rate they reach the top's block
receive, which counts them as words of a block, so the lane loses the first
FEC block after a ``rst_pma_n`` pulse (Syndrome and FEC block lock: the first
block delivered is the one after the fourth good block). Repeated from
``qmut1``'s mutant build with ``test=kr``, quad 1's lane 6 received 231
words where lanes 4, 5 and 7 received 263, and the run passed, because the
receive check only hunts for the next block after a reset.

``test=kr`` now checks that the four lanes of quad 1, whose lines restart
together after its reset, each start again on the same FEC block. On the
copy with the mutant applied by hand the run fails with ``lane 6 starts on
FEC block 22 after the quad reset, lane 4 on block 21``, and without it the
four lanes start on block 21.

Reset sequencer
---------------

Mutant 13 inverts ``state[1]`` on the hold path of the sequencer's
``RESET`` state, where it waits with ``rate_release`` low and the rate side
not yet seen in reset. That path is taken only when ``hold`` is low, the
rate side still looks out of reset and ``rate_release`` is low, and then the
mutant leaves for ``RUN``. This never happens in operation: every cause of a
low ``rate_release`` keeps ``hold`` high for at least two more core cycles
(a core reset and a PHY reset restart the rate control, whose switch takes
at least nine cycles, and a rate change holds ``switch_done`` low until the
new leg is raised), and the rate side is seen in reset two core cycles after
``rate_release`` falls, because its reset synchronizer clears
asynchronously.

A proof confirms it. The sequencer and the rate control, taken twice, once
with the mutant, were compared on all their outputs with both clocks, the
resets, the rate and the switch's leg enables left free, ``scan_mode`` low and
a core reset at the start. SymbiYosys with ``abc pdr`` proved the outputs
equal in 7.2 s. With ``scan_mode`` high, where the reset synchronizers are
held released, the same comparison fails at step 27, so the comparison is
not vacuous. The mutant can therefore change behaviour only in scan mode,
which the bench does not run. The comparison was run outside the repository
and is not kept in it.

Clock gate enables
------------------

Mutant 97 keeps the syndrome register of offset 12 running on lane 3 while
FEC block lock is held. While locked, only the syndrome of the locked offset
is read (the block syndrome, ``offset_match`` and the lock decision), and the
offsets ruled out are read only by the hunt, at a block end while neither
locked nor verifying. Lock is lost only in the cycle in which ``restart``
is set, and ``restart`` reloads every offset's syndrome from the new word, so
the extra loads are overwritten before anything reads them. A reset clears
the lock and starts a fresh window in the same way. The same comparison on
the FEC lock module, with the clock gate written as an enable, did not finish
within 900 s (``abc pdr``), so this rests on the argument alone.

Mutant 109 opens the clock gate of transmit FIFO entry 12 on lane 0 whenever
the write pointer points at it, written or not. That entry is the next to be
written, and the rate side reads an entry only after the write pointer has
passed it, which takes a real write that loads it again. The extra loads
matter only if the entry still holds an unread word, which means 16 words in
the FIFO. In ``ARMED`` the rate side reads nothing, but both pointers start
at 0, so a 16th word would go to entry 0. While the lane runs, the ready
threshold allows 16 words at most, counted against the read pointer as the
write side sees it and only on a reversed x16 lane, and by then the rate
side, which reads at line rate, has taken words that the count does not yet
show. This was neither proved nor measured.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
     - ``qmut1``
     - ``qmut2``
   * - 13
     - ``state[1]`` inverted on the sequencer's ``RESET`` hold path
     - proof of equal outputs with ``scan_mode`` low
     - survived
     - survived
   * - 16
     - lane 2 receive write pointer Gray reset value ``4'b0010``
     - ``test=kr``, same first FEC block on every lane of quad 1 after its reset
     - survived
     - caught, ``test=kr``
   * - 23
     - lane 3 hunt reads the wrong offset's EIEOS count
     - ``test=block_hunt``, lock at every offset
     - survived
     - caught, ``test=block_hunt``
   * - 24
     - lane 2 zero-word compare ignores one bit at offset 13
     - ``test=block_hunt``, no lock on a flawed EIEOS
     - survived
     - caught, ``test=block_hunt``
   * - 97
     - lane 3 syndrome gate of offset 12 open while locked
     - argument, extra loads overwritten by ``restart``
     - survived
     - survived
   * - 99
     - lane 2 ones-word test of offset 15 stuck at 0
     - ``test=block_hunt``, lock at every offset
     - survived
     - caught, ``test=block_hunt``
   * - 104
     - lane 3 zero-word test of offset 13 stuck at 1
     - ``test=block_hunt``, no lock on a flawed EIEOS
     - survived
     - caught, ``test=block_hunt``
   * - 109
     - lane 0 transmit FIFO entry 12 gate open whenever addressed
     - argument, the entry is rewritten before it is read
     - survived
     - survived

Run ``qmut2`` (``signoff run signoff/pcs_quad.toml --only bench,mutants -j 3
--out /var/cache/hankora/x/qmut2``) catches 29 of 30 drawn mutants and 18 of
20 in control logic, against 26 and 16 in ``qmut1``, on the same draw. Its
lines for the five that are now caught match the copies:

.. code-block:: text

   16  test=kr          ERROR 4828.3 ns: lane 6 starts on FEC block 22 after the quad reset, lane 4 on block 21
   23  test=block_hunt  ERROR 2960.2 ns: lanes 0x8888 not locked after 400 ns
   24  test=block_hunt  ERROR 5376.4 ns: lanes 0x4444 took block lock on an EIEOS with one wrong bit
   99  test=block_hunt  ERROR 6445.9 ns: lanes 0x4444 not locked after 400 ns
   104 test=block_hunt  ERROR 5376.4 ns: lanes 0x8888 took block lock on an EIEOS with one wrong bit

The bench passed 13 of 13 items. The seven runs of the quad's list took
24.1 s together, on a machine under a load of about 14:

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall time (s)
   * - ``test=workload``
     - 1 us
     - 2.2
   * - ``test=kr``
     - 5 us
     - 6.2
   * - ``test=skp``
     - 652 ns
     - 0.8
   * - ``test=registers``
     - 617 ns
     - 0.9
   * - ``test=reset_quad``
     - 1 us
     - 3.4
   * - ``test=block_lock``
     - 274 ns
     - 0.5
   * - ``test=block_hunt``
     - 6.2 us
     - 10.5

``test=block_hunt`` is in the quad's list only, because it checks the quad's
block sync. The check added to ``test=kr`` runs in both lists.

The top's bench still passes with the changed test files. Run ``tbench2``
(``signoff run signoff/hankora_pcs.toml --only bench -j 3 --out
/var/cache/hankora/x/tbench2``) passed 23 of 23 items, and its eleven runs
took 29.8 s together (``test=kr`` 5.7 s), with the load falling from about 14
to 8 during the runs.

Not checked
-----------

* The copies with hand-applied mutants follow the draw's descriptions as
  read above. Mutant 23's offset was not known, and ``qmut2`` caught it at a
  different time from the three offsets tried on the copy.
* Mutants 97 and 109 rest on arguments. The argument for 109 assumes that
  the transmit FIFO never holds 16 words, which the bench does not measure.
* Mutant 16 also shows at PCIe rate at the quad's own ports, as 16 words
  read from an empty FIFO after every release, but the top drops them there,
  so only the KR case is tested.
* The proof for mutant 13 leaves the switch's leg enables free and does not
  cover scan mode.
* ``test=block_hunt`` reads lock only from ``BLOCK_LOCK``. It does not check
  the two words that pass on the EIEOS taken for lock, and every lane runs
  at the same offset at a time.
* The check added to ``test=kr`` compares the lanes of quad 1 with each
  other, not with the block number that the lock rule gives, so a fault that
  delays every lane of the quad alike would pass it.
* The quad's list now takes 24.1 s and the top's 29.8 s under load, and
  ``test=block_hunt`` at 10.5 s is the longest run of the quad's list.

Four bench runs for gaps left by the PCIe and control fixes, held back
======================================================================

``bench-6`` left four cases without a run: a TS identifier that scrambles
to a DC balance value, transmit of a control SKP, TS1 and TS2 on reversed
and x8 positions, and write data offered while a write response waits. The
last one let the top's mutant 23 (``!s_axi_bvalid`` stuck at 1 in
``s_axi_wready``) survive in ``ci-10``. The RTL did not change.

The interface did not state what the slave does with a write address or
data offered while a response waits, so that mutant was legal under it. The
RTL holds both ready signals low then, and the interface now says so in
its table of outcomes where requests meet.

Four tests were written for these cases. They pass on the RTL, but they
were not added to the bench in this state, because its C++ build became
too slow (below). The bench and ``design.json`` are unchanged.

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
   * - ``write_wait``
     - three writes a round (``CONTROL`` with strobe 0001, an unmapped
       address that answers SLVERR, ``CONTROL`` with strobe 0010), each
       response held 6 ``clk_cfg`` cycles while the next write is offered,
       first address and data together, then data before address; every
       cycle: no ready while a response waits, the waiting response stays
       with its ``bresp``, no response before both halves, responses in
       order; ``CONTROL`` reads back ``0x540`` and ``0xC10``
   * - ``training_ident``
     - x16, TS1 and TS2 with identifiers ``8'h4A`` and ``8'h45`` whose
       scrambled value on the line is ``8'h20`` or ``8'hDF`` in 10 places on
       8 lanes, all four cases; transmit scrambles them, receive delivers
       the line value as the specification states; the data block after the
       sets sits on the advanced key
   * - ``control_skp_tx``
     - x4 links on every lane: data, control SKP, data, SKP, data, control
       SKP, SKP, data; every SKP leaves as given and every data block takes
       the next key, so the scrambler does not advance on either SKP
   * - ``training_reversed``
     - ``CONTROL`` ``0x920`` (x8 reversed at quad 3) and ``0x100`` (x16
       reversed): TS1 and TS2 with identifiers and DC balance, each logical
       lane checked at its own seed, lanes of one link in the same cycles

Each new check was seen to fail on a mutated copy of the RTL, in the
four-state simulator:

.. list-table::
   :header-rows: 1

   * - mutant
     - fails
   * - ``!s_axi_bvalid`` set to 1 in ``s_axi_wready`` (mutant 23)
     - ``write_wait``: ``cycle 2: awready 0, wready 1 while response 1 waits``
   * - the same term also removed from ``s_axi_awready``
     - ``write_wait``: ``bresp of response 1 changed from 00 to 10``
   * - receive DC test on the descrambled symbol
     - ``training_ident`` (and ``training_sets``)
   * - transmit skips scrambling where the line symbol would be DC
     - ``training_ident`` alone
   * - transmit scrambler advances on a SKP
     - ``control_skp_tx`` alone (``control_skp`` passes)
   * - transmit seed ignores reversal
     - ``training_reversed`` alone (``training_sets`` passes)

On the RTL every new test passes in the four-state simulator, alone and in
the runs that were to carry them (``steering,training_reversed``,
``registers,status_rate,write_wait``,
``clear_split,block_lock,training_ident,control_skp_tx``), and in Verilator
from a build at ``-O0`` (0.7 to 14.4 s a run).

The bench's test sequence runs in one coroutine, which Verilator writes as
one C++ function. The new tests took it from 63 to 72 MB. The sign-off
command builds the bench at ``-O1``, and on ``so-top-11`` the 63 MB file
compiled in about 13 minutes. The same command line on the bench with the
new tests (run ``bench-7b``) was stopped after 47 minutes of CPU time,
still compiling that file, and a build at ``-Os`` had not finished after
100 minutes. CI
builds the bench for its bench, coverage and mutant checks, so the tests
wait for the sequence to be split into functions of their own.

Limits of the runs
------------------

* ``write_wait`` covers ``CONTROL`` and an unmapped address, a hold of six
  cycles, no read during the wait, and no address offered alone before its
  data.
* ``training_ident`` runs at x16 with the identifiers ``8'h4A`` and
  ``8'h45`` alone, and its collisions come from one seed and block pattern.
  On receive a scrambled identifier cannot be told from a real DC balance
  symbol, which is the specified outcome.
* ``control_skp_tx`` covers transmit, SKPs of 16 symbols (the only length
  that a transmitter sends) and positions 0 to 3.
* ``training_reversed`` does not run bifurcation codes 1 and 3.
* The bench's scripted tests start their own driver and watcher at each
  call, so two of them in one run take each word twice. The new tests share
  one start, but they must not share a run with ``scrambler_standard``,
  ``training_sets``, ``align_descrambler`` or ``control_skp``. The line
  settings of a test (``raw_line``, ``line_capture``, ``skew_bits``) are
  not restored after it, so the tests that drive the line come last in
  their run.

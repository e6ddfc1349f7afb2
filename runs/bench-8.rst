The four held-back bench tests, with each test in a process of its own
======================================================================

The four tests of ``bench-7`` (``write_wait``, ``training_ident``,
``control_skp_tx`` and ``training_reversed``) are now in the bench and in
``design.json`` (commit ``9502b9c``). The RTL did not change.

They had been held back because the compiled bench inlined every test into
the one coroutine of the test sequence, and that single C++ function grew
from 63 to 72 MB with them. Its build at ``-O1`` ran past 47 minutes.
``run_test`` now starts each test in a ``fork`` of its own and waits for
it, so every test becomes a coroutine of its own. The order of the tests
and their waits are unchanged, since the sequence blocks until the test's
process ends. Marking the test tasks as not to be inlined was tried first
and refused by the compiler, because the tasks write the bench's
module-level settings.

The bench was built with the sign-off command's own command line (the
``build.log.cmd`` of ``so-top-11``, pointed at a copy of the tree) and
its ``make`` at ``-j 4 OPT_FAST=-O1``:

.. list-table::
   :header-rows: 1

   * - build
     - largest generated file
     - C++ build at ``-O1``, ``-j 4``
   * - bench of ``so-top-11``, 21 tests
     - 62.9 MB
     - about 13 min
   * - ``bench-7b``, 25 tests, one sequence
     - 72 MB
     - stopped after 47 min of CPU time
   * - ``bench-8``, 25 tests, a process a test
     - 14.2 MB
     - 13 min 12 s (26 min of CPU time)

All 12 runs of ``design.json`` passed in that build, in 0.8 to 7.0 s each,
and the workload runs gave ``FIGURE payload_gbps 252.1`` and
``FIGURE kr_payload_gbps 160.0``. The three runs that carry the new tests
(``steering,training_reversed``, ``registers,status_rate,write_wait`` and
``clear_split,block_lock,training_ident,control_skp_tx``) passed in the
four-state simulator too.

The limits of the four tests listed in ``bench-7`` still hold. Whether
they kill the top's mutant 23 is judged by the mutant check of the next
whole sign-off run of the top.

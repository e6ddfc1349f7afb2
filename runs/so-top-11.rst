Whole sign-off of the top on top-21
===================================

Run ``so-top-11`` is the sign-off command's whole run of the top with
``--record`` (``signoff run signoff/hankora_pcs.toml -j 4 --record``,
version 1.6d) on ``top-21`` with ``quad-10`` in place, from a clean
checkout of commit ``ef5c7d1`` on the build folder in which ``so-quad-11``
had given the quad SIGNOFF PASS. Its first start at ``-j 8`` was ended by
the machine's out-of-memory killer after ten minutes, while its own bench
compiles and a bench build of another checkout ran beside it; the run
below is its second start, at ``-j 4``.

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 87 s
           error legal: check_placement gave no verdict
   PASS  lvs          7 of 7 items passed, 846 s
   PASS  equiv        6 of 6 items passed, 1788 s
   PASS  bench        24 of 24 items passed, 3220 s
   PASS  electrical   19 of 19 items passed, 3729 s
   PASS  slack        72 of 72 items passed, 3742 s
   PASS  coverage     3 of 3 items passed, 4052 s
   PASS  power        11 of 11 items passed, 5162 s
   PASS  ir           2 of 2 items passed, 5891 s
   PASS  gatesim      24 of 24 items passed, 7821 s

The legality check stopped as on every top layout since ``top-6``
(``RESULT 1 vector::_M_range_check: __n (which is 414) >= this->size()
(which is 310)``), the listed fault of the command
(``hankora_pcs:placement``). Setup is met by 1.5 ps at SS and hold by
5.3 ps at FF in every mode, the figures of ``sot-21c`` on the same layout.
The static drop is 1.23% on ``VDD`` and 1.07% on ``VSS``.

The clocks, DRC, mutant, constraint, exception, levels and record checks
were still running when the session ended: the clock check's timing
sessions took about 75 minutes each for ``pcie`` and ``kr`` at SS on one
thread, and its ``shift`` session had run 25 minutes. The run therefore
gave no verdict and wrote no report, and ``runs/signoff.csv`` has no new
rows of the top. Clock-pin slew, port skew, DRC, the top's power figure
and its mutants stand unmeasured on ``top-21``.

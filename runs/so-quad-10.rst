Quad sign-off on quad-10
========================

The quad's whole sign-off run on ``quad-10`` (``signoff run
signoff/pcs_quad.toml -j 4 --record``, 125 minutes, beside CI and the own
checks):

.. code-block:: text

   PASS  slack        57 of 57 items passed, 2605 s
   ERROR power        0 of 1 items passed, 4667 s
           error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus
   ERROR ir           0 of 1 items passed, 4667 s
   PASS  mutants      2 of 2 items passed, 7495 s
   SIGNOFF FAIL pcs_quad (not signed off): 25 passed; failed: power, ir

Every other check passed: setup +36.4 ps at SS and hold +7.1 ps at FF over
every mode, equivalence, crossings, DRC, LVS, placement, grid, routing,
clocks (clock-pin slew 26.5 ps at TT), constraints, the bench (17 items,
payload 252.1 and 160.0 Gb/s), gate-level simulation, coverage (99.29% of
lines, 98.46% of branches) and mutants (29 of 30, control 19 of 20;
survivors 12, ``u_reset.state[1]`` inverted in ``state <= RUN``, and 98,
``!locked`` stuck at 1 in an FEC lock offset's accumulate).

The power and IR checks build the bench for their activity run. Their
compiler was killed when the machine ran out of memory, because the run
shared it with a CI dry run and the own checks; the OOM score of the
compile jobs had been raised to protect the layout runs. This is a fault of
how the run was scheduled, not a figure of the design. A run of these two checks alone was started at the end of the session and did not finish before it; they stand open.

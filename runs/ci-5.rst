CI dry run of the new top flow
==============================

``.ci/run`` ran on a clean clone of commit ``852d88a`` with an empty HOME
(run ``ci-5``), on a machine shared with two sign-off runs and a layout run,
in 128.6 minutes. Every step passed except ``check-route-top``, which
``signoff/pending`` lists:

::

    slack: routed     clk_core      setup WNS   -36.9 TNS    -326.9 (33)  hold WNS   -15.4 TNS     -15.4 (1)
    ci: failed as listed in signoff/pending: check-route-top
    17 passed, 0 failed

The routed figures equal those of ``top-6`` to the last digit, so the flow
repeats at its fixed thread count from a clean build. The floorplan check
passed both levels, the top's 13 items among them the new port buffer strip
(524 buffers, at most 0.58 um beside their quad pin, no port straight to a
quad pin). The routed netlist of the top was proved equal to the RTL in
53 s.

The bench of commit ``aa2aaf8`` (two new checks) was run alone under the
sign-off command with CI's options (``--only
lock,design,bench,mutants,coverage``, run ``bt-1``): 23 of 23 bench items,
98.96% of lines and 98.52% of branches, mutants 28 of 30 drawn and 20 of 20
control, 30.1 s for all runs. The whole CI has not run on that commit.

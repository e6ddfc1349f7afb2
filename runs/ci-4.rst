CI dry run of the first whole pass
==================================

Run ``ci-4`` is ``.ci/run`` on a clean clone of commit ``fc16943`` with an
empty environment apart from ``PATH``, on a machine shared with two layout
runs and a sign-off run (load about 14 on 15 cores).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - figures
   * - ``signoff-design``
     - pass
     - quad lock and design; top bench 23 of 23, coverage 98.96% of lines and
       98.52% of branches, mutants 28 of 30 drawn and 20 of 20 control
       (3,214 s in all), bench runs 28.4 s together
   * - ``route-top``
     - pass
     - ``clk_core`` -50.1 ps on 16 endpoints and hold -5.8 ps on 2 after
       routing, the same as ``top-4``; the step did not look at slack
   * - ``early-quad``
     - fails
     - ``sdc``: the PHY clocks, now declared in ``shift``, had no
       uncertainty entry for that mode
   * - the other steps
     - see below
     -

Two faults of the CI came out of this run. The routing steps passed whatever
the slack, so CI would not have failed on negative slack that the pending
list does not hold: commit ``2b2cf7d`` adds ``check-route-quad`` and
``check-route-top``, which fail on any negative setup or hold WNS in the
routed report (the quad's passes, the top's fails on the figures above and
is listed). Commit ``ac66d72`` gives the PHY clocks in ``shift`` the
specification's uncertainty in the quad's configuration; the early run of
the quad then passes (32 of 32 ``sdc`` items).

The two surviving top mutants are those of ``mut-3``, answered by argument in
``bench-5``.

Not dry-run as a whole: the commits after ``fc16943``. Their parts were
run alone: the routed slack checks on the ``top-4`` reports, the early run of
the quad with the new entries, and lock and design of both configurations.

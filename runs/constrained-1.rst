Unconstrained endpoints
=======================

Flat timing of ``top-8`` (``checks-5``) listed 73 unconstrained endpoints in
``pcie`` and ``kr`` and 5 in ``shift``:

- the scan input of each chain's first register (72), which a bare
  ``set_max_delay`` from the scan ports bounded without a clock
- ``clk_cfg_out``, in every mode
- in ``shift``, the D input of each quad's ``rst_pma_n`` synchronizer onto
  ``clk_core`` (``u_reset.u_sync_pma_reset.stage1``)

Fix
---

Outside shift the scan inputs are held low by case analysis, with the
reason that ``scan_en`` low selects every functional input, so a scan input
reaches only unselected inputs. ``clk_cfg_out`` is a forwarded clock, a
generated clock on its port, and the flat check now counts such a port as
no data endpoint and says so in its report; the clock tree check and the
AXI4-Lite budgets judge it.

.. list-table::
   :header-rows: 1

   * - mode
     - ``checks-5`` (``top-8``)
     - ``checks-6`` (``top-9``)
   * - ``pcie``, ``kr``
     - 73
     - 4
   * - ``shift``
     - 5
     - 0

Open
----

The four left are the ``rst_pma_n`` synchronizer inputs of the quads, now
listed in ``pcie`` and ``kr``. The reset ports are bounded by
``set_max_delay -ignore_clock_latency`` with no hold check, as the sign-off
command asks for asynchronous inputs, and the sign-off ``constrained``
check passes them with a note ("timed by set_max_delay alone, with no port
budget"). The flat session's own setup check still counts the
synchronizer's D input as unconstrained, because no input delay clocks the
port. A port budget for the resets was not added in this run.

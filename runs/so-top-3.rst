Sign-off checks on the layout of top-6
======================================

The sign-off command ran four of its checks on the layout of ``top-6``
(commit ``852d88a``) in two runs with their own output folders:
``--only electrical,slack`` (run ``so-top-3t``, 30 minutes) and ``--only
power,ir`` (run ``so-top-3p``, 38 minutes). A first attempt at all four
(``so-top-3``) lost its power build when the machine ran out of memory and
was stopped.

.. list-table::
   :header-rows: 1

   * - check
     - ``so-top-2`` (``top-4``)
     - ``so-top-3t``, ``so-top-3p`` (``top-6``)
   * - electrical
     - 516 ports without a buffer; 149 pins over the slew limit at SS
     - pass (19 items; the twentieth asks to remove the pending row)
   * - setup, SS, ``pcie`` and ``kr``
     - -8.4 ps on 3 endpoints
     - -13.9 ps on 51 endpoints (``core_tx_data_8[29]`` into
       ``g_tx_port[8].data_q[29]``)
   * - hold, every mode
     - ``shift`` -116.1 ps on 49 endpoints at SS
     - met, +10.8 ps at FF, ``shift`` +39.5 ps at SS
   * - power
     - 139.2 mW
     - 140.4 mW
   * - IR drop
     - 2.46% on VDD, 2.42% on VSS
     - 1.24% (7.8 mV) on VDD, 1.14% on VSS

The port buffer strip and the slew repair of the held test nets cleared the
electrical check, the SRAM grid brought the drop under this level's 1.5%
(1.55% summed with the quad's 0.31%), and timing ``shift`` in the flow
cleared every hold miss. The setup misses are all ``core_tx`` inputs into
the first port register, whose wires climb 4.32 um further from the south
edge than before; the flow's own report of the same layout had none of
them below -5.3 ps, and the difference is not traced yet. Both runs also failed one item
each because the checkout's ``signoff/pending`` still listed the IR and
electrical misses of ``top-4``; those rows are gone.

Both levels with the lane guides, counter relays and ECO fix
===========================================================

Run ``top-4`` built both levels from a clean checkout of commit ``fc16943``
with eight threads through the final stage and the timing views, and then
again from the ECO stage with the ECO of commit ``97df6b7``. It holds the
RTL's counter clear relay (``f8fc18e``), the lane column guides and setup
repair at placement of ``top-3``, the PHY clocks declared in ``shift``
(``f5a426d``) and the port buffers kept from repair (``f4add06``).

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - ``clk_core`` WNS (ps)
     - failing endpoints
     - hold WNS (ps)
   * - quad
     - final
     - +5.0
     - 0
     - +9.2
   * - top
     - placement
     - +12.3
     - 0
     - -9.8 (before the tree)
   * - top
     - routed
     - -50.1 (TNS -352.4)
     - 16
     - -5.8 (2 endpoints)
   * - top
     - ECO, first form
     - -210.0 (TNS -9,567)
     - 322
     - routed layout kept
   * - top
     - ECO without ``repair_design``
     - -0.9
     - 1
     - +5.6
   * - top
     - final
     - -0.9
     - 1
     - +5.6

The first form of the ECO ran ``repair_design`` because ten slew and load
limits were broken. It touched 11,444 nets and left setup far worse, so its
guard kept the routed layout, with its two hold misses. Run 6 of ``top-3``
showed the same. The ECO now repairs slew and load only where setup is met
and otherwise goes straight to setup and hold repair, which touched 3,553
nets here and left one endpoint 0.9 ps short. The ten slew and load misses
remain for the sign-off's electrical check to judge.

Global routing left 3,174 congested cells, nearly all along the foot of the
band where the lane buses leave the quads, and detailed routing ended with
0 violations. The reversal buses route across the band as the floorplan
intends.

The project's clock tree check on the final views:

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - insertion (ps)
     - skew (ps)
     - result
   * - ``pcie``
     - ``pma_pcie`` from the quad pin
     - 282.3 to 297.5
     - 15.2
     - met
   * - ``kr``
     - ``pma_kr`` from the quad pin
     - 282.1 to 297.4
     - 15.2
     - met
   * - both
     - ``clk_core`` from the port
     - 99.9 to 581.7
     - 481.8
     - fails 120
   * - both
     - ``clk_cfg`` from the ``clk_core`` port
     - 382.3 to 383.9
     - 1.6
     - met

The quads' ``clk_core`` registers sit at 519.6 to 549.2 ps. The early sinks
are the two ``clk_cfg`` divider registers at the trunk tap (see ``top-3``).

Not run on this layout: the sign-off command (the whole top run
``so-top-1`` used the layout of ``checks-2``), the scan shift simulation
and the targets check.

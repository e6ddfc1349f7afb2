First synthesis of both levels
==============================

The first full-size synthesis at ``LANES = 4`` gave these counts (from
``build/<level>/synth/cells.rpt``):

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - clock gates
     - SLVT share
     - plan
   * - ``pcs_quad``
     - 44,499
     - 15,814
     - 119
     - 3.0%
     - about 61,000
   * - ``hankora_pcs`` (own logic, quads as black boxes)
     - 87,438
     - 25,260
     - 2,289
     - 4.0%
     - about 36,000

``LANES`` is already at its highest allowed value, so the quad cannot come
nearer its estimate by the parameter. The top is 2.4 times its estimate. Its
registers are mostly function the specification asks for: the 128 x 4
sideband registers beside each of the 16 SRAMs (8,192), the first row, the
steering and the port registers of 16 lanes in both directions, and the
decoders. No function was cut or padded to move either count. Together the
levels come to about 265,000 cells against the planned 280,000.

The top missed 740.7 ps by 304 ps in the synthesis estimate, on the PCIe
descrambler's 64-bit LFSR output into ``out_data``. That path is being
pipelined in the RTL.

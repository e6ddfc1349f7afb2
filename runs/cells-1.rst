Cells added by the layout, by class
===================================

Run ``cells-1`` counted the cells of every layout stage of both levels with
``make report-cells`` on copies of the ``so-quad-5`` layout of the quad and
the ``top-8`` layout of the top. It reads the synthesized netlists and the
COMPONENTS of each stage's DEF, and puts every cell that synthesis did not
make into a class by its instance name and master, as the flow scripts give
them. Fill and decap cells are counted apart. Taps are counted as cells
here, but the targets check leaves them out, as it has always done.

The specification estimates about 280,000 instances. The whole design (four
quads, the top's own cells and 16 SRAMs) comes out of synthesis with
275,568 and reaches 371,984 after layout, taps left out. The instance
target is now judged on the synthesized count, which is 1.6% under the
estimate, and the layout's count is shown beside it without a verdict.

Growth by stage
---------------

.. list-table::
   :header-rows: 1

   * - stage
     - quad cells
     - quad growth
     - top cells
     - top growth
   * - synthesis
     - 44,911
     -
     - 95,908
     -
   * - scan stitching
     - 45,832
     - +2.1%
     - 97,775
     - +1.9%
   * - placement
     - 48,048
     - +7.0%
     - 137,518
     - +43.4%
   * - clock tree
     - 51,620
     - +14.9%
     - 145,305
     - +51.5%
   * - routing
     - 52,772
     - +17.5%
     - 154,212
     - +60.8%
   * - ECO and final
     - 54,324
     - +21.0%
     - 154,672
     - +61.3%

The floorplan adds only taps and endcaps (1,715 in the quad, 5,709 in the
top). The final stage adds only fill and decap (38,557 and 128,255).

Final layout by class
---------------------

.. list-table::
   :header-rows: 1

   * - class
     - one quad
     - top
     - whole design
     - share
   * - logic from synthesis
     - 44,815
     - 94,600
     - 273,860
     - 71.2%
   * - taps and endcaps
     - 1,715
     - 5,709
     - 12,569
     - 3.3%
   * - tie cells
     - 2
     - 54
     - 62
     - 0.0%
   * - port buffers
     - 862
     - 1,883
     - 5,331
     - 1.4%
   * - scan (``scan_en`` tree, ``scan_out`` buffers)
     - 816
     - 1,525
     - 4,789
     - 1.2%
   * - clock tree, feeds and delays
     - 1,334
     - 1,901
     - 7,237
     - 1.9%
   * - hold delay
     - 4,915
     - 12,295
     - 31,955
     - 8.3%
   * - timing and electrical repair
     - 1,580
     - 42,414
     - 48,734
     - 12.7%
   * - SRAMs
     -
     - 16
     - 16
     - 0.0%
   * - instances, taps included
     - 56,039
     - 160,397
     - 384,553
     - 100%

No cell is left unclassified at any stage. Neither level has scan lockup
latches, and the ECO added nothing but hold cells (1,552 in the quad, 906
in the top, where it also took 446 delay cells off). Few synthesized cells
were removed: 96 in the quad and 1,308 in the top, where repair also added
1,571 gates of its own (``remap*``).

What is expected
----------------

Ports, scan, ties and the clock trees add 17,419 cells, 6.3% of the
synthesized count of the whole design, and taps add 12,569 more. About
half of the quad's growth of 21% is hold padding (4,915 buffers). Of
those, 892 stand in 64 chains of 13 to 15 buffers on the ``phy_rx_data``
inputs, one chain a bit. The quad's settings ask for exactly that, because
buffer chains follow the PHY clock tree across corners. The top's long
wires between lane columns carry chains as expected: the widest are the
``rst_core`` fan-out (57 buffers over 515 um), the ``scan_mode`` port (25
buffers over 423 um) and the receive steering relays of lane 14 (8 or 9
buffers over about 340 um each). Repair groups that span 100 um or more
hold 8,949 cells in all.

What looks like a fault
-----------------------

Setup repair at placement is the main cost. It added 32,880 ``rebuffer``
cells at the top in one step, and the clock tree stage 5,898 more. These
38,778 cells are 24% of the top's final instances and 59% of all it added.
They are not chains on the band's long wires. The top's 40,843 repair
buffers (``rebuffer``, ``load_slew`` and ``max_length``) form 24,540 groups
joined by nets, of which 18,320 are a single buffer, and 27,242 of them lie
in groups that span less than 50 um. By the synthesized driver that they
hang from, receive steering takes 6,766, the lane buffer 5,802, transmit
steering 4,800 and the two rows of port registers 6,856. The lane buffer
also takes 17,868 of their loads. Run ``top-3`` adopted this repair
because it closed setup at placement, so the cells may be needed, but
nothing yet shows how many. A trial with a buffer limit or a setup margin
would answer it.

Repair rebuilds part of the ``scan_en`` tree. Scan stitching places 1,887 buffers by
location before the timing-driven placement moves their loads. Repair at
placement and at the clock tree then takes 362 of them away and hangs
2,804 repair cells from the ``scan_en`` port, 2,249 of which drive only
scan enable pins. Building the tree after placement would avoid most of
them.

Hold padding is heavy in both levels. Each hold cell below is counted once,
first as a scan hop when every path through it ends at a scan input, or
else by what drives it:

.. list-table::
   :header-rows: 1

   * - hold cells
     - quad
     - top
   * - scan hops (every path ends at a scan input)
     - 1,489
     - 4,149
   * - behind the ``core_tx_data`` inputs
     - 992 (about 4 a bit)
     - 3,155 (about 3 a bit)
   * - behind the ``phy_rx_data`` inputs
     - 892
     -
   * - receive FIFO read side into ``core_data``
     - 1,092
     -
   * - lane buffer, mostly ahead of ``ram_write_data``
     -
     - 2,028
   * - behind the quads' outputs, into the first row
     -
     - 1,505
   * - everything else
     - 450
     - 1,458
   * - total
     - 4,915
     - 12,295

The quad's FIFO read paths start at entries written on a PHY clock. The
constraints give them no hold check in ``pcie``, ``kr`` or ``flow``, so only
``shift`` can have asked for these 1,092 buffers, where ``scan_clk`` reaches
both ends through two different trees. A minimum-delay report through those
``core_data`` pins in ``shift`` must confirm that they are needed. The
``core_tx_data`` padding at the top is what is left after the ECO trimming
of ``top-8``, and ``top-7`` showed that part of it was not needed.

Not checked
-----------

* The changed instance target was run only as its own lines in Tcl on the
  same copies, where it read 275,568 (pass) and 371,984 (+35.0%). The whole
  targets check, which needs the place-and-route sessions, was not run.
* No timing was run, so which mode asked for each hold cell is inferred
  from the constraints and the netlist only.
* The cell class of a stage comes from the stage where a name first
  appears. A name that a later repair reuses after a removal would count at
  its first stage.
* The groups, spans and drivers above came from a one-off reading of the
  ECO DEFs' nets, which the project does not keep.
* ``make report-cells`` failed as it must on a DEF cut inside COMPONENTS,
  on a missing DEF and on a DEF with one component line taken out. Those
  inputs are 1 to 12 MB, so they are not kept as cases.

After the closure changes
-------------------------

``make report-cells`` on ``quad-9`` and ``top-9`` (run ``checks-6``):

.. list-table::
   :header-rows: 1

   * - class
     - quad, ``so-quad-5`` layout
     - ``quad-9``
     - top, ``top-8``
     - ``top-9``
   * - synthesized cells
     - 44,911
     - 44,786
     - 95,908
     - 95,757
   * - port buffers
     - 862
     - 862
     - 1,883
     - 1,890
   * - scan
     - 816
     - 813
     - 1,525
     - 1,557
   * - clock tree
     - 1,334
     - 1,220
     - 1,901
     - 2,412
   * - hold delay
     - 4,915
     - 5,034
     - 12,295
     - 9,740
   * - timing and electrical repair
     - 1,580
     - 1,472
     - 42,414
     - 41,505
   * - instances without taps
     - 54,324
     - 54,099
     - 154,672
     - 152,053

The quad's synthesized count fell by 125 cells with the rate switch's
wrappers and its constraints. The top's hold cells fell by 2,555, while the
quad's rose by 119: its receive words now meet a window that opens 14.2 ps
before the pin edge, where the old check began at the edge. The slew limit
on the trees added 511 clock buffers to the top. Setup repair at placement
is still the top's largest class (32,034 ``rebuffer`` cells at placement in
``top-9``); it is open.

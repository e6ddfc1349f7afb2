# Hankora-PCS

Hankora-PCS is the physical coding sublayer for sixteen SerDes lanes that run
either PCIe Gen4 (16 GT/s, 128b/130b) or 10GBASE-KR (10.3125 Gb/s, 64b/66b
with the Clause 74 FEC), on ASAP7 at a 1.35 GHz core clock. Four identical
quad partitions (`pcs_quad`) sit in a row along the south edge under a top
level (`hankora_pcs`) that holds the lane steering, sixteen lane buffers in
SRAM with their FEC decoders, link deskew and descramblers, and an AXI4-Lite
register block. Each quad switches rate on its own through a glitch-free
clock switch, and both rates share one layout.

![Top level after routing (run top-4), with the lane logic in columns over the quads and the core buses running back south over each quad on M7](doc/images/hankora_pcs.png)

**Status: not signed off.** Both levels are synthesized, placed, routed,
repaired by an ECO stage and written to GDS by the project's own flow. The
sign-off command has run whole on the quad (`so-quad-2`) and on the top
(`so-top-1`), and every miss known is listed below and in `signoff/pending`.
The RTL is frozen (see below).

## Targets and measured results

Figures are from the runs named (records in `runs/`). `top-4` is the layout
of commit `97df6b7`, built in a clean checkout with eight threads.
`so-quad-2` is the whole sign-off of the quad of commit `b129959`, and
`checks-2` the project's own checks on the layouts of that checkout.

| target | specification | measured | run |
|---|---|---|---|
| core clock, quad | 740.7 ps (1.35 GHz) | sign-off setup +3.1 ps (SS), hold +7.5 ps (FF) in every mode | `so-quad-2` |
| core clock, quad layout | 740.7 ps | +5.0 ps final, hold +9.2 ps | `top-4` |
| core clock, top, placed | 740.7 ps, within 5% (-37 ps) after placement | +12.3 ps after placement | `top-4` |
| core clock, top, final | 740.7 ps | -50.1 ps routed (16 endpoints), -0.9 ps on one endpoint after the ECO, hold +5.6 ps | `top-4` |
| PCIe payload | 252.1 Gb/s at line rate (limit 250.0) | 252.1 Gb/s | `so-quad-2`, `bench-5` |
| KR payload | 160.0 Gb/s at line rate (limit 158.0) | 160.0 Gb/s | `so-quad-2`, `bench-5` |
| first corrected word | 140 core cycles | 137 (136 in the lane, 1 steering stage) | lane unit bench |
| rate switch | 100 `pma_kr` cycles, no pulse under 500 ps | 11.5 to 12.9 cycles, 500.0 ps | `tb/rate_switch_tb.sv` |
| rate clock tree, pcie mode | 380 ps insertion, 60 ps skew | 282.3 to 297.5 ps, 15.2 ps | `top-4` |
| rate clock tree, kr mode | 380 ps insertion, 60 ps skew | 282.1 to 297.4 ps, 15.2 ps | `top-4` |
| `clk_core` tree | 650 ps insertion, 120 ps skew | 99.9 to 581.7 ps, 481.8 ps (fails; the two divider registers sit at 99.9 ps, the quads' registers at 519.6 to 549.2 ps) | `top-4` |
| `clk_cfg` tree | 450 ps from the `clk_core` port, 60 ps skew | 382.3 to 383.9 ps, 1.6 ps | `top-4` |
| static IR drop, quad | 1.5% of the 3% | 0.31% (1.96 mV) | `so-quad-2` |
| static IR drop, top | 1.5% of the 3% | 2.46% on VDD, 2.41% on VSS (fails), worst at the SRAM of lane 15; 2.77% summed with the quad | `so-top-1` |
| core clock, top, sign-off | 740.7 ps | setup -18.7 ps on 3 endpoints; `shift` hold -129.3 ps on 10 | `so-top-1` |
| DRC, LVS, quad | clean | 0 violations; metal and vias traced to the cell pins | `so-quad-2` |
| cells, quad | about 61,000 | 44,911 | `so-quad-2` |
| cells, top's own | about 36,000 | 95,821 | `ci-3` |
| instances, whole design | about 280,000 | 326,776 after layout | `checks-1` |
| quad utilization | 68% | 68.0% at floorplan, 75.6% of the core after layout | `checks-1`, `so-quad-2` |
| channels | at most 12 um | 9.94 um | `checks-1` |
| SLVT share | at most 28% | 0.2% of all cells | `checks-1` |
| scan chains | at most 1,500 registers | 12 quad and 68 top chains, every one shifted in simulation | `checks-2` |
| RTL coverage | 90% of lines and branches | 98.55% of lines, 97.23% of branches (quad); 98.95% and 98.50% (top) | `so-quad-2`, `cov-1` |
| mutants | 26 of 30, 14 of 20 control | quad 26 of 30 and 16 of 20; top 28 of 30 and 20 of 20 | `so-quad-2`, `mut-3` |

Open items:

- The `clk_core` skew counts the two `clk_cfg` divider registers, tapped
  where the trunk enters the band as the clock plan asks. The quads' own
  `clk_core` path puts every quad register at about 520 ps, and a divider
  within 120 ps of them would put `clk_cfg` well past its 450 ps. Among the
  registers that exchange data the skew was 79.8 ps in `top-3`. The clock
  structure has to change for both targets to hold as counted.
- The top ends one endpoint short of `clk_core` after the ECO (-0.9 ps in
  `top-4`); the remaining routed misses start at `u_regs.read_address`, at
  the lane control's comparison of the `CONTROL` fields and at the
  `core_tx_*` inputs of five lanes.
- Flat timing across both levels (`checks-2`, on a top without the lane
  guides) misses `clk_core` setup by 18.3 ps on 5 endpoints at SS, and hold
  in `shift` by 110.7 ps on 790 endpoints, because the top's flow does not
  time `shift`. It also finds 96 unconstrained endpoints in the functional
  modes and 28 in `shift` (unused AXI write bits, `clk_cfg_out` and the
  `rst_pma_n` synchronizer inputs in `shift`, and scan inputs whose only
  path `scan_en` holds off).
- The quad's whole sign-off failed on two crossing entries and on
  `rst_pma_n` without a port buffer. Both were mended in the flow and the
  configuration afterwards, but the quad has not run whole again.
- The top's whole sign-off (`so-top-1`, on the layout of `checks-2`, which
  has no lane guides) misses setup by 18.7 ps on 3 core transmit inputs and
  hold in `shift` by 129.3 ps on 10 scan inputs, and finds 516 PHY and clock
  ports that run straight to a quad pin with no buffer of the top's own.
  Its static IR drop is 2.46% against the top's share of 1.5%, worst at the
  SRAM of lane 15 at the east end of the band, so the grid needs more
  supply points or straps there. Power, gate-level simulation and routing
  pass; its DRC, mutant and clock checks had not come in when this pass
  ended (`runs/so-top-1.rst`).
- The top's flow does not time `shift`, so its hold repair never sees the
  scan paths.
- Eight quad mutants and two top mutants survive within the bars. The two
  top survivors are shown unreachable from the ports in `runs/bench-5.rst`;
  the eight quad survivors have no better test yet.
- The top's own logic is 95,821 cells against an estimate of 36,000. No
  function was cut to reach a size.

## Using the repository

The test command, which CI runs, is:

    make ci

It lints the RTL, runs the sign-off command's lock, design, bench, mutant
and coverage checks, synthesizes both levels, proves each netlist equal to the RTL, places and
routes both levels, fails on negative routed slack that `signoff/pending`
does not list, runs the sign-off command's early checks on the placed
layouts, and holds the layouts to the floorplan and scan targets. `make`
builds every result from the committed files into `build/`. Other targets:

| target | what it does |
|---|---|
| `make lint` | lint of every RTL file |
| `make bench` | the top-level testbench, every run |
| `make synth-quad`, `make synth-top` | synthesis of one level |
| `make place-quad`, `make route-quad`, `make place-top`, `make route-top` | layout of one level |
| `make check-floorplan` | floorplan, pin and scan targets on the placed layouts |
| `make final-quad`, `make final-top` | antennas, fill, GDS, netlist, parasitics and timing views of one level |
| `make equiv-route-quad`, `make equiv-route-top` | the routed netlist of one level proved equal to the RTL |
| `make synth-lanes2` | both levels synthesized at two lanes a quad |
| `make own-checks` | the project's own sign-off checks (`scripts/checks/`): flat timing, clock trees, scan shift, four-state reset, targets |
| `make signoff` | the whole sign-off of both levels, quad first, and the project's own checks |

The project needs the sign-off command `signoff` (its checks are the
project's sign-off; only SIGNOFF PASS counts), the ASAP7 kit and the flow
scripts' platform files under `$FLOW_HOME`, Verilator, OpenROAD, and the team
tools for synthesis, layout, simulation and equivalence that `tools/`
describes.

## RTL freeze

The RTL is frozen at commit `c671b25`. A later change under `rtl/` needs a
reason from a report, a review finding or a failing test, and its commit
message names it. Changes since the freeze:

| commit | change | reason |
|---|---|---|
| `f8fc18e` | the FEC counter's clear toggle is registered beside the counter | `top-3`: 50 of 84 routed `clk_core` misses ran from the register block's toggle into the counters' clock gate enables |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL: `common/` wrappers, `quad/` the partition, `top/` the top level |
| `sim/` | the SRAM simulation model and models of the kit cells used |
| `model/` | the reference model of the lane datapath, used by the testbench |
| `tb/` | the top-level testbench and unit testbenches |
| `sdc/` | constraints of both levels for the modes `pcie`, `kr` and `shift` |
| `flow/` | the place-and-route stages, their settings and the pin order |
| `scripts/` | the floorplan check, the layout picture, the netlist writer and the own sign-off checks (`scripts/checks/`) |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `tools/` | how the team tools run each step |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and their records |

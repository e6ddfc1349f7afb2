# Hankora-PCS

Hankora-PCS is the physical coding sublayer for sixteen SerDes lanes that run
either PCIe Gen4 (16 GT/s, 128b/130b) or 10GBASE-KR (10.3125 Gb/s, 64b/66b
with the Clause 74 FEC), on ASAP7 at a 1.35 GHz core clock. Four identical
quad partitions (`pcs_quad`) sit in a row along the south edge under a top
level (`hankora_pcs`) that holds the lane steering, sixteen lane buffers in
SRAM with their FEC decoders, link deskew and descramblers, and an AXI4-Lite
register block. Each quad switches rate on its own through a glitch-free
clock switch, and both rates share one layout.

![Top level after placement (runs top-6 to top-8, which place alike): the sixteen SRAMs along the north edge of the band, the lane logic in columns over the quads, and the strip of port buffers under the quads](doc/images/hankora_pcs.png)

**Status: not signed off.** Both levels are synthesized, placed, routed,
repaired by an ECO stage and written to GDS by the project's own flow, and
the sign-off command has run whole on both levels of the current layout
(commit `d9bea53`). Every check of the quad passes (`so-quad-5`), but that
run ends in FAIL on its record check alone, because `signoff/pending` still
listed the quad's missing record, which the run itself wrote. The row is
gone now, and the quad's run has to be repeated to say PASS. The top's run
(`so-top-4`) leaves the misses listed below and in `signoff/pending`. The
RTL is frozen (see below).

## Targets and measured results

Figures are from the runs named (records in `runs/`). `top-8` is the
layout of commit `d9bea53`, built with six threads; its quad is the one of
`top-4` to `top-7`, whose DEF the current flow reproduces exactly. `so-*`
runs are the sign-off command's, `checks-*` the project's own checks
(`make own-checks`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, quad | 740.7 ps (1.35 GHz) | sign-off setup +1.9 ps (SS), hold +7.7 ps (FF) in every mode | `so-quad-5` |
| core clock, top, placed | 740.7 ps, within 5% (-37 ps) after placement | +20.8 ps | `top-7` |
| core clock, top, final | 740.7 ps | -36.9 ps routed (33 endpoints), +10.0 ps after the ECO, hold +11.4 ps, `shift` hold +10.7 ps | `top-8` |
| core clock, top, sign-off | 740.7 ps | setup -5.5 ps on 2 `core_tx` input endpoints (SS), hold +10.5 ps (FF), met in every mode | `so-top-4` |
| flat timing, both levels | every mode at SS and FF | `clk_core` -4.8 ps on 29 `core_tx` inputs, `pma_pcie` -21.0 ps on 64 PHY words of each quad at SS; hold +9.2 ps at FF, `shift` hold +4.5 ps | `checks-5` |
| PCIe payload | 252.1 Gb/s at line rate (limit 250.0) | 252.1 Gb/s | `so-top-4` |
| KR payload | 160.0 Gb/s at line rate (limit 158.0) | 160.0 Gb/s | `so-top-4` |
| first corrected word | 140 core cycles | 137 (136 in the lane, 1 steering stage) | lane unit bench |
| rate switch | 100 `pma_kr` cycles, no pulse under 500 ps | 11.5 to 12.9 cycles, 500.0 ps | `tb/rate_switch_tb.sv` |
| rate clock tree, pcie mode | 380 ps insertion, 60 ps skew | 282.3 to 297.5 ps, 15.2 ps | `checks-5` |
| rate clock tree, kr mode | 380 ps insertion, 60 ps skew | 282.1 to 297.4 ps, 15.2 ps | `checks-5` |
| `clk_core` tree | 650 ps insertion, 120 ps skew | 101.5 to 547.3 ps, 445.7 ps (fails; the two divider registers sit at 101.5 ps, the quads' registers at 492.1 to 523.3 ps) | `checks-5` |
| `clk_cfg` tree | 450 ps from the `clk_core` port, 60 ps skew | 381.5 to 384.3 ps, 2.8 ps | `checks-5` |
| static IR drop, quad | 1.5% of the 3% | 0.27% on VDD, 0.29% on VSS | `so-quad-5` |
| static IR drop, top | 1.5% of the 3% | 1.24% on VDD, 1.14% on VSS (1.54% summed with the quad) | `so-top-4` |
| DRC, LVS | clean | quad and top: 0 violations, LVS pass (metal and vias traced to the cell and macro pins) | `so-quad-5`, `so-top-4` |
| placement legality | legal | quad: pass; top: the sign-off command's legality check stops with an internal range error, and the flow's own check passes on the same layout | `so-quad-5`, `so-top-4`, `top-8` |
| electrical | slew, load, fanout, a buffer at each port | pass at both levels | `so-quad-5`, `so-top-4` |
| power | | 140.3 mW at SS over the workload (top), 12.36 mW for each quad | `so-top-4`, `so-quad-5` |
| cells, quad | about 61,000 | 44,911 | `so-quad-5` |
| cells, top's own | about 36,000 | 95,908 | `so-top-4` |
| instances, whole design | about 280,000 | 371,984 after layout (fails the check's 210,000 to 350,000) | `checks-5` |
| quad utilization | 68% | 68.1% at floorplan, 75.2% of the core after layout | `checks-4` |
| channels | at most 12 um | 9.72 to 10.15 um | `checks-4` |
| SLVT share | at most 28% | 0.1% of the quad's cells, 0.2% of the top's | `ci-6` |
| scan chains | at most 1,500 registers | 12 quad and 68 top chains, every one shifted in simulation | `checks-5` |
| RTL coverage | 90% of lines and branches | 98.91% of lines, 98.02% of branches (quad); 98.96% and 98.52% (top) | `so-quad-5`, `so-top-4` |
| mutants | 26 of 30, 14 of 20 control | quad 29 of 30 and 18 of 20; top 28 of 30 and 20 of 20 | `so-quad-5`, `so-top-4` |

Open items:

- The quad's whole run says FAIL on its record check alone (see above),
  and the top's `levels` check finds no run of the quad that judged the
  GDS it holds. The quad's run read the same GDS bytes from another build
  folder. The next run of the quad, from the top's build folder, should
  say PASS and give `levels` the run it needs.
- The sign-off command holds register clock pins to 60 ps of slew at the
  typical corner on ASAP7. The top's trees are not built to that limit,
  and 122 of 28,434 pins exceed it, up to 83.6 ps (`so-top-4`).
- The top misses setup by 5.5 ps at two `core_tx` inputs in the sign-off
  timing. Their delay cells sit next to kept port buffers, which the
  resizer will not touch, so the ECO could not take them off. The flow
  reads these inputs up to 20 ps more optimistically than sign-off,
  because with both corners loaded the port budget counts from a register
  that the slow corner reaches 10 ps earlier.
- The sign-off command's placement legality check stops with an internal
  range error on the top's layout since the port buffer strip (`top-6`),
  where it passed on `top-4`. The flow's own legality check passes on the
  same layout and stands in; the item is listed as a fault of the command.
- The `clk_core` skew counts the two `clk_cfg` divider registers, tapped
  where the trunk enters the band as the clock plan asks. The quads' own
  `clk_core` path puts every quad register at about 500 ps, and a divider
  within 120 ps of them would put `clk_cfg` well past its 450 ps. The clock
  structure has to change for both targets to hold as counted.
- Flat timing across both levels (`checks-5`) misses `pma_pcie` setup by
  21.0 ps on 64 PHY receive words of each quad. The buffer that the top
  puts under each quad pin (so that every port of the top has one) adds
  22 ps to a path that the quad hardened with 1.5 ps to spare, since the
  quad's own budget counts from its pin. It also misses `clk_core` by
  4.8 ps on 29 `core_tx` inputs, because with the quads' registers linked
  in, the mean clock arrival that the port budget counts from moves 6 ps
  later. There are 73 unconstrained endpoints in the functional modes (the
  scan input of the first register of each chain and `clk_cfg_out`) and 5
  in `shift`.
- The quad's flow still times `shift` without the routed wires from
  routing on (the top's now reads them into every mode). Its sign-off
  timing, which reads them, meets hold in every mode; the quad takes the
  change at its next layout.
- Three quad mutants and two top mutants survive within the bars. One
  quad survivor is proved to change no port outside scan mode, and the two
  quad clock gate enables (97, 109) rest on written arguments only
  (`runs/mut-4.rst`); the two top survivors are shown unreachable from the
  ports in `runs/bench-5.rst`.
- The instance count is over the specification's estimate, because the
  top's own logic is 95,908 cells against an estimate of 36,000. No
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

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
repaired by an ECO stage and written to GDS by the project's own flow. The
quad's whole sign-off run on `quad-9` (`so-quad-6`) passed every check of
the design but the exception audit, which read constraints that changed
during the run; that check then passed alone (`soq-exc`). The quad that the
committed flow builds now reads its wires before its constraints in the
routed stages and has not been through sign-off. The top's current layout
(`top-12`) meets setup and hold in sign-off timing in every mode (+9.1 ps,
hold +11.4 ps, `sot-12`) and in flat timing across both levels
(`checks-7`, +7.7 ps), but has been through the sign-off placement, slack
and clock checks only, not a whole run. Every miss is listed in `signoff/pending` and below. The RTL is frozen
(see below).

## Targets and measured results

Figures are from the runs named (records in `runs/`). `quad-9` is the
quad of commit `43e8afb`; `top-12` is the top that the committed flow
builds (commit `b138796` on), and `top-9` and `top-11` are earlier layouts
of this closure. `so-*` and `sot-*` runs are the sign-off
command's, `checks-*` the project's own checks (`make own-checks`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, quad | 740.7 ps (1.35 GHz) | sign-off setup +39.2 ps (SS), hold +9.2 ps (FF) in every mode | `so-quad-6` |
| PHY words, quad | 350 ps (PCIe), 543 ps (KR) at the top's pins | window at the quad pins derived from the top's paths: inputs -14.2 to 347.6 ps, output delay 413.0 ps (SS, PCIe); met in sign-off | `so-quad-6` |
| core clock, top, placed | 740.7 ps | +12.7 ps | `top-12` |
| core clock, top, routed | 740.7 ps | -50.8 ps on 31 endpoints, +9.5 ps after the ECO, hold +11.5 ps, `shift` hold +11.5 ps | `top-12` |
| core clock, top, sign-off | 740.7 ps | setup +9.1 ps (SS), hold +11.4 ps (FF) in `pcie`, `kr` and `shift` | `sot-12` (`top-12`) |
| flat timing, both levels | every mode at SS and FF | `clk_core` +7.7 ps, `pma_pcie` +44.0 ps against the pin, hold +10.4 ps at FF and in `shift`; 4 reset synchronizer inputs unconstrained | `checks-7` (`top-12`) |
| PCIe payload | 252.1 Gb/s at line rate (limit 250.0) | 252.1 Gb/s | `so-quad-6` |
| KR payload | 160.0 Gb/s at line rate (limit 158.0) | 160.0 Gb/s | `so-quad-6` |
| first corrected word | 140 core cycles | 137 (136 in the lane, 1 steering stage) | lane unit bench |
| rate switch | 100 `pma_kr` cycles, no pulse under 500 ps | 11.5 to 12.9 cycles, 500.0 ps | `tb/rate_switch_tb.sv` |
| rate clock tree, pcie and kr | 380 ps insertion, 60 ps skew | 283.8 to 303.6 ps, 19.8 ps | `checks-7` |
| `clk_core` tree | 650 ps insertion, 120 ps skew over every sink of both levels with the `clk_cfg` registers | 423.6 to 544.7 ps, 121.0 ps (fails by 1.0 ps) | `checks-7` (`top-12`) |
| `clk_cfg` tree | 450 ps from the `clk_core` port, 60 ps skew | 423.6 to 426.2 ps, 2.6 ps | `checks-7` |
| clock-pin slew | 60 ps at TT (sign-off, ASAP7) | quad 25.5 ps; top built to at most 36 ps at SS, its sign-off check not finished | `so-quad-6`, `top-12` |
| static IR drop, quad | 1.5% of the 3% | 0.28% on VDD and VSS | `so-quad-6` |
| static IR drop, top | 1.5% of the 3% | 1.24% on VDD, 1.14% on VSS (old layout) | `so-top-4` |
| DRC, LVS | clean | quad: 0, LVS pass; top: 0 and LVS pass on the old layout | `so-quad-6`, `so-top-4` |
| placement legality | legal | quad pass; top: the sign-off check stops with a range error on the gap in the row stack (`top-12`), passed on `top-9` whose channels kept rows; the flow's own check passes and stands in | `so-quad-6`, `sot-12`, `sot-pt` |
| die area | quad 14,000 um2, top 112,000 um2 | quad 13,622 um2; top 107,747 um2 | `so-quad-6`, `top-12` |
| electrical | slew, load, fanout, a buffer at each port | pass at both levels | `so-quad-6`, `sot-pt` (`top-9`) |
| power | | 12.22 mW for each quad at SS; 140.3 mW for the top (old layout) | `so-quad-6`, `so-top-4` |
| cells | about 280,000 instances | 274,917 synthesized (quad 44,786, top's own 95,757, 16 SRAMs) | `make report-cells` |
| quad utilization | 68% | 68.1% at floorplan | `checks-4` |
| channels | at most 12 um | 9.94 um | `ci-7` |
| SLVT share | at most 28% | 0.1% of each level's cells | `ci-7` |
| scan chains | at most 1,500 registers | 12 quad and 20 top chains of their own; shift simulated on `top-8` | `checks-5` |
| RTL coverage | 90% of lines and branches | 98.91% of lines, 98.02% of branches (quad) | `so-quad-6` |
| mutants | 26 of 30, 14 of 20 control | quad 28 of 30 and 18 of 20 | `so-quad-6` |
| CI time | 30 minutes | 47.2 minutes with the lanes side by side (105.4 before), 17 of 17 steps | `ci-9` |

Open items (each row of `signoff/pending` and its record in `runs/`):

- The top's whole sign-off run has not run on `top-12`, so IR, DRC, LVS,
  power and `levels` are judged on older layouts. `top-12` routes at
  -50.8 ps before its ECO, and the tree stage's repair of the steering's
  clock gate enables across the band swings by over 100 ps with small
  changes of placement (`runs/setup-1.rst`).
- `clk_core` skew with the `clk_cfg` registers is 121.0 ps against 120 ps
  (`runs/clocks-2.rst`).
- The sign-off legality check stops with a range error on the top's row
  stack, which is cut across the height of the quads; keeping rows in the
  channels avoided it but cost setup (`runs/placement-1.rst`).
- Flat timing leaves four `rst_pma_n` synchronizer inputs unconstrained in
  `pcie` and `kr` (`runs/constrained-1.rst`).
- The quad's whole run has to pass in one run on the quad that the
  committed flow builds (`runs/so-quad-6.rst`).
- Setup repair at placement adds about 32,000 buffers to the top, the
  largest class of added cells (`runs/cells-1.rst`).
- Four mutant survivors are shown equivalent by proofs on copies of their
  units, and a new run catches the fifth (`runs/mut-5.rst`).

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
| `241ce01` | the rate switch's gates and OR3 stand behind the wrappers `hankora_switch_gate` and `hankora_clock_or` | the requirements put clock gates behind wrappers; review case CL-5 |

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

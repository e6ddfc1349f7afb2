# Hankora-PCS

Hankora-PCS is the physical coding sublayer for sixteen SerDes lanes that run
either PCIe Gen4 (16 GT/s, 128b/130b) or 10GBASE-KR (10.3125 Gb/s, 64b/66b
with the Clause 74 FEC), on ASAP7 at a 1.35 GHz core clock. Four identical
quad partitions (`pcs_quad`) sit in a row along the south edge under a top
level (`hankora_pcs`) that holds the lane steering, sixteen lane buffers in
SRAM with their FEC decoders, link deskew and descramblers, and an AXI4-Lite
register block. Each quad switches rate on its own through a glitch-free
clock switch, and both rates share one layout.

![Top level of top-13 after placement, the same placement as top-17: the sixteen SRAMs along the north edge of the band, the lane logic over the quads, the four quads in a row along the south edge and the strip of port buffers under them](doc/images/hankora_pcs.png)

**Status: not signed off.** Both levels are synthesized, placed, routed,
repaired by an ECO stage and written to GDS by the project's own flow. The
quad (`quad-9`) has SIGNOFF PASS from its whole sign-off runs (`so-quad-7`, and `so-quad-9` with the current bench).
The top (`top-17`) meets setup and hold in every mode in the flow and in
flat timing across both levels, its clock trees meet their targets, every
scan chain of both levels shifts (`checks-10`), and its whole sign-off run
(`so-top-9`) passes 26 checks, among them setup and hold in every mode, equivalence, IR drop, DRC and LVS. Its clock check met the scan port skew in `shift` (48.3 ps against 250 ps) and failed only because the pending row for that miss was still listed; the row is removed. The legality check stays open with a fault of the command, and the levels check failed: it found no quad run on the same GDS, first because a stopped quad run had overwritten `so-quad-7`'s folder, and again after `so-quad-9` passed on that GDS (`sot-17lv`, `sot-17lv2`). Release 1.0 has not been made, because the
design is not signed off; the hand-off views are built from the best
routed layouts. Every miss is listed in `signoff/pending` and below. The
RTL is frozen (see below).

## Targets and measured results

Figures are from the runs named (records in `runs/`). `quad-9` is the quad
that the committed flow builds (GDS checksum `8eb2f0df...`), and `top-17`
the top that it builds from commit `fc0a3e7` on. `so-*` and `sot-*` runs
are the sign-off command's, `checks-*` the project's own checks (`make
own-checks`), `switch-*` the rate switch run.

| target | specification | measured | run |
|---|---|---|---|
| core clock, quad | 740.7 ps (1.35 GHz) | sign-off setup +41.0 ps (SS), hold +9.6 ps (FF) in every mode | `so-quad-7` |
| PHY words, quad | 350 ps (PCIe), 543 ps (KR) at the top's pins | window at the quad pins derived from the top's paths: inputs -14.2 to 347.6 ps, output delay 413.0 ps (SS, PCIe); met in sign-off | `so-quad-7` |
| core clock, top, routed | 740.7 ps | -50.8 ps on 31 endpoints before the ECO; +11.0 ps after it, hold +11.5 ps, `shift` hold +11.5 ps | `top-17` |
| core clock, top, sign-off | 740.7 ps | setup +5.8 ps (SS), hold +11.5 ps (FF) in `pcie`, `kr` and `shift` | `so-top-9` |
| flat timing, both levels | every mode at SS and FF | `clk_core` +9.0 ps, `pma_pcie` +44.0 ps against the pin, AXI4-Lite +140.6 ps, hold +10.4 ps at FF and in `shift`; nothing unconstrained | `checks-10` |
| PCIe payload | 252.1 Gb/s at line rate (limit 250.0) | 252.1 Gb/s | `so-quad-7` |
| KR payload | 160.0 Gb/s at line rate (limit 158.0) | 160.0 Gb/s | `so-quad-7` |
| first corrected word | 140 core cycles | 137 (136 in the lane, 1 steering stage) | lane unit bench |
| rate switch, RTL | 100 `pma_kr` cycles, no pulse under 500 ps, other quads error-free | passes at all 16 seeds: 9.6 to 11.1 cycles, shortest pulse 500 ps, 0 errors | `switch-2` |
| rate switch, quad netlist with layout delays | as above | 9.8 and 10.0 cycles, 0 errors; low pulses of 471 ps (SS) and 487 ps (FF) in every cycle at the switch output, from the OR3 cell's slow fall | `switch-2` |
| rate clock tree, `pcie` and `kr` | 380 ps insertion, 60 ps skew | 283.8 to 303.6 ps, 19.8 ps at both rates | `clocks-5` |
| `clk_core` tree | 650 ps insertion, 120 ps skew over every sink of both levels with the `clk_cfg` registers | 436.9 to 548.0 ps, 111.1 ps | `clocks-5` |
| `clk_cfg` tree | 450 ps from the `clk_core` port, 60 ps skew | 436.9 to 439.4 ps, 2.5 ps | `clocks-5` |
| clock-pin slew | 60 ps at TT (sign-off, ASAP7) | quad 25.6 ps; top 50.3 ps | `so-quad-7`, `so-top-9` |
| scan port skew in `shift` | 250 ps at the scan port registers (sign-off) | top: 48.3 ps at SS in `shift` (333.1 ps on `top-13`, `so-top-7`), 21.3 ps for `clk_core` in `pcie` and `kr` | `so-top-9` |
| static IR drop | 1.5% of the 3% at each level | quad 0.37%; top 1.33% on VDD, 1.07% on VSS; 1.70% over both levels (`checks-10`) | `so-quad-7`, `so-top-9` |
| DRC, LVS | clean | quad clean; top clean (no violations, no shorts or opens) | `so-quad-7`, `so-top-9` |
| placement legality | legal | quad pass; top: the sign-off check stops with a range error on the gap in the row stack, the flow's own check passes and stands in | `so-quad-7`, `so-top-9` |
| die area | quad 14,000 um2, top 112,000 um2 | quad 13,622 um2; top 107,747 um2 | `so-quad-7`, `top-17` |
| power | | 12.25 mW for each quad at SS; 139.6 mW for the top over the workload at SS, the quads' cells included | `so-quad-7`, `so-top-9` |
| cells | about 280,000 instances | 274,917 synthesized (quad 44,786, top's own 95,757, 16 SRAMs) | `make report-cells` |
| quad utilization | 68% | 68.1% at floorplan | `checks-4` |
| channels | at most 12 um | 9.94 um | `ci-7` |
| SLVT share | at most 28% | 0.1% of each level's cells | `ci-7` |
| scan chains | at most 1,500 registers | 12 quad and 20 top chains of their own; every chain shifts in the final netlists | `checks-10` |
| RTL coverage | 90% of lines and branches | quad 98.91% and 98.02%; top 98.96% and 98.52% | `so-quad-7`, `so-top-9` |
| mutants | 26 of 30, 14 of 20 control | quad 29 of 30 and 19 of 20; top 28 of 30 and 20 of 20 | `so-quad-9`, `so-top-9` |
| CI time | 30 minutes | 47.2 minutes with the lanes side by side, 17 of 17 steps | `ci-9` |

Open items (each row of `signoff/pending` and its record in `runs/`):

- The top's sign-off legality check stops with a range error on the top's
  row stack, which is cut across the height of the quads; rows kept in the
  channels avoided it but cost setup, and the command's version 1.6d gives
  the same error on `top-17` (`runs/placement-1.rst`, `so-top-9`). The
  flow's own legality check passes and stands in.
- The top routes at -50.8 ps on 31 endpoints before its ECO, which meets
  them (`check-route-top`). Two layouts that changed the scan chains before
  the tree routed much worse, because placement repair and the tree builder
  moved far on small changes (`runs/top-17.rst`).
- On the quad's netlist with the layout's delays every low pulse of the
  PCIe rate clock at the switch output is 471 ps at SS (487 ps at FF)
  against 500 ps, in steady state as well as at a switch, because the OR3
  cell falls 25 ps slower than it rises (`rate-switch-netlist`,
  `runs/switch-2.rst`). A combiner with matched edges needs an RTL change
  and new layouts of both levels. The RTL run passes at every seed.
- The top's levels check needs the quad's own whole run on the same GDS.
  `so-quad-7` judged that GDS, but a quad run stopped during this work
  overwrote its folder, so `so-top-9` failed levels. The quad's whole run
  then passed again (`so-quad-9`, SIGNOFF PASS), and the top's levels check
  alone still did not find it, with the build folder that both runs used
  and with the default one (`sot-17lv`, `sot-17lv2`). The passing pair
  `so-quad-7` and `so-top-7` ran in the default build folder. Not resolved.
- The tree stage still hangs the SRAM clock pins on leaves without sizing
  them and aims `clk_cfg` on a figure read with both corners loaded; the
  ECO mends both on the routed layout (`runs/top-13.rst`). The tree stage
  also fails if it must delay the divider's taps (seen in `top-14`).
- Setup repair at placement adds about 32,000 buffers to the top, the
  largest class of added cells (`runs/cells-1.rst`).
- CI takes 47.2 minutes against the aim of 30 (`ci-9`). The commits of the
  latest session were not dry-run through CI as a whole; their bench
  change ran in both simulators and in the quad's sign-off bench check.

## Hand-off

`make handoff` gathers the views of both levels from their final layouts
into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF of each corner and the SDC of each of the three modes, with a manifest
of every file's size and checksum and the commit. The pin order of both
levels is in the integration notes (`doc/integration.rst`), generated from
`flow/pins/` and the final layouts by `make pin-order`. The views of
`quad-9` and `top-17` were gathered so (`handoff-2`).

## Release

Release 1.0 has not been made. It waits for SIGNOFF PASS at both levels,
and the misses above stand in the way. The best routed layouts are
`quad-9` (`so-quad-7`, SIGNOFF PASS) and `top-17` (`so-top-9`), built by
the flow of commit `fc0a3e7`; their hand-off views are recorded in
`runs/handoff-2.rst`.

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
| `make rate-switch`, `make rate-switch-netlist` | the rate switch run under traffic on the RTL, and on the quad's final netlist with the layout's delays at SS and FF |
| `make handoff`, `make pin-order`, `make measure-clocks` | the hand-off views with their manifest, the pin order in the integration notes, and the clock arrivals that the notes quote |
| `make signoff` | the whole sign-off of both levels, quad first, the project's own checks and the rate switch runs |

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
| `scripts/` | the floorplan check, the layout picture, the netlist writer, the pin order and clock arrival scripts, and the own sign-off checks (`scripts/checks/`) |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `tools/` | how the team tools run each step |
| `doc/` | specification, interface, integration notes with the pin order, design review |
| `runs/` | the table of runs and their records |

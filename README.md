# Hankora-PCS

Hankora-PCS is the physical coding sublayer for sixteen SerDes lanes that run
either PCIe Gen4 (16 GT/s, 128b/130b) or 10GBASE-KR (10.3125 Gb/s, 64b/66b
with the Clause 74 FEC), on ASAP7 at a 1.35 GHz core clock. Four identical
quad partitions (`pcs_quad`) sit in a row along the south edge under a top
level (`hankora_pcs`) that holds the lane steering, sixteen lane buffers in
SRAM with their FEC decoders, link deskew and descramblers, and an AXI4-Lite
register block. Each quad switches rate on its own through a glitch-free
clock switch, and both rates share one layout.

![Top level after placement (run top-6): the sixteen SRAMs along the north edge of the band, the lane logic in columns over the quads, and the strip of port buffers under the quads](doc/images/hankora_pcs.png)

**Status: not signed off.** Both levels are synthesized, placed, routed,
repaired by an ECO stage and written to GDS by the project's own flow. The
sign-off command has run whole on the quad (`so-quad-2`) and on the top
(`so-top-2`, on the layout of `top-4`), and every miss known is listed below
and in `signoff/pending`. The top's flow has changed since `so-top-2`
(`top-6`, commit `852d88a`). On that layout the sign-off command has run
its electrical, slack, power and IR checks (`so-top-3t`, `so-top-3p`), but
not yet whole. The RTL is frozen (see below).

## Targets and measured results

Figures are from the runs named (records in `runs/`). `top-4` is the layout
of commit `97df6b7` and `top-6` that of commit `852d88a`, both built with
six threads; the quad is the same in both. `so-*` runs are the sign-off
command's, `checks-*` the project's own checks (`make own-checks`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, quad | 740.7 ps (1.35 GHz) | sign-off setup +3.1 ps (SS), hold +7.5 ps (FF) in every mode | `so-quad-2` |
| core clock, quad layout | 740.7 ps | +5.0 ps final, hold +9.2 ps | `top-4` |
| core clock, top, placed | 740.7 ps, within 5% (-37 ps) after placement | +20.8 ps | `top-6` |
| core clock, top, final | 740.7 ps | -36.9 ps routed (33 endpoints), -5.3 ps on 5 endpoints after the ECO, hold +11.2 ps, `shift` hold +5.3 ps | `top-6` |
| core clock, top, sign-off | 740.7 ps | setup -13.9 ps on 51 `core_tx` input endpoints, hold met in every mode (+10.8 ps at FF) on `top-6`; setup -8.4 ps on 3 and `shift` hold -116.1 ps on 49 on `top-4` | `so-top-3t`, `so-top-2` |
| flat timing, both levels | every mode at SS and FF | `clk_core` -20.5 ps on 127 endpoints, `pma_pcie` -21.0 ps on 64 at SS; hold met at FF and in `shift` | `checks-4` |
| PCIe payload | 252.1 Gb/s at line rate (limit 250.0) | 252.1 Gb/s | `so-top-2` |
| KR payload | 160.0 Gb/s at line rate (limit 158.0) | 160.0 Gb/s | `so-top-2` |
| first corrected word | 140 core cycles | 137 (136 in the lane, 1 steering stage) | lane unit bench |
| rate switch | 100 `pma_kr` cycles, no pulse under 500 ps | 11.5 to 12.9 cycles, 500.0 ps | `tb/rate_switch_tb.sv` |
| rate clock tree, pcie mode | 380 ps insertion, 60 ps skew | 282.3 to 297.5 ps, 15.2 ps | `checks-4` |
| rate clock tree, kr mode | 380 ps insertion, 60 ps skew | 282.1 to 297.4 ps, 15.2 ps | `checks-4` |
| `clk_core` tree | 650 ps insertion, 120 ps skew | 101.5 to 547.4 ps, 445.8 ps (fails; the two divider registers sit at 101.5 ps, the quads' registers at 492.3 to 523.4 ps) | `checks-4` |
| `clk_cfg` tree | 450 ps from the `clk_core` port, 60 ps skew | 381.5 to 384.4 ps, 2.8 ps | `checks-4` |
| static IR drop, quad | 1.5% of the 3% | 0.31% (1.96 mV) | `so-quad-2` |
| static IR drop, top | 1.5% of the 3% | 1.24% on VDD, 1.14% on VSS on `top-6` (1.55% summed with the quad); 2.46% and 2.42% on `top-4` before the SRAM grid | `so-top-3p`, `so-top-2` |
| DRC, LVS | clean | quad and top: 0 violations; metal and vias traced to the cell and macro pins | `so-quad-2`, `so-top-2` |
| electrical | slew, load, fanout, a buffer at each port | pass on `top-6`; on `top-4` 516 ports without a buffer and 149 pins over the slew limit | `so-top-3t`, `so-top-2` |
| power | | 140.4 mW at SS over the workload (`top-6`), 12.16 mW for each quad | `so-top-3p`, `so-quad-2` |
| cells, quad | about 61,000 | 44,911 | `so-quad-2` |
| cells, top's own | about 36,000 | 95,908 | `so-top-2` |
| instances, whole design | about 280,000 | 374,009 after layout | `checks-4` |
| quad utilization | 68% | 68.1% at floorplan, 75.2% of the core after layout | `checks-4` |
| channels | at most 12 um | 9.72 to 10.15 um | `checks-4` |
| SLVT share | at most 28% | 0.1% of all cells | `checks-4` |
| scan chains | at most 1,500 registers | 12 quad and 68 top chains, every one shifted in simulation | `checks-4` |
| RTL coverage | 90% of lines and branches | 98.55% of lines, 97.23% of branches (quad); 98.96% and 98.52% (top) | `so-quad-2`, `so-top-2` |
| mutants | 26 of 30, 14 of 20 control | quad 29 of 30 and 18 of 20; top 28 of 30 and 20 of 20 | `qmut2` (`runs/mut-4.rst`), `so-top-2` |

Open items:

- The `clk_core` skew counts the two `clk_cfg` divider registers, tapped
  where the trunk enters the band as the clock plan asks. The quads' own
  `clk_core` path puts every quad register at about 500 ps, and a divider
  within 120 ps of them would put `clk_cfg` well past its 450 ps. The clock
  structure has to change for both targets to hold as counted.
- The top ends five endpoints short of `clk_core` after the ECO (-5.3 ps in
  `top-6`), all from `u_regs.read_address` into `read_snapshot`.
- Flat timing across both levels (`checks-4`) misses `pma_pcie` setup by
  21.0 ps on 64 PHY receive words. The buffer that the top now puts under
  each quad pin (so that every port of the top has one) adds 22 ps to a
  path that the quad hardened with 1.5 ps to spare, since the quad's own
  budget counts from its pin. It also misses `clk_core` by 20.5 ps on 127
  endpoints, mostly `core_tx_*` inputs, 15 ps worse than the flow reports
  on the same wires, for a reason not yet traced. There are 73
  unconstrained endpoints in the functional modes (the scan input of the
  first register of each chain and `clk_cfg_out`) and 5 in `shift`.
- The top's sign-off on `top-6` misses setup by 13.9 ps on 51 `core_tx`
  input endpoints at SS (`so-top-3t`), where the port wires grew by the
  strip's height.
- The top's whole sign-off `so-top-2` (layout of `top-4`) left six checks
  (`sdc`, `exceptions`, `clocks`, `constrained`, `routing`, `gatesim`)
  stopped by a full disk. Run again alone as `so-top-2b`, `routing` (5 of
  5) and `gatesim` (22 of 22) passed; its four timing audits had not
  finished when this was written. Its `levels` check fails until a run of
  the quad's own says PASS on the same GDS.
- The quad's whole sign-off with `--record` (`so-quad-4`) was stopped
  after 19 minutes, when the machine ran out of memory, so
  `runs/signoff.csv` still holds no row for the quad and no run of the
  quad has judged the GDS of the current quad whole.
- Three quad mutants and two top mutants survive within the bars. One
  quad survivor is proved to change no port outside scan mode, and the two
  quad clock gate enables (97, 109) rest on written arguments only
  (`runs/mut-4.rst`); the two top survivors are shown unreachable from the
  ports in `runs/bench-5.rst`.
- The instance count is 34% over the specification's estimate, because
  the top's own logic is 95,908 cells against an estimate of 36,000. No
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

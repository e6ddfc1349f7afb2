# Hankora-PCS

Hankora-PCS is the physical coding sublayer for sixteen SerDes lanes that run
either PCIe Gen4 (16 GT/s, 128b/130b) or 10GBASE-KR (10.3125 Gb/s, 64b/66b
with the Clause 74 FEC), on ASAP7 at a 1.35 GHz core clock. Four identical
quad partitions (`pcs_quad`) sit in a row along the south edge under a top
level (`hankora_pcs`) that holds the lane steering, sixteen lane buffers in
SRAM with their FEC decoders, link deskew and descramblers, and an AXI4-Lite
register block. Each quad switches rate on its own through a glitch-free
clock switch, and both rates share one layout.

![Top level after routing (run ci-3), with the core buses running back south over each quad on M7](doc/images/hankora_pcs.png)

**Status: not signed off.** Both levels are synthesized, placed, routed and
written to GDS by the project's own flow. The sign-off command has not yet run
whole at either level, and the misses known so far are listed below and in
`signoff/pending`.

## Targets and measured results

Figures are from the runs named (records in `runs/`). `ci-3` is the CI run of
commit `7382e56` on a clean clone; `checks-1` is the first run of the
project's own checks (`make signoff` part), on the layouts of `quad-2` and
`top-2`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, quad | 740.7 ps (1.35 GHz) | +9.7 ps WNS routed, +8.3 ps final, hold +4.9 ps | `ci-3` |
| PCIe rate clock, quad | 1000 ps | +5.3 ps WNS routed, +5.6 ps final | `ci-3` |
| core clock, top | 740.7 ps | -65.5 ps WNS routed (28 endpoints), hold +1.8 ps | `ci-3` |
| PCIe payload | 252.1 Gb/s at line rate (limit 250.0) | 252.1 Gb/s | `ci-3`, `bench-4`, bench `test=workload` |
| KR payload | 160.0 Gb/s at line rate (limit 158.0) | 160.0 Gb/s | `ci-3`, bench `test=kr` |
| first corrected word | 140 core cycles | 137 (136 in the lane, 1 steering stage) | lane unit bench |
| rate switch | 100 `pma_kr` cycles, no pulse under 500 ps | 11.5 to 12.9 cycles, 500.0 ps | `tb/rate_switch_tb.sv` |
| rate clock tree, pcie mode | 380 ps insertion, 60 ps skew | 339.7 to 366.7 ps, 26.9 ps | `checks-1` |
| rate clock tree, kr mode | 380 ps insertion, 60 ps skew | 340.7 to 367.6 ps, 26.9 ps | `checks-1` |
| `clk_core` tree | 650 ps insertion, 120 ps skew | 284.0 to 545.9 ps, 261.9 ps (fails) | `checks-1` |
| `clk_cfg` tree | 450 ps from the `clk_core` port, 60 ps skew | 531.2 to 539.8 ps (fails), 8.6 ps | `checks-1` |
| cells, quad | about 61,000 | 44,771 | `ci-3` |
| cells, top's own | about 36,000 | 95,821 | `ci-3` |
| instances, whole design | about 280,000 | 326,776 after layout | `checks-1` |
| quad utilization | 68% | 68.0% at floorplan, 73.1% routed | `checks-1` |
| channels | at most 12 um | 9.94 um | `checks-1` |
| SLVT share | at most 28% | 0.2% of all cells | `checks-1` |
| scan chains | at most 1,500 registers | 68 chains, every one shifted in simulation | `checks-1` |
| RTL coverage | 90% of lines and branches | 98.95% of lines, 98.50% of branches | `cov-1` |
| IR drop | 3% over both levels | not measured (no whole sign-off run yet) | |

Open items:

- Every bench run passes under the sign-off command (run `bench-4`, the
  content of commit `36f9a11`), but mutants and coverage are not yet run in
  CI.
- The top misses `clk_core` by 65.5 ps after routing and its `set_max_delay`
  bounds by 249.6 ps (`ci-3`). In `checks-1` its `clk_core` tree missed the
  skew target and `clk_cfg` the insertion target.
- The top's own logic is 95,821 cells against an estimate of 36,000.
- Flat timing across the hierarchy (`checks-1`) shows hold misses at the fast
  corner and in shift, and the shift constraints leave the rate switch's
  enable synchronizers unclocked. The four-state check finds every
  `core_rx_start_<l>` unknown while valid is low.
- The sign-off command has not run whole at either level, so IR drop, DRC,
  LVS and the sign-off timing are not yet measured.

## Using the repository

The test command, which CI runs, is:

    make ci

It lints the RTL, runs the sign-off command's lock, design, bench, mutant
and coverage checks, synthesizes both levels, proves each netlist equal to the RTL, places and
routes both levels, runs the sign-off command's early checks on the placed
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
message names it.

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

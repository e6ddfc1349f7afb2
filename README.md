# Hankora-PCS

Hankora-PCS is the physical coding sublayer for sixteen SerDes lanes that run
either PCIe Gen4 (16 GT/s, 128b/130b) or 10GBASE-KR (10.3125 Gb/s, 64b/66b
with the Clause 74 FEC), on ASAP7 at a 1.35 GHz core clock. Four identical
quad partitions (`pcs_quad`) sit in a row along the south edge under a top
level (`hankora_pcs`) that holds the lane steering, sixteen lane buffers in
SRAM with their FEC decoders, link deskew and descramblers, and an AXI4-Lite
register block. Each quad switches rate on its own through a glitch-free
clock switch, and both rates share one layout.

![Top level after placement with its 20 scan chains](doc/images/hankora_pcs.png)

**Status: not signed off.** The design is at its trial netlist: full-size RTL,
both levels synthesized, placed and routed by the project's own flow, with
the misses listed below and in `signoff/pending`.

## Targets and measured results

Figures are from the runs named (records in `runs/`); the sign-off command
has not yet run whole at either level.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 740.7 ps (1.35 GHz) | quad: +23.3 ps WNS routed; top: -113.1 ps WNS routed, hold -235.2 ps | `quad-1`, `top-1` |
| PCIe rate clock | 1000 ps | quad: +33.5 ps WNS routed | `quad-1` |
| PCIe payload | 252.1 Gb/s at line rate (limit 250.0) | 251.5 Gb/s | bench `test=workload` |
| KR payload | 160.0 Gb/s at line rate (limit 158.0) | 159.5 Gb/s | bench `test=kr` |
| first corrected word | 140 core cycles | 137 (136 in the lane, 1 steering stage) | lane unit bench |
| rate switch | 100 `pma_kr` cycles, no pulse under 500 ps | 12.9 to 14.3 cycles, 500.0 ps | `tb/rate_switch_tb.sv` |
| cells, quad | about 61,000 | 44,499 | `synth-1` |
| cells, top's own | about 36,000 | 87,438 | `synth-1` |
| quad utilization | 68% | 68.0% at floorplan, 72% routed | `quad-1` |
| channels | at most 12 um | 10.15 and 9.72 um | `top-0s` |
| SLVT share | at most 28% | quad 3.0%, top 4.0% after synthesis | `synth-1` |
| scan chains | at most 1,500 registers | quad 12 chains of 1,298 to 1,326 | `quad-1` |
| skew, insertion, IR drop | 60/120 ps, 380/650/450 ps, 3% | not measured yet | |

Open items: four bench runs fail under sign-off (`test=kr`, `test=steering`,
`test=registers`, `test=reset_sweep`), the
top misses its clock by 113 ps after routing, and clock trees, sign-off
timing, power and IR drop are not yet run. The bench misses are listed in
`signoff/pending`.

## Using the repository

The test command, which CI runs, is:

    make ci

It lints the RTL, runs the sign-off command's lock, design and bench checks,
synthesizes both levels, proves each netlist equal to the RTL, places and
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
| `make signoff` | the whole sign-off of both levels, quad first, and the project's own checks |

The project needs the sign-off command `signoff` (its checks are the
project's sign-off; only SIGNOFF PASS counts), the ASAP7 kit and the flow
scripts' platform files under `$FLOW_HOME`, Verilator, OpenROAD, and the team
tools for synthesis, layout, simulation and equivalence that `tools/`
describes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL: `common/` wrappers, `quad/` the partition, `top/` the top level |
| `sim/` | the SRAM simulation model and models of the kit cells used |
| `model/` | the reference model of the lane datapath, used by the testbench |
| `tb/` | the top-level testbench and unit testbenches |
| `sdc/` | constraints of both levels for the modes `pcie`, `kr` and `shift` |
| `flow/` | the place-and-route stages, their settings and the pin order |
| `scripts/` | the floorplan check and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `tools/` | how the team tools run each step |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and their records |

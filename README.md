# Hankora-PCS

Hankora-PCS is the physical coding sublayer for sixteen SerDes lanes that run
either PCIe Gen4 (16 GT/s, 128b/130b) or 10GBASE-KR (10.3125 Gb/s, 64b/66b
with the Clause 74 FEC), on ASAP7 at a 1.35 GHz core clock. Four identical
quad partitions (`pcs_quad`) sit in a row along the south edge under a top
level (`hankora_pcs`) that holds the lane steering, sixteen lane buffers in
SRAM with their FEC decoders, link deskew and descramblers, and an AXI4-Lite
register block. Each quad switches rate on its own through a glitch-free
clock switch, and both rates share one layout.

![Top level of top-20 after placement, which top-22 keeps: the sixteen SRAMs along the north edge of the band, the lane logic over the quads, the four quads in a row along the south edge and the strip of port buffers under them](doc/images/hankora_pcs.png)

**Status: not signed off.** The quad's whole sign-off run gives SIGNOFF
PASS on its layout (`so-quad-13` on `quad-10`). The top's layout `top-22`
is the ECO stage of the committed flow on the routed database of `top-20`
(`runs/top-22.rst`). Its whole sign-off run (`so-top-13`) gives SIGNOFF
OPEN: 28 checks pass, setup (+8.4 ps) and hold (+8.6 ps) in every mode
among them, and the legality check stops on the listed fault of the
command. The project's own checks pass on both layouts
(`checks-14`): the `clk_core` sinks of both levels and the `clk_cfg`
registers span 444.1 to 559.0 ps, a skew of 114.9 ps against 120 ps, flat
timing meets every mode at both corners, and the scan shift simulation
passes through every chain. Release 1.0 has not been made. Every miss is
listed in `signoff/pending` and below.

## Targets and measured results

Figures are from the runs named (records in `runs/`). `quad-10` is the
quad that the committed flow builds (GDS checksum `966ba8e6...`) and
`top-22` the top (GDS checksum `0857597f...`), both from the RTL of commit
`57d26f5` and the flow of commit `c0f3bf9`. `make gds-quad gds-top` on a
clean checkout rebuilds both layouts from synthesis, every stage's result
equal to these byte for byte (`rebuild-2`). The runs on them used commit
`c0f3bf9` (`sot-22`, `checks-14`) and commit `dbfe74f` (`so-top-13`,
`handoff-4`), which changed documents alone; `so-quad-13` began at commit
`658e6db`, whose flow writes the same quad. `so-*` and `sot-*` runs are
the sign-off command's, `ci-*` dry runs of CI on a clean clone, `checks-*`
the project's own checks (`make own-checks`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, quad | 740.7 ps (1.35 GHz) | flow final +11.9 ps, hold +7.6 ps; sign-off setup +36.4 ps (SS), hold +7.1 ps (FF) in every mode | `quad-10`, `so-quad-13` |
| PHY words, quad | 350 ps (PCIe), 543 ps (KR) at the top's pins | window at the quad pins derived from the top's paths of `top-17`: inputs -14.2 to 347.6 ps, output delay 413.0 ps (SS, PCIe); derived from `top-22` the paths differ by at most 0.6 ps; `pma_pcie` +84.4 ps against the pin in flat timing | `quad-10`, `checks-14` |
| core clock, top, routed | 740.7 ps | -50.9 ps on 64 endpoints and hold -3.0 ps on 2 before the ECO; +9.8 ps after it, hold +9.4 ps, `shift` hold +6.3 ps | `top-20`, `top-22` |
| core clock, top, sign-off | 740.7 ps | setup +8.4 ps (SS), hold +8.6 ps (FF) in every mode | `sot-22`, `so-top-13` |
| flat timing, both levels | every mode at SS and FF | `clk_core` +10.3 ps (SS), hold +7.6 ps (FF), `pma_pcie` +84.4 ps against the pin, `shift` met; nothing unconstrained | `checks-14` |
| PCIe payload | 252.1 Gb/s at line rate (limit 250.0) | 252.1 Gb/s | `so-quad-13` |
| KR payload | 160.0 Gb/s at line rate (limit 158.0) | 160.0 Gb/s | `so-quad-13` |
| first corrected word | 140 core cycles | 137 (136 in the lane, 1 steering stage); the KR path did not change | lane unit bench |
| rate switch, RTL | 100 `pma_kr` cycles, no pulse under 500 ps, other quads error-free | passes: 11.0 cycles, shortest pulse 500 ps, 0 errors | `top-20` (`make rate-switch`) |
| rate switch, quad netlist with layout delays | as above | 9.8 and 10.0 cycles, 0 errors; low pulses of 471 ps (SS) and 486 ps (FF) at the switch output, from the OR3 cell's slow fall | `top-20` (`make rate-switch-netlist` on `quad-10`) |
| rate clock tree, `pcie` and `kr` | 380 ps insertion, 60 ps skew | the quad's sign-off clock check passes (21 of 21); the own check: 279.4 to 299.1 ps, skew 19.4 ps at both rates | `so-quad-13`, `checks-14` |
| `clk_core` tree | 650 ps insertion, 120 ps skew over every sink of both levels with the `clk_cfg` registers | 444.1 to 559.0 ps, skew 114.9 ps (`pcie` and `kr`, SS) | `checks-14` on `top-22` |
| `clk_cfg` tree | 450 ps from the `clk_core` port, 60 ps skew | 444.1 to 446.0 ps, skew 1.8 ps | `checks-14` on `top-22` |
| clock-pin slew | 60 ps at TT (sign-off, ASAP7) | quad 26.5 ps; top 42.3 ps, 0 of 28,467 pins over | `so-quad-13`, `so-top-13` |
| scan port skew in `shift` | 250 ps at the scan port registers (sign-off) | top 73.9 ps at SS | `so-top-13` |
| static IR drop | 1.5% of the 3% at each level | quad 0.28%; top 1.23% on VDD, 1.07% on VSS (estimates, with 3 mW per SRAM and 12.35 mW per quad); 1.51% at a quad cell over both levels | `so-quad-13`, `so-top-13`, `checks-14` |
| DRC, LVS | clean | quad: both pass; top: 0 router violations, sign-off DRC and LVS pass | `so-quad-13`, `top-22`, `so-top-13` |
| placement legality | legal | quad: passes; top: the sign-off check stops with a range error (a fault of the command), the flow's own check passes | `so-quad-13`, `so-top-13` |
| die area | quad 14,000 um2, top 112,000 um2 | quad 13,667 um2; top 108,083 um2 | `so-quad-13`, `so-top-13` |
| power | | quad 12.35 mW over the workload; top 190.6 mW over the workload at SS with each quad at its own 12.35 mW (an estimate, with 3 mW per SRAM) | `so-quad-13`, `so-top-13` |
| cells | about 280,000 instances | 275,228 synthesized (quad 45,151, top's own 94,608, 16 SRAMs) | `quad-10`, `top-20` |
| quad utilization | 68% | 68.3% at floorplan | `checks-14` |
| channels | at most 12 um | 9.94 um | `checks-14` |
| SLVT share | at most 28% | quad 0.1%, top 0.2%, whole design 0.1% of the cells | `checks-14` |
| scan chains | at most 1,500 registers | 12 quad chains of at most 1,329 registers and 20 top chains of their own (28,462 top registers); all 12 and 68 chains shift in the final netlists | `checks-14` |
| RTL coverage | 90% of lines and branches | quad 99.29% and 98.46%; top 98.99% and 98.53% | `so-quad-13`, `so-top-13`, `ci-13` |
| mutants | 26 of 30, 14 of 20 control | quad 29 of 30 and 19 of 20 (survivors 12 and 98); top 28 of 30 and 20 of 20 (survivors 7 and 12, which no port shows, `runs/bench-5.rst`) | `so-quad-13`, `so-top-13`, `ci-13` |
| CI time | 30 minutes | 35.2 minutes in a dry run alone, 18 of 18 steps, `check-route-top` within its row; 38.5 minutes beside the top's whole sign-off run | `ci-14`, `ci-13` |

Open items (each row of `signoff/pending` and its record in `runs/`):

- The top routes at -50.9 ps on 64 endpoints and -3.0 ps of hold on 2
  before its ECO (`check-route-top`). CI holds the routed stage to these
  figures: a listed step passes CI only where the routed slack check finds
  every miss, by clock and by setup or hold, within its row
  (`scripts/routed_slack.py`, its bad case `make case-routed-slack`).
- The top's sign-off legality check stops with a range error on the top's
  row stack, which is cut across the height of the quads
  (`hankora_pcs:placement`, a fault of the command, `runs/placement-1.rst`).
  Tried again on `top-22` in `so-top-13`, it stopped the same way. The
  flow's own legality check passes and stands in.
- On the quad's netlist with the layout's delays every low pulse of the
  PCIe rate clock at the switch output is 471 ps at SS (486 ps at FF)
  against 500 ps, because the OR3 cell falls 25 ps slower than it rises
  (`rate-switch-netlist`, `runs/switch-2.rst`, `runs/top-20.rst`). The RTL
  run passes.
- The top layout moves far on small changes before the tree: `top-14`,
  `top-15` and `top-19` (`runs/top-17.rst`, `runs/top-20.rst`). Review case
  RV-1 (the start test of a dropped word on the core transmit input paths)
  therefore stays unmended, and those inputs are the top's closest setup
  paths in sign-off.
- The reset entry of the AXI4-Lite responses and the core valids at the
  first edge after `rst_core_n` falls is checked at zero delay only; the
  assertion path through the synchronizers is not timed (review case RV-2).
- The bench's scripted tests cannot share a run, and a test's line
  settings are not restored after it (`runs/bench-7.rst`).
- The quad's PHY window rests on the top's paths of `top-17`; derived from
  `top-22` they differ by at most 0.6 ps (`make phy-paths`), and the quad
  was not laid out again for that (`runs/top-22.rst`).
- Setup repair at placement adds about 32,000 buffers to the top, the
  largest class of added cells (`runs/cells-1.rst`).
- CI took 35.2 minutes in a dry run alone (`ci-14`) and 38.5 minutes
  beside a sign-off run (`ci-13`), against the aim of 30; the design
  lane's Verilator build sets its length.

## Hand-off

`make handoff` gathers the views of both levels from their final layouts
into `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF of each corner and the SDC of each of the three modes, with a manifest
of every file's size and checksum and the commit. The pin order of both
levels is in the integration notes (`doc/integration.rst`), generated from
`flow/pins/` and the final layouts by `make pin-order`. The views were last
gathered for `quad-10` and `top-22` (`handoff-4`).

## Release

Release 1.0 has not been made. It waits for SIGNOFF PASS at both levels,
and the misses above stand in the way. The layouts of the current RTL are
`quad-10` and `top-22`.

## Using the repository

The test command, which CI runs, is:

    make ci

It lints the RTL, runs the sign-off command's lock, design, bench, mutant
and coverage checks, synthesizes both levels, proves each netlist equal to the RTL, places and
routes both levels, fails on negative routed slack beyond the figures
that `signoff/pending` gives for it (by clock and by setup or hold), runs
the sign-off command's early checks on the placed layouts, and holds the
layouts to the floorplan and scan targets. A failed step counts as listed
only where the step itself compares its figures with its row; any other
failed step fails CI. `make`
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
| `c5c73d1` | PCIe scrambler and descrambler on the standard's Galois register; TS1/TS2 scrambled; the receive descrambler ahead of the lane buffer | bench runs `test=scrambler_standard`, `test=training_sets`, `test=align_descrambler` failed (`runs/bench-6.rst`) |
| `6ff254c` | block sync takes SKP_END_CTL (`8'h78`); the SKP word carries its end symbol | `test=control_skp` failed |
| `332a058` | a word without start that a lane takes after a clear is dropped | `test=clear_split` failed |
| `57d26f5` | `STATUS[7:4]` set while `CONTROL`'s rate differs from the rate in use; AXI4-Lite responses and core receive valids closed from the first edge of `rst_core_n` | `test=status_rate`, `test=reset_entry` and the four-state reset check at the minimum `rst_pma_n` failed |
| `f2942bf`, reverted in `f308164` | the start test of a dropped word after the port register | review case RV-1; the layout moved far (`top-19`), so it was taken back |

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

# Parotia-WUE

Parotia-WUE is the sparse Adam weight-update engine of one wafer-scale
training tile, in ASAP7 at 900 MHz. It takes four gradient pairs per cycle
from the tile's router, merges duplicate rows of a training step in a
coalescing window, applies the Adam update to the FP32 weight and BF16
moments of each of the tile's 2,048 rows in four banks (sixteen 128 x 64
row macros), and returns every updated weight to tile memory. An APB slave
holds the step parameters and gives indirect access to the rows.

![The bank after routing: four row memories at the corners](runs/wue_bank_final.png)

The design is **not signed off**. The bank has been taken from RTL to GDS
and judged by one full `signoff run` (23 of 28 checks passed). The
ingress has a clock tree but is not routed, and the top was placed with a
clock tree on the partitions' views. The pass, its failures and what
follows are recorded in runs/.

## Targets and measured results

The testbench and mutant figures come from commit `5737af3` (the RTL of
every level as it stands). The bank's routed figures come from the run
runs/route_bank_1.rst, made with the flow of commit `8e62803`; later flow
commits change the tie cells, the tree's leaf clusters and the hold margin
and have not been run through routing yet. A figure that rests on the
SRAM's typical-only model is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full rate, sustained segment | at least 3,990 pairs per 1,000 cycles | 4,000 | testbench `test=workload`, RTL |
| Hot rows in every beat (DR-1) | full rate | 4,000 | testbench `test=hot`, RTL |
| Random rows per bank (DR-5) | reported | 3,253 | testbench `test=random`, RTL |
| Mutants caught, all / control | 85% / 70% | top 26 of 30 / 19 of 20, bank 26 of 30, ingress 28 of 30 / 18 of 20 | `signoff run --only mutants` |
| Line and branch coverage | 90% | bank 98.3% / 99.1%, ingress 98.1% / 98.4%, top 98.6% / 98.9% | `signoff run --only coverage` |
| Bank latency, port to state write | at most 24 cycles, fixed | 22 | testbench assertion |
| Setup at SS, bank, routed | 1.111 ns | +23.8 ps | runs/route_bank_1.rst, sign-off |
| Hold at FF, bank, routed | 5 ps uncertainty | -2.2 ps (3 endpoints) | runs/route_bank_1.rst, sign-off |
| Max transition, bank | 160 ps | 1,797 ps on 256 tied write-mask pins, else met | runs/route_bank_1.rst, sign-off |
| Clock-pin slew at TT, bank | 60 ps | 92 ps at registers, 120 ps at the row memories | sign-off clocks check, `make check-clock-slew` |
| Routing, DRC, LVS, IR drop, bank | no violation, 0.5% | all passed | sign-off |
| Placed setup at SS, ingress | within 5% (-55 ps) | -86 ps | runs/place_ingress_4.rst |
| Setup at SS with the tree, ingress | 1.111 ns | -224 ps at the root gate's enable | runs/cts_ingress_1.rst |
| SLVT share | at most 35% of cells | bank 1.4%, ingress 3.7% after placement | `make check-slvt`, runs/place_ingress_4.rst |
| Hold-buffer area, bank | under 10% of cell area | 0.57% (610 buffers) | `make check-hold-area` |
| Scan shift through every chain, bank | every bit after the chain's length | 4 chains passed | `make check-scan` |
| Channels between partitions | at most 12 um | 6.048 and 6.48 um | top floorplan stage |
| Top outline | 3:2 | 444.096 x 298.080 um (1.490), 132,378 um2 | top floorplan stage |
| Cells after synthesis | bank 23,000, ingress 21,000, top's own 9,000 (bars 1.5 times twice that) | bank 55,461, ingress 95,083 (over its bar), top 13,676 | `make synth` |
| Starting utilization | bank 52%, ingress 54% | 51.9%, 53.8% | floorplan stage |
| Skew through the hierarchy, idle power, flat timing | 100 ps, 15% | not measured (no routed ingress or top) | |

## What is closed and what is open

Closed:
- The specification (doc/interface.rst), the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the floorplan (doc/floorplan.rst).
- The RTL of every level at full size, and the reference model.
- The top-level testbench, twelve runs bit-exact against the model, and
  the mutant and coverage bars at every level.
- Two Murphi models (`make model`).
- Constraints for both modes at every level, and the early checks of
  `signoff run --early`.
- The flow from synthesis to GDS (clock tree, global and detailed routing,
  fill, extraction, GDS, views), run to the end on the bank.
- The project's own checks: scan shift simulation, SLVT share, hold-buffer
  area, clock-pin slew and routing layers (`make check-own`), flat timing,
  skew through the hierarchy and idle power (`make hierarchy-checks`), each
  seen to fail on a bad input.

Open:
- The bank's sign-off run failed on its tied write masks, hold at FF by
  2.2 ps, clock-pin slew at TT and the register correspondence of removed
  constant registers, and the own clock-slew check reads 120 ps at the row
  memories' clock pins. The flow and configuration now carry a change aimed
  at each of the sign-off failures (runs/route_bank_1.rst), none of them
  run through routing yet. The row memories' clock pins still need a buffer
  of their own.
- The ingress misses setup by 86 ps after placement and by 224 ps with the
  tree, at its root gate's enable. Its wake terms must come from registers
  on the free-running clock. Its global routing overflowed and was stopped.
- The top has not been routed, and its timing waits for the ingress.
- The ingress is over its size bar.
- RTL freeze is not declared, and the ECO revision has not started.
- The items listed in signoff/pending.

## Running it

The project needs the installed `signoff` command (its sign-off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module, the ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and, for the
protocol models only, the Debian package `rumur`. Only a `signoff run`
that ends in SIGNOFF PASS at every level, with the project's own scripts
passing, counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command that CI runs); about an hour from an empty build folder, most of it in mutants and synthesis |
| `make bench` | builds and runs the testbench |
| `make model` | runs the Murphi models (outside CI) |
| `make finish LEVEL=wue_bank` | runs the flow of one level to GDS (stages synth, floorplan, pdn, place, cts, global-route, route, finish) |
| `make views LEVEL=wue_bank` | writes a partition's LEF and its Liberty for each corner |
| `make check-own LEVEL=wue_bank` | the project's own layout checks of one level |
| `make signoff` | rebuilds every level to GDS and runs `signoff` and the own checks (hours) |
| `tests/four_state/run.sh` | four-state check of the control outputs after reset |

doc/flow.rst describes the flow's targets and variables.

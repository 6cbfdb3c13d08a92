# Parotia-WUE

Parotia-WUE is the sparse Adam weight-update engine of one wafer-scale
training tile, in ASAP7 at 900 MHz. It takes four gradient pairs per cycle
from the tile's router, merges duplicate rows of a training step in a
coalescing window, applies the Adam update to the FP32 weight and BF16
moments of each of the tile's 2,048 rows in four banks (sixteen 128 x 64
row macros), and returns every updated weight to tile memory. An APB slave
holds the step parameters and gives indirect access to the rows.

![The bank after routing and its ECO: four row memories at the corners](runs/wue_bank_final_3.png)

The design is **not signed off**. The bank has been taken from RTL to GDS
and through a transition ECO on its routed database, and its sign-off run
passes 26 checks with one short at a row memory's edge left open. The
ingress, now with 16 window entries, is routed to GDS and meets setup and
hold after its ECO, with slow edges left and no sign-off run yet. The top
is routed to GDS on the partitions' final views and misses hold at its
gradient link. The passes, their
failures and what follows are recorded in runs/.

## Targets and measured results

The testbench and mutant figures come from commit `274d656` (16 window
entries and the cases generated for them); the top's line and branch
coverage, 98.6% and 98.7%, from `03989e2`. The bank's
figures come from runs/route_bank_3.rst (flow of commit `48092c5`), the
ingress's from runs/route_ingress_3.rst (RTL of `777520f`, flow of
`93ef1fa`, ECO of `e63aca2`), and the top's from runs/route_top_3.rst (RTL of `777520f`, flow
of `93ef1fa`, ECO of `e63aca2`). A figure that rests on the SRAM's
typical-only model is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full rate, sustained segment | at least 3,990 pairs per 1,000 cycles | 4,000 | testbench `test=workload`, RTL |
| Hot rows in every beat (DR-1) | full rate | 4,000 | testbench `test=hot`, RTL |
| Random rows per bank (DR-5) | reported | 3,210 | testbench `test=random`, RTL |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 19 of 20, bank 26 of 30 / 19 of 20, ingress 29 of 30 / 19 of 20 (cases of `274d656`) | `signoff run --only mutants` |
| Line and branch coverage | 90% | above 98% at every level | `signoff run --only coverage` |
| Bank latency, port to state write | at most 24 cycles, fixed | 22 | testbench assertion |
| Setup at SS, bank, routed | 1.111 ns | +16.1 ps | runs/route_bank_3.rst, sign-off |
| Hold, bank, routed | 5 ps uncertainty | +8.0 ps | runs/route_bank_3.rst, sign-off |
| Max transition, bank | 160 ps | met (5 pins cleared by the ECO) | runs/route_bank_3.rst, sign-off |
| Clock-pin slew at TT, bank | 60 ps | met | sign-off clocks check, `make check-clock-slew` |
| Routing, bank | no violation | 1 short at row memory 1's edge | runs/route_bank_3.rst, sign-off |
| DRC, LVS, IR drop, power, bank | no violation, 0.5% | passed, 16.75 mW | runs/route_bank_3.rst, sign-off |
| Placed setup at SS | within 5% (-55 ps) | bank -4.1 ps, ingress -21.6 ps, top +92.7 ps | runs/route_bank_2.rst, runs/route_ingress_3.rst, runs/route_top_3.rst |
| Setup and hold at SS and FF with the clock tree, ingress | 1.111 ns, 5 ps | +1.1 ps, +13.4 ps | runs/route_ingress_3.rst |
| Global routing overflow, ingress | none | none after 11 rounds; setup -19.7 ps after its repair | runs/route_ingress_3.rst |
| Detailed routing, ingress | no violation | none after 23 passes | runs/route_ingress_3.rst |
| Setup and hold, ingress, routed and extracted | 1.111 ns, 5 ps | +3.8 ps, +1.1 ps after the ECO | runs/route_ingress_3.rst |
| Max transition, ingress | 160 ps | 412 pins over, worst 498.5 ps | runs/route_ingress_3.rst |
| Setup and hold, top, routed and extracted | 1.111 ns, 5 ps | +81.6 ps, +7.6 ps on the ingress's tree-stage views; +18.7 ps, -50.7 ps at FF on its final views | runs/route_top_3.rst |
| Max transition, top, routed | 160 ps | met after the ECO (worst 151 ps) | runs/route_top_3.rst |
| SLVT share | at most 35% of cells | bank 1.4%, ingress 3.5% after placement at 24 entries | `make check-slvt`, runs/place_ingress_6.rst |
| Hold-buffer area, bank | under 10% of cell area | 0.82% (891 buffers) | `make check-hold-area` |
| Scan shift through every chain, bank | every bit after the chain's length | 4 chains passed | `make check-scan` |
| Channels between partitions | at most 12 um | 6.048 and 6.48 um | top floorplan stage |
| Top outline | 3:2 | 433.728 x 289.440 um (1.499), 125,538 um2 | top floorplan stage, runs/route_top_3.rst |
| Cells after synthesis | bank 23,000, ingress 21,000, top's own 9,000 (bars 1.5 times twice that) | bank 55,457, ingress 86,501 at 16 window entries (over its bar), top 13,657 | `make synth` |
| Starting utilization | bank 52%, ingress 54% | 51.9%, 53.8% | floorplan stage |
| Skew through the hierarchy, idle power, flat timing | 100 ps, 15% | not measured (no routed ingress) | |

## What is closed and what is open

Closed:
- The specification (doc/interface.rst), the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the floorplan (doc/floorplan.rst).
- The RTL of every level at full size, and the reference model.
- The top-level testbench, twelve runs bit-exact against the model, and
  the mutant and coverage bars at every level, in CI.
- Two Murphi models (`make model`).
- Constraints for both modes at every level, and the early checks of
  `signoff run --early`.
- The flow from synthesis to GDS (clock tree, global and detailed routing,
  transition and setup ECO, fill, extraction, GDS, views), run to the end on
  the bank with the ECO's transition swaps, before its setup swaps were
  added.
- The project's own checks: scan shift simulation, SLVT share, hold-buffer
  area, clock-pin slew and routing layers (`make check-own`), flat timing,
  skew through the hierarchy and idle power (`make hierarchy-checks`), each
  seen to fail on a bad input.

Open:
- The bank's short at a row memory's edge. The ECO changes no wire,
  because detailed routing run again on the routed database crashed.
- The ingress's slew and sign-off run. At 16 window entries it meets setup
  and hold with its tree, routes without violations, and after its ECO
  meets setup (+3.8 ps) and hold (+1.1 ps) on its routed wires, with its
  GDS written. 412 pins stay over 160 ps of slew, which the ECO's swaps
  cannot cure. It has no sign-off run, and it is over its size bar.
- The top is routed to GDS. On the ingress's tree-stage views it met
  setup, hold and slew after its ECO, but on the ingress's final views it
  misses hold by 50.7 ps at FF where its ports reach the ingress by plain
  wires, because its tree was built on the earlier view. It has no
  sign-off run.
- Flat timing, skew through the hierarchy and idle power wait for the
  routed ingress and top.
- RTL freeze is not declared.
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
| `make finish LEVEL=wue_bank` | runs the flow of one level to GDS (stages synth, floorplan, pdn, place, cts, global-route, route, eco, finish) |
| `make views LEVEL=wue_bank` | writes a partition's LEF and its Liberty for each corner |
| `make check-own LEVEL=wue_bank` | the project's own layout checks of one level |
| `make signoff` | rebuilds every level to GDS and runs `signoff` and the own checks (hours) |
| `tests/four_state/run.sh` | four-state check of the control outputs after reset |

doc/flow.rst describes the flow's targets and variables.

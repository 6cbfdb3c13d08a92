# Parotia-WUE

Parotia-WUE is the sparse Adam weight-update engine of one wafer-scale
training tile, in ASAP7 at 900 MHz. It takes four gradient pairs per cycle
from the tile's router, merges duplicate rows of a training step in a
coalescing window, applies the Adam update to the FP32 weight and BF16
moments of each of the tile's 2,048 rows in four banks (sixteen 128 x 64
row macros), and returns every updated weight to tile memory. An APB slave
holds the step parameters and gives indirect access to the rows.

![The top after placement: ingress column, four banks, north strip](runs/wue_top_place.png)

The design is **not signed off**. It has been synthesized at full size and
every level has been placed. Clock trees, routing, GDS and the
sign-off run of every level are still open.

## Targets and measured results

The testbench and mutant figures come from commit `0bb45c1`. The placement
figures come from the runs named in the table (runs/index.rst), made with
the flow and RTL of commits `84d0455` to `69fef93`; no later change touched
the RTL's function. A figure from a placed database uses ideal clocks and
estimated parasitics, and rests on the SRAM's typical-only model, so it is
an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full rate, sustained segment | at least 3,990 pairs per 1,000 cycles | 4,000 | testbench `test=workload`, RTL |
| Hot rows in every beat (DR-1) | full rate | 4,000 | testbench `test=hot`, RTL |
| Random rows per bank (DR-5) | reported | 3,253 | testbench `test=random`, RTL |
| Mutants caught, all / control | 85% / 70% | top 26 of 30 / 19 of 20, bank 23 of 30, ingress 24 of 30 | `signoff run --only mutants` |
| Line and branch coverage | 90% | top 98.6% / 98.9% | `signoff run --only coverage` |
| Bank latency, port to state write | at most 24 cycles, fixed | 22 | bank unit test |
| Core clock at SS, setup after placement | 1.111 ns, within 5% (-55 ps) at placement | bank -5.1 ps, ingress -439 ps, top +109 ps | runs/place_bank_2.rst, runs/place_ingress_2.rst, runs/place_top_1.rst |
| SLVT share | at most 35% of cells | bank 0.7%, ingress 4.0% after placement | same runs |
| Channels between partitions | at most 12 um | 6.048 and 6.48 um | runs/place_top_1.rst |
| Top outline | 3:2 | 413.856 x 276.480 um (1.497) | runs/place_top_1.rst |
| Cells, ingress | about 21,000 (bar 63,000) | 88,581 | `make synth` |
| Cells, bank | about 23,000 (bar 69,000) | 46,699 | `make synth` |
| Cells, top's own | about 9,000 (bar 27,000) | 9,694 | `make synth` |
| Starting utilization | bank 52%, ingress 54% | 52.0%, 53.8% | floorplan stage |
| Hold, transition, skew, IR drop, idle power | see the specification | not measured yet (no clock tree or routing) | |

## What is closed and what is open

Closed:
- The specification (doc/interface.rst), the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the floorplan (doc/floorplan.rst).
- The RTL of every level at full size, and the reference model.
- The top-level testbench: ten runs pass bit-exact against the model on the
  RTL at every level (`signoff run --only lock,design,bench`).
- Two Murphi models (`make model`), passing in under five minutes each and
  failing on their broken variants (doc/models.rst).
- Constraints for both modes at every level, and the early constraint
  checks of `signoff run --early`.
- Synthesis, floorplan, power grid, scan replacement, placement and scan
  stitching of every level, with the bank's placed timing within 5 ps of
  the period and the top's met.

Open:
- Placed timing of the ingress at SS misses by 439 ps. Its slot reads and the
  window's tag loop need the RTL changes named in runs/place_ingress_2.rst.
- `scan_en` and `test_mode` are not buffered at the top, so about 2,590 pins
  break the 160 ps transition limit after placement.
- The ingress is four times its cell estimate and over its size bar.
- Clock trees, routing, GDS, views for hand-off, the ECO revision and every
  layout and sign-off check that needs them.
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
| `make place LEVEL=wue_bank` | runs the flow of one level through placement |
| `tests/four_state/run.sh` | four-state check of the control outputs after reset |

doc/flow.rst describes the flow's targets and variables.

# Parotia-WUE

Parotia-WUE is the sparse Adam weight-update engine of one wafer-scale
training tile, in ASAP7 at 900 MHz. It takes four gradient pairs per cycle
from the tile's router, merges duplicate rows of a training step in a
coalescing window, applies the Adam update to the FP32 weight and BF16
moments of each of the tile's 2,048 rows in four banks (sixteen 128 x 64
row macros), and returns every updated weight to tile memory. An APB slave
holds the step parameters and gives indirect access to the rows.

![The top after routing: the ingress on the west, four banks to its east](runs/wue_top_final_4.png)

The design is **not signed off**. Every level is routed to GDS and has been
judged by a `signoff run` in both modes. The bank is signed off (SIGNOFF
PASS, 27 checks), its short cleared by a buffering ECO with incremental
routing. The ingress passes 24 checks and fails on 412 slow pins (electrical); it is over its size bar.
The top passes its functional-mode timing and fails on unbuffered ports,
hold in shift mode at its reset synchronizers, scan inputs of the ingress
that differ from the RTL, five power-rail shorts at the partitions' edges,
clock-pin slew and IR drop. Flat timing and skew through the hierarchy
fail. RTL freeze is declared (doc/plan.rst). The passes, their failures
and what follows are recorded in runs/.

## Targets and measured results

The testbench and mutant figures come from commit `274d656` (16 window
entries and the cases generated for them); the top's line and branch
coverage, 98.6% and 98.7%, from `03989e2`. The bank's figures come from
runs/route_bank_4.rst (flow of commit `6a6de17`), the ingress's from
runs/signoff_ingress_1.rst (RTL of `777520f`, flow of `93ef1fa`, ECO of
`e63aca2`), the top's from runs/route_top_4.rst (flow of `274baaa` to
detailed routing, ECO stages of `6a6de17`), and the hierarchy's from the
same final databases. A figure that rests on the SRAM's typical-only model
is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full rate, sustained segment | at least 3,990 pairs per 1,000 cycles | 4,000 | testbench `test=workload`, RTL |
| Hot rows in every beat (DR-1) | full rate | 4,000 | testbench `test=hot`, RTL |
| Random rows per bank (DR-5) | reported | 3,210 | testbench `test=random`, RTL |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 19 of 20, bank 26 of 30 / 19 of 20, ingress 29 of 30 / 19 of 20 (cases of `274d656`) | `signoff run --only mutants` |
| Line and branch coverage | 90% | above 98% at every level | `signoff run --only coverage` |
| Bank latency, port to state write | at most 24 cycles, fixed | 22 | testbench assertion |
| Sign-off run, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/route_bank_4.rst |
| Sign-off run, ingress | SIGNOFF PASS | FAIL: electrical (412 slow pins), record (its `--record` run was killed for memory); size open; 24 checks pass | runs/signoff_ingress_1.rst |
| Sign-off run, top, both modes | SIGNOFF PASS | FAIL: electrical (port buffers), slack (shift-mode hold), equiv and rtl (ingress scan inputs), routing (5 rail shorts), clocks (3 pins), ir (VSS 4.77%), crossings (entries added since, `--only crossings` passes); its drc check had not finished at this landing, so the run has no verdict line and no record row | runs/route_top_4.rst |
| Setup at SS, routed, sign-off | 1.111 ns | bank +15.9 ps, ingress +3.8 ps, top +73.1 ps (flow's extraction) | runs/route_bank_4.rst, runs/signoff_ingress_1.rst, runs/route_top_4.rst |
| Hold, routed, sign-off | 5 ps uncertainty | bank +8.5 ps, ingress +1.1 ps, top functional met, shift -104.3 ps at SS | same |
| Max transition | 160 ps | bank met, ingress 412 pins over (worst 498.5 ps), top met | same |
| Clock-pin slew at TT | 60 ps | bank met; ingress 2 root-buffer inputs over (149.4 ps); top 47 pins over (110.5 ps) | `make check-own`, sign-off clocks check |
| Routing and DRC | no violation | bank clean; ingress clean; top 5 VSS shorts at partition edges | sign-off |
| Placed setup at SS | within 5% (-55 ps) | bank -4.1 ps, ingress -21.6 ps, top +92.7 ps | runs/route_bank_2.rst, runs/route_ingress_3.rst, runs/route_top_3.rst |
| Power, sign-off | reported | bank 16.75 mW, ingress 3.10 mW | sign-off power check |
| IR drop | 2.5% | bank and ingress pass; top VSS 4.77% | sign-off ir check |
| SLVT share | at most 35% of cells | bank 1.4%, ingress 4.3%, top 0.5% | `make check-slvt` |
| Hold-buffer area | under 10% of cell area | bank 0.82%, ingress 0.95%, top 3.06% | `make check-hold-area` |
| Scan shift through every chain | every bit after the chain's length | bank 4, ingress 4, top 5 chains passed | `make check-scan` |
| Skew through the hierarchy | 100 ps | 197.3 ps at SS (banks 569 to 669 ps mean, ingress 727 ps, top 687 ps) | `make hierarchy-checks` |
| Flat timing, SS and FF, func and shift | no negative slack | setup met in all four; hold -20.1 ps at FF func, -15.4 ps at SS func, -104 ps at SS shift | `make hierarchy-checks` |
| Standard-cell idle power | 15% of full load | 5.877 mW idle against 271.0 mW sustained, 2.2% | `make hierarchy-checks` |
| Channels between partitions | at most 12 um | 6.048 and 6.48 um | top floorplan stage |
| Top outline | 3:2 | 433.728 x 289.440 um (1.499), 125,538 um2 | top floorplan stage |
| Cells after synthesis | bank 23,000, ingress 21,000, top's own 9,000 (bars 1.5 times twice that) | bank 55,457, ingress 86,501 at 16 window entries (over its bar), top 13,657 | `make synth` |
| Starting utilization | bank 52%, ingress 54% | 51.9%, 53.8% | floorplan stage |

## What is closed and what is open

Closed:
- The specification (doc/interface.rst), the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the floorplan (doc/floorplan.rst).
- The RTL of every level at full size, and the reference model. RTL freeze
  is declared at commit `777520f` (doc/plan.rst, RTL freeze).
- The top-level testbench, twelve runs bit-exact against the model, and
  the mutant and coverage bars at every level, in CI.
- Two Murphi models (`make model`).
- Constraints for both modes at every level, and the early checks of
  `signoff run --early`.
- The flow from synthesis to GDS (clock tree, global and detailed routing,
  swap ECO, buffering and hold ECO with incremental routing, fill,
  extraction, GDS, views).
- Every level routed to GDS and judged by one `signoff run` in both
  modes; the own checks at every level; flat timing, skew through the
  hierarchy and idle power on the final databases (runs/route_top_4.rst
  names which bank each session read).
- The bank: SIGNOFF PASS on its GDS (runs/route_bank_4.rst).
- Idle power: 2.2% of sustained load.
- The project's own checks: scan shift simulation, SLVT share, hold-buffer
  area, clock-pin slew and routing layers (`make check-own`), flat timing,
  skew through the hierarchy and idle power (`make hierarchy-checks`), each
  seen to fail on a bad input.

Open (each with its figure in signoff/pending):
- Ingress: 412 slow pins. The buffering ECO could not route the ingress
  incrementally (runs/eco_route_1.rst); they need a slew margin at global
  routing and a full detailed routing (3 h 37 min alone). Two root-buffer
  inputs over 60 ps at TT on the clk port's 113 um wire. Over its size bar.
- Top: plain feed-through ports (electrical), hold in shift mode at the
  reset synchronizers (the flow reads both modes' SDCs in one session),
  the ingress's scan inputs (equiv, rtl), VSS rail shorts at the
  partitions' north edges (routing), clock-pin slew, VSS drop. They need
  the top run again from its floorplan (rows for port buffers, rails
  clear of the partitions), with each mode's hold repair in a session of
  its own.
- Skew through the hierarchy (197.3 ps): the top's tree does not balance
  the partitions' insertion delays; flat hold at the gradient link and the
  scan and reset inputs.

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
| `make finish LEVEL=wue_bank` | runs the flow of one level to GDS (stages synth, floorplan, pdn, place, cts, global-route, route, eco, eco-route, finish) |
| `make views LEVEL=wue_bank` | writes a partition's LEF and its Liberty for each corner |
| `make check-own LEVEL=wue_bank` | the project's own layout checks of one level |
| `make signoff` | rebuilds every level to GDS and runs `signoff` and the own checks (hours) |
| `tests/four_state/run.sh` | four-state check of the control outputs after reset |

doc/flow.rst describes the flow's targets and variables.

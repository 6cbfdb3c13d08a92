# Parotia-WUE

Parotia-WUE is the sparse Adam weight-update engine of one wafer-scale
training tile, in ASAP7 at 900 MHz. It takes four gradient pairs per cycle
from the tile's router, merges duplicate rows of a training step in a
coalescing window, applies the Adam update to the FP32 weight and BF16
moments of each of the tile's 2,048 rows in four banks (sixteen 128 x 64
row macros), and returns every updated weight to tile memory. An APB slave
holds the step parameters and gives indirect access to the rows.

![The top after routing: the ingress on the west behind its port channel, four banks to its east](runs/wue_top_final_7.png)

The design is **not signed off**. Every level is routed to GDS and has been
judged by a `signoff run` in both modes. The bank is signed off (SIGNOFF
PASS, 27 checks) on a database that the committed flow builds from an
empty build folder (runs/route_bank_5.rst). The ingress, through the
buffering ECO with its slow nets split (runs/eco_route_4.rst), is SIGNOFF
OPEN with 24 checks passing, electrical and DR-9 among them; it is open
on clock-pin slew at four registers (84.6 ps at TT against 60 ps) and on
its size bar. The top, built again on the current views of both
partitions (runs/route_top_8.rst), passes every check that judges it,
28 in all; its verdict is SIGNOFF OPEN only because the ingress's is.
Flat timing of the whole hierarchy passes at SS and FF in both modes,
skew through it reads 82.1 ps and idle power 2.3% of the sustained
load. RTL freeze is declared (doc/plan.rst). The passes, their
failures and what follows are recorded in runs/.

## Targets and measured results

The testbench and mutant figures come from commit `274d656` (16 window
entries and the cases generated for them); the top's line and branch
coverage, 98.6% and 98.7%, from `03989e2`. The bank's figures come from
runs/route_bank_5.rst (RTL of `777520f`, flow of `a580c17`, from
synthesis in an empty build folder), the ingress's from
runs/eco_route_4.rst (RTL of `777520f`, flow of `a580c17`: synthesis to
the swap ECO from an empty build folder as in runs/route_ingress_5.rst,
then the buffering ECO of `ca842af`), the top's from runs/route_top_8.rst (flow of `a580c17`, from its
floorplan on the views of those two runs; its synthesis, unchanged in
its inputs, from the build before), and the hierarchy's from the final
databases of those three runs. The databases of all three levels are
those that the committed flow builds. A figure that rests on the SRAM's
typical-only model is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full rate, sustained segment | at least 3,990 pairs per 1,000 cycles | 4,000 | testbench `test=workload`, RTL |
| Hot rows in every beat (DR-1) | full rate | 4,000 | testbench `test=hot`, RTL |
| Random rows per bank (DR-5) | reported | 3,210 | testbench `test=random`, RTL |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 19 of 20, bank 26 of 30 / 19 of 20, ingress 29 of 30 / 19 of 20 (cases of `274d656`) | `signoff run --only mutants` |
| Line and branch coverage | 90% | above 98% at every level | `signoff run --only coverage` |
| Bank latency, port to state write | at most 24 cycles, fixed | 22 | testbench assertion |
| Sign-off run, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/route_bank_5.rst |
| Sign-off run, ingress | SIGNOFF PASS | SIGNOFF OPEN: clocks (clock-pin slew 84.6 ps at TT on 4 registers) and size open, 24 checks pass, electrical among them | runs/eco_route_4.rst |
| Sign-off run, top, both modes | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, among them electrical, drc, slack, equiv, routing, clocks, ir, lvs, gatesim and mutants; levels open on the ingress's record | runs/route_top_8.rst |
| Setup at SS, routed, sign-off | 1.111 ns | bank +14.0 ps, ingress +2.2 ps, top +26.6 ps | runs/route_bank_5.rst, runs/eco_route_4.rst, runs/route_top_8.rst |
| Hold, routed, sign-off | 5 ps uncertainty | bank +8.3 ps, ingress +6.3 ps, top +10.2 ps (both modes) | same |
| Max transition | 160 ps | bank, ingress and top met (ingress: 34 pins over at SS before the buffering ECO, runs/route_ingress_5.rst) | same |
| Port registers to the mean clock arrival (DR-9) | 55.6 ps | met at every level (ingress: 1 of 329 over, 56.4 ps, before the buffering ECO) | sign-off clocks check, same runs |
| Clock-pin slew at TT | 60 ps | bank met (60.0 ps); ingress 6 of 11,791 pins over, worst 84.6 ps (40.6 ps before the buffering ECO); top met (59.2 ps, runs/route_top_8.rst) | `make check-own`, sign-off clocks check |
| Routing and DRC | no violation | bank clean (runs/route_bank_5.rst); ingress clean; top clean on the capped via stacks (runs/route_top_8.rst; 1,134 M6.W.2 markers on the earlier grid, runs/route_top_5.rst) | sign-off |
| Placed setup at SS | within 5% (-55 ps) | bank -4.1 ps, ingress -14.6 ps, top +8.9 ps | runs/route_bank_2.rst (repeated in runs/route_bank_5.rst), runs/route_ingress_5.rst, runs/route_top_8.rst |
| Power, sign-off | reported | bank 16.75 mW, ingress 3.39 mW (runs/eco_route_4.rst), top 75.34 mW (partitions counted with their own runs, runs/route_top_8.rst) | sign-off power check |
| IR drop | 2.5% | bank and ingress pass; top 1.48% (runs/route_top_8.rst; VDD 1.48% and VSS 1.45% on the same grid in runs/route_top_7.rst) | sign-off ir check |
| SLVT share | at most 35% of cells | bank 1.4%, ingress 4.8%, top 0.6% | `make check-slvt` |
| Hold-buffer area | under 10% of cell area | bank 0.82%, ingress 0.81%, top 1.69% | `make check-hold-area` |
| Scan shift through every chain | every bit after the chain's length | bank 4, ingress 4, top 5 chains passed | `make check-scan` |
| Skew through the hierarchy | 100 ps | 82.1 ps at SS (runs/route_top_8.rst) | `make hierarchy-skew` |
| Flat timing, SS and FF, func and shift | no negative slack | met in all four (runs/route_top_8.rst); worst setup +2.2 ps (SS func, inside the ingress), worst hold +6.3 ps (FF func) | `make flat-timing` |
| Standard-cell idle power | 15% of full load | 6.230 mW idle against 271.7 mW sustained, 2.3% (runs/route_top_8.rst) | `make idle-power` |
| Channels between partitions | at most 12 um | 6.048 and 6.48 um, and a 6.048 um port channel west of the ingress | top floorplan stage |
| Top outline | 3:2 | 439.776 x 293.760 um (1.497), 129,189 um2 | top floorplan stage |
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
  swap ECO, buffering and hold ECO with incremental routing in rounds,
  fill, extraction, GDS, views).
- Every level routed to GDS and judged by one `signoff run` in both
  modes, each with its row in runs/signoff.csv; the own checks at every
  level; flat timing, skew through the hierarchy and idle power on the
  final databases.
- The bank: SIGNOFF PASS on its GDS (runs/route_bank_5.rst), rebuilt
  from synthesis in an empty build folder by the committed flow. Its
  router's M4 short at row memory 1, which four ECO rounds of that net
  alone had kept, cleared when the ECO routed the violation's neighbours
  within 2 um again too.
- The ingress's slow pins and DR-9 (runs/eco_route_4.rst): the buffering
  ECO now splits a slow net that no size mends with a buffer halfway,
  and the ingress takes the stage again. No pin is over 160 ps (34
  before) and every port register is within the DR-9 bar.
- The top, built on the current partition views: every check that
  judges it passes, 28 in all, among them electrical, drc, slack in both
  modes, equivalence, routing, clocks, IR drop, crossings, LVS and
  gate-level simulation (runs/route_top_8.rst); own checks pass. The buffering ECO
  judges in each round after the first the nets that the round before it
  made, on their extracted wires.
- The buffering ECO stage keeps every unchanged wire: ending incremental
  global routing had destroyed the wires of every net that the repairs
  touched (runs/eco_route_2.rst).
- Flat timing in both modes at SS and FF, skew through the hierarchy
  (82.1 ps) and idle power (2.3%), on the final databases of all three
  levels (runs/route_top_8.rst).
- Clock-pin slew (DR-8) at the bank and the top: the clock tree stage
  buffers a partition's clock port wire (the ingress read 149.4 ps before
  that wire was buffered and 40.6 ps after, runs/route_ingress_5.rst).
- The project's own checks: scan shift simulation, SLVT share, hold-buffer
  area, clock-pin slew and routing layers (`make check-own`), flat timing,
  skew through the hierarchy and idle power (`make hierarchy-checks`), each
  seen to fail on a bad input.

Open (each with its figure in signoff/pending):
- Ingress, clock-pin slew (DR-8): four linger registers read 84.6 ps at
  TT (6 of 11,791 clock pins over 60 ps in `make check-own`). The
  buffering ECO hung two delay buffers of early port registers on the
  tree net that drives them, a BUFx12 net 70 um long; the net was routed
  again, with guides on M1 to M3 only and 84 wire segments on each of M2
  and M3 (12 and 13 on an unchanged net of the same level), and in the
  trial's extraction its resistance doubled (runs/eco_route_4.rst; the
  trial of runs/eco_route_3.rst had the same cause, not a neighbour's
  reroute as first thought). The tree's non-default rules widen spacing,
  not width, so they would not mend it. Next: the clock tree stage
  delays every port cone register before routing, and the ECO hangs its
  delay buffers off leaf nets only.
- Ingress: over its size bar.
- Top: its verdict (SIGNOFF OPEN, levels) follows the ingress's
  (runs/route_top_8.rst).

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

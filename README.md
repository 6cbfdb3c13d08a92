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
PASS, 27 checks). The top passes every check that judges it, 28 in all
(runs/route_top_7.rst); its verdict is SIGNOFF OPEN only because the
ingress's is. The ingress, routed again from a new clock tree
(runs/route_ingress_4.rst), passes 23 checks and its own checks, clock-pin
slew among them; its sign-off run fails on 14 port registers 58.4 ps
before the mean clock arrival (DR-9) and is open on 236 slow pins and on
its size bar. Its next clock tree delays early port registers
(runs/cts_ingress_3.rst). Flat timing of the whole hierarchy and skew
through it (85.8 ps) pass on the top of runs/route_top_7.rst, which was
built on the ingress's earlier views. RTL freeze is declared
(doc/plan.rst). The passes, their failures and what follows are recorded
in runs/.

## Targets and measured results

The testbench and mutant figures come from commit `274d656` (16 window
entries and the cases generated for them); the top's line and branch
coverage, 98.6% and 98.7%, from `03989e2`. The bank's figures come from
runs/route_bank_4.rst (flow of commit `6a6de17`), the ingress's from
runs/route_ingress_4.rst (RTL of `777520f`, placement of the flow of
`64d7bea`, the later stages of `5633390`), the top's from runs/route_top_7.rst (power grid of `b7e1e84`,
the rest of the flow to the swap ECO as in runs/route_top_5.rst, the
buffering ECO's first round of `d7eb69d`, its later rounds of `6be91eb`
and `6f726bd`), and the hierarchy's from the final databases named in
each row. The top of runs/route_top_7.rst was built on the views of the
ingress of runs/route_ingress_3.rst, not on those of
runs/route_ingress_4.rst. The databases were made by the flow of their
own commits; the flow has changed since in the order of the mode reads,
the finish stage's port-name step, the test-control values that clock
trees are built with, the ECO's rounds, and, for the ingress only, the
delayed port registers and the crowded area kept back at global routing,
so `make` would run them again from their placement stage. A figure that rests on
the SRAM's typical-only model is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full rate, sustained segment | at least 3,990 pairs per 1,000 cycles | 4,000 | testbench `test=workload`, RTL |
| Hot rows in every beat (DR-1) | full rate | 4,000 | testbench `test=hot`, RTL |
| Random rows per bank (DR-5) | reported | 3,210 | testbench `test=random`, RTL |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 19 of 20, bank 26 of 30 / 19 of 20, ingress 29 of 30 / 19 of 20 (cases of `274d656`) | `signoff run --only mutants` |
| Line and branch coverage | 90% | above 98% at every level | `signoff run --only coverage` |
| Bank latency, port to state write | at most 24 cycles, fixed | 22 | testbench assertion |
| Sign-off run, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/route_bank_4.rst |
| Sign-off run, ingress | SIGNOFF PASS | SIGNOFF FAIL: clocks (DR-9, 14 port registers up to 58.4 ps early) fails, electrical (236 slow pins) and size open, 23 checks pass | runs/route_ingress_4.rst |
| Sign-off run, top, both modes | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, among them electrical, drc, slack, equiv, routing, clocks, ir, lvs, gatesim and mutants; levels open on the ingress's record | runs/route_top_7.rst |
| Setup at SS, routed, sign-off | 1.111 ns | bank +15.9 ps, ingress +5.7 ps, top +56.0 ps | runs/route_bank_4.rst, runs/route_ingress_4.rst, runs/route_top_7.rst |
| Hold, routed, sign-off | 5 ps uncertainty | bank +8.5 ps, ingress +4.8 ps, top +11.6 ps (both modes) | same |
| Max transition | 160 ps | bank met, ingress 236 pins over at SS (worst 867.9 ps), top met | same |
| Port registers to the mean clock arrival (DR-9) | 55.6 ps | bank and top met; ingress 14 of 332 over, 58.4 ps at worst | sign-off clocks check, same runs |
| Clock-pin slew at TT | 60 ps | bank met; ingress met (45.4 ps, runs/route_ingress_4.rst); top met (48.6 ps, runs/route_top_7.rst) | `make check-own`, sign-off clocks check |
| Routing and DRC | no violation | bank clean; ingress clean; top clean on the capped via stacks (runs/route_top_7.rst; 1,134 M6.W.2 markers on the earlier grid, runs/route_top_5.rst) | sign-off |
| Placed setup at SS | within 5% (-55 ps) | bank -4.1 ps, ingress -21.6 ps, top +7.6 ps | runs/route_bank_2.rst, runs/route_ingress_3.rst (same placement as runs/route_ingress_4.rst), runs/route_top_6.rst (same placement as runs/route_top_7.rst) |
| Power, sign-off | reported | bank 16.75 mW, ingress 3.11 mW, top 75.13 mW (partitions counted with their own runs, runs/route_top_7.rst) | sign-off power check |
| IR drop | 2.5% | bank and ingress pass; top VDD 1.48%, VSS 1.45% on the capped via stacks (1.32% and 1.28% before) | sign-off ir check, runs/route_top_7.rst |
| SLVT share | at most 35% of cells | bank 1.4%, ingress 4.2%, top 0.6% | `make check-slvt` |
| Hold-buffer area | under 10% of cell area | bank 0.82%, ingress 0.79%, top 1.44% | `make check-hold-area` |
| Scan shift through every chain | every bit after the chain's length | bank 4, ingress 4, top 5 chains passed | `make check-scan` |
| Skew through the hierarchy | 100 ps | 85.8 ps at SS (top of runs/route_top_7.rst, ingress of runs/route_ingress_3.rst) | `make hierarchy-skew` |
| Flat timing, SS and FF, func and shift | no negative slack | met in all four on the top of runs/route_top_7.rst with the ingress of runs/route_ingress_3.rst; worst setup +3.8 ps (SS func), worst hold +1.1 ps (FF func) | `make flat-timing` |
| Standard-cell idle power | 15% of full load | 6.034 mW idle against 271.2 mW sustained, 2.2% (top of runs/route_top_7.rst, ingress of runs/route_ingress_3.rst) | `make idle-power` |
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
- The bank: SIGNOFF PASS on its GDS (runs/route_bank_4.rst).
- The top: every check that judges it passes, 28 in all, among them
  electrical, drc on the capped via stacks, slack in both modes,
  equivalence, routing, clocks, IR drop, crossings, LVS and gate-level
  simulation (runs/route_top_7.rst); own checks pass. The buffering ECO
  judges in each round after the first the nets that the round before it
  made, on their extracted wires.
- The buffering ECO stage keeps every unchanged wire: ending incremental
  global routing had destroyed the wires of every net that the repairs
  touched (runs/eco_route_2.rst).
- Flat timing in both modes at SS and FF, and skew through the hierarchy
  (85.8 ps), on the top of runs/route_top_7.rst.
- Clock-pin slew at every level (DR-8): the clock tree stage buffers a
  partition's clock port wire; the ingress reads 45.4 ps at TT at worst
  (runs/route_ingress_4.rst, 149.4 ps before).
- The project's own checks: scan shift simulation, SLVT share, hold-buffer
  area, clock-pin slew and routing layers (`make check-own`), flat timing,
  skew through the hierarchy and idle power (`make hierarchy-checks`), each
  seen to fail on a bad input.

Open (each with its figure in signoff/pending):
- Ingress, slew: 236 pins over 160 ps at SS (worst 867.9 ps) on placement
  repeaters' nets that the detailed router led 3.8 to 4.2 times their
  pins' distance through a crowded area (x 40 to 80 um, y 150 to 205 um),
  where global routing had taken them as short wires, so no repair saw
  them (runs/route_ingress_4.rst). Keeping more of M2 and M3 back there
  at global routing, at two settings, left overflow after 50 extra
  rounds; the area is to be placed at a lower density instead, which has
  been tried to placement only (runs/cts_ingress_3.rst).
- Ingress, DR-9: 14 of 332 port registers up to 58.4 ps before the mean
  clock arrival, against 55.6 ps (sign-off clocks check fails). The clock
  tree stage now delays early port registers: 138 buffers, all 326 port
  registers it finds within 40 ps of the mean on its estimate
  (runs/cts_ingress_3.rst); that tree is not routed yet.
- Ingress: over its size bar.
- Top: its verdict follows the ingress's. It was built on the ingress's
  earlier views; once the ingress is routed from its new tree, the top's
  stages from its floorplan and its sign-off run must follow on the new
  views, and so must flat timing, skew and idle power.
- The bank's final database comes from the flow of `6a6de17`. A rebuild
  from the committed flow (placed -4.12 ps, tree -67.04 ps, as before)
  ended detailed routing with one short against a row macro on M4, and
  its buffering ECO's first round, which routes that net again, had not
  ended when these figures were taken; it has no run record.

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

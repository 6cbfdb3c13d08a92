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
ingress's is. The ingress, rebuilt from synthesis with its crowded area
placed at 45% (runs/route_ingress_5.rst), passes 23 checks and its own
checks; its sign-off run fails on one port register 56.4 ps before the
mean clock arrival (DR-9, 55.6 ps) and is open on 34 slow pins (236
before) and on its size bar. Flat timing of the whole hierarchy and skew
through it (85.8 ps) pass on the top of runs/route_top_7.rst, which was
built on the ingress's earlier views. RTL freeze is declared
(doc/plan.rst). The passes, their failures and what follows are recorded
in runs/.

## Targets and measured results

The testbench and mutant figures come from commit `274d656` (16 window
entries and the cases generated for them); the top's line and branch
coverage, 98.6% and 98.7%, from `03989e2`. The bank's figures come from
runs/route_bank_4.rst (flow of commit `6a6de17`), the ingress's from
runs/route_ingress_5.rst (RTL of `777520f`, flow of `f1a26cf`, from
synthesis in an empty build folder), the top's from runs/route_top_7.rst (power grid of `b7e1e84`,
the rest of the flow to the swap ECO as in runs/route_top_5.rst, the
buffering ECO's first round of `d7eb69d`, its later rounds of `6be91eb`
and `6f726bd`), and the hierarchy's from the final databases named in
each row. The top of runs/route_top_7.rst was built on the views of the
ingress of runs/route_ingress_3.rst, not on those of
runs/route_ingress_5.rst. The databases were made by the flow of their
own commits. For the bank and the top the flow has changed since in the
order of the mode reads, the finish stage's port-name step, the
test-control values that clock trees are built with and the ECO's
rounds, so `make` would run them again from their placement stage; a
rebuild of the bank from the committed flow repeated its placement, tree
and global-routing figures to the picosecond. For the ingress, the
port-register step has since moved to a file of its own, unchanged in
what it does, so `make` would run it again from its tree stage. A figure
that rests on the SRAM's typical-only model is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full rate, sustained segment | at least 3,990 pairs per 1,000 cycles | 4,000 | testbench `test=workload`, RTL |
| Hot rows in every beat (DR-1) | full rate | 4,000 | testbench `test=hot`, RTL |
| Random rows per bank (DR-5) | reported | 3,210 | testbench `test=random`, RTL |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 19 of 20, bank 26 of 30 / 19 of 20, ingress 29 of 30 / 19 of 20 (cases of `274d656`) | `signoff run --only mutants` |
| Line and branch coverage | 90% | above 98% at every level | `signoff run --only coverage` |
| Bank latency, port to state write | at most 24 cycles, fixed | 22 | testbench assertion |
| Sign-off run, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/route_bank_4.rst |
| Sign-off run, ingress | SIGNOFF PASS | SIGNOFF FAIL: clocks (DR-9, 1 of 329 port registers 56.4 ps early) fails, electrical (34 slow pins) and size open, 23 checks pass | runs/route_ingress_5.rst |
| Sign-off run, top, both modes | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, among them electrical, drc, slack, equiv, routing, clocks, ir, lvs, gatesim and mutants; levels open on the ingress's record | runs/route_top_7.rst |
| Setup at SS, routed, sign-off | 1.111 ns | bank +15.9 ps, ingress +6.4 ps, top +56.0 ps | runs/route_bank_4.rst, runs/route_ingress_5.rst, runs/route_top_7.rst |
| Hold, routed, sign-off | 5 ps uncertainty | bank +8.5 ps, ingress +8.1 ps, top +11.6 ps (both modes) | same |
| Max transition | 160 ps | bank met, ingress 34 pins over at SS (worst 369.9 ps), top met | same |
| Port registers to the mean clock arrival (DR-9) | 55.6 ps | bank and top met; ingress 1 of 329 over, 56.4 ps | sign-off clocks check, same runs |
| Clock-pin slew at TT | 60 ps | bank met; ingress met (40.6 ps, runs/route_ingress_5.rst); top met (48.6 ps, runs/route_top_7.rst) | `make check-own`, sign-off clocks check |
| Routing and DRC | no violation | bank clean; ingress clean; top clean on the capped via stacks (runs/route_top_7.rst; 1,134 M6.W.2 markers on the earlier grid, runs/route_top_5.rst) | sign-off |
| Placed setup at SS | within 5% (-55 ps) | bank -4.1 ps, ingress -14.6 ps, top +7.6 ps | runs/route_bank_2.rst, runs/route_ingress_5.rst, runs/route_top_6.rst (same placement as runs/route_top_7.rst) |
| Power, sign-off | reported | bank 16.75 mW, ingress 3.36 mW (runs/route_ingress_5.rst), top 75.13 mW (partitions counted with their own runs, runs/route_top_7.rst) | sign-off power check |
| IR drop | 2.5% | bank and ingress pass; top VDD 1.48%, VSS 1.45% on the capped via stacks (1.32% and 1.28% before) | sign-off ir check, runs/route_top_7.rst |
| SLVT share | at most 35% of cells | bank 1.4%, ingress 4.8%, top 0.6% | `make check-slvt` |
| Hold-buffer area | under 10% of cell area | bank 0.82%, ingress 0.81%, top 1.44% | `make check-hold-area` |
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
  partition's clock port wire; the ingress reads 40.6 ps at TT at worst
  (runs/route_ingress_5.rst; 149.4 ps before that wire was buffered).
- The project's own checks: scan shift simulation, SLVT share, hold-buffer
  area, clock-pin slew and routing layers (`make check-own`), flat timing,
  skew through the hierarchy and idle power (`make hierarchy-checks`), each
  seen to fail on a bad input.

Open (each with its figure in signoff/pending):
- Ingress, slew: 34 pins over 160 ps at SS (worst 369.9 ps), on
  placement repeaters' nets with one or few loads 45 to 75 um away in and
  beside its crowded area (runs/route_ingress_5.rst; 236 pins and
  867.9 ps before the area was placed at 45%). The swap ECO has already
  made their drivers SLVT; a larger driver or a repeater needs the
  buffering ECO with incremental routing, which the ingress skips. A
  trial of that stage on this database, with two rounds and its own
  sign-off run (runs/eco_route_3.rst), met DR-9 and took the slow pins to
  17 (worst 327.8 ps), but broke clock-pin slew on four registers
  (84.6 ps at TT) where it routed a net of the clock tree again; the
  settings keep the ingress off that stage until it keeps tree nets as
  they were, and until a slow wire that no size mends gets a repeater
  halfway along.
- Ingress, DR-9: 1 of 329 port registers 56.4 ps before the mean clock
  arrival, against 55.6 ps (sign-off clocks check fails). The clock tree
  stage takes one register a port, the far end of its worst path, and
  this register (u_link.input_first) is not one of them; the buffering
  ECO takes every register of each port's cone, which gives the
  sign-off's 329, and met DR-9 in the trial above.
- Ingress: over its size bar.
- Top: its verdict follows the ingress's. It was built on the views of
  runs/route_ingress_3.rst; its stages from its floorplan and its sign-off
  run must follow on the ingress's next views, and so must flat timing,
  skew and idle power.
- The bank's final database comes from the flow of `6a6de17`. A rebuild
  from the committed flow repeated its placement (-4.12 ps), tree
  (-67.04 ps), global routing (-22.80 ps) and detailed routing (one short
  against row memory 1 on M4) to the figure; each of its buffering ECO's
  four rounds routed that net again for 50 passes and ended with the
  short in place (one start of the second round was lost when its script
  was edited while it ran). Its final database, GDS and views were
  written, and a sign-off run on it without ``--record``
  (build/signoff/wue_bank_6) gave SIGNOFF FAIL with 27 checks passed and
  routing failed on that one short alone ("fail rules/Short/M4: 1 ...
  inst:g_macro[1].u_sram.u_macro and net11177 at 10.364 83.916 um");
  setup +13.7 ps, hold +8.3 ps, 16.75 mW. The bank's signed-off
  database stays that of runs/route_bank_4.rst; the rebuild has no run
  record of its own.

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

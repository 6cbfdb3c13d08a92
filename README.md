# Parotia-WUE

Parotia-WUE is the sparse Adam weight-update engine of one wafer-scale
training tile, in ASAP7 at 900 MHz. It takes four gradient pairs per cycle
from the tile's router, merges duplicate rows of a training step in a
coalescing window, applies the Adam update to the FP32 weight and BF16
moments of each of the tile's 2,048 rows in four banks (sixteen 128 x 64
row macros), and returns every updated weight to tile memory. An APB slave
holds the step parameters and gives indirect access to the rows.

![The top after routing: the ingress on the west behind its port channel, four banks to its east](runs/wue_top_final_9.png)

The design is **not signed off**. Two revisions are delivered from one
checkout: the base revision, closed with 5 ps of hold uncertainty and a
160 ps transition limit, and the ECO revision, a hold and transition ECO
on each routed database of the base revision with 10 ps and 120 ps
(doc/flow.rst, ECO revision).

In the base revision, every level is built by the committed flow from an
empty build folder. The bank is signed off (SIGNOFF PASS, 27 checks,
runs/route_bank_6.rst). The ingress is SIGNOFF OPEN on clock-pin slew at
four registers (84.6 ps at TT against 60 ps) and on its size bar
(runs/route_ingress_6.rst). The top, laid out on the RTL of commit
`0b8f5f8`, is SIGNOFF OPEN only on the ingress's verdict: every check that judges the top passes
(runs/route_top_9.rst). In the ECO revision, the bank is signed off
(SIGNOFF PASS, 29 checks, runs/eco_revision_bank_2.rst): 104 drivers
swapped to SLVT, 25 cells added and 3 moved, setup +12.4 ps and hold
+8.2 ps against 10 ps of uncertainty. The ingress's ECO revision is not
built: the router of its first buffering round has not ended within a
session in six builds, and in the last it stood at 21 violations in eight
spots of one box of pin-dense logic after 43 passes
(runs/eco_revision_ingress_1.rst to runs/eco_revision_ingress_6.rst).
The top's ECO revision needs the ingress's and is not built either. RTL
freeze is declared (doc/plan.rst). The passes, their failures and what
follows are recorded in runs/.

## Targets and measured results

The testbench and mutant figures come from commit `0b8f5f8` (the top's
mutants and coverage from its `signoff run --only
lock,design,bench,mutants,coverage`; the partitions' mutants from commit
`274d656`, whose RTL they share). The bank's base-revision figures come
from runs/route_bank_6.rst and the ingress's from runs/route_ingress_6.rst
(RTL of `777520f`, flow of `5d33f4e`, from synthesis in an empty build
folder; the ingress's figures are those of runs/eco_route_4.rst), and the
bank's ECO revision from runs/eco_revision_bank_2.rst (flow of `40de834`
on the database of runs/route_bank_6.rst). The top's and the hierarchy's
figures come from runs/route_top_9.rst (RTL of `0b8f5f8`, flow of
`fda767d`, on the two partitions' databases above). Every level's
buffering ECO rounds read a script changed at `e7d1213` (the neighbour
rule became a setting, unchanged at 0.3 um outside the ingress's ECO
revision) and again at `c851190` (a bound on the router's passes, set
only in the ingress's ECO revision), so a build from this checkout runs
the rounds of every level's base revision and of the bank's ECO revision
again; their figures come from databases built before those changes. The
start of the ECO revision (`flow/eco_start.tcl`) gained a setting for the
ingress after the bank's ECO revision was built; run again on the bank,
it wrote a database with the same SHA-256 as before
(runs/eco_revision_bank_2.rst). A figure that rests on the SRAM's typical-only
model is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full rate, sustained segment | at least 3,990 pairs per 1,000 cycles | 4,000 | testbench `test=workload`, RTL |
| Hot rows in every beat (DR-1) | full rate | 4,000 | testbench `test=hot`, RTL |
| Random rows per bank (DR-5) | reported | 3,210 | testbench `test=random`, RTL |
| Mutants caught, all / control | 85% / 70% | top 28 of 30 / 19 of 20 (`0b8f5f8`), bank 26 of 30 / 19 of 20, ingress 29 of 30 / 19 of 20 (`274d656`) | `signoff run --only mutants` |
| Line and branch coverage | 90% | above 98% at every level (top 98.6% and 98.7% at `0b8f5f8`) | `signoff run --only coverage` |
| Bank latency, port to state write | at most 24 cycles, fixed | 22 | testbench assertion |
| Sign-off run, bank | SIGNOFF PASS | SIGNOFF PASS, 27 checks | runs/route_bank_6.rst |
| Sign-off run, ingress | SIGNOFF PASS | SIGNOFF OPEN: clocks (clock-pin slew 84.6 ps at TT on 4 registers) and size open, 24 checks pass, electrical among them | runs/route_ingress_6.rst |
| Sign-off run, top, both modes | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, levels open on the ingress's record | runs/route_top_9.rst |
| Setup at SS, routed, sign-off | 1.111 ns | bank +14.0 ps, ingress +2.2 ps, top +48.7 ps | runs/route_bank_6.rst, runs/route_ingress_6.rst, runs/route_top_9.rst |
| Hold, routed, sign-off | 5 ps uncertainty | bank +8.3 ps, ingress +6.3 ps, top +7.5 ps (both modes) | same |
| Max transition | 160 ps | bank, ingress and top met (ingress: 34 pins over at SS before the buffering ECO, runs/route_ingress_5.rst) | same |
| Port registers to the mean clock arrival (DR-9) | 55.6 ps | met at every level (ingress: 1 of 329 over, 56.4 ps, before the buffering ECO) | sign-off clocks check, same runs |
| Clock-pin slew at TT | 60 ps | bank met (60.0 ps); ingress 6 of 11,791 pins over, worst 84.6 ps (40.6 ps before the buffering ECO); top met (51.5 ps at every clock-tree pin, 37.4 ps at register clock pins in sign-off, after the clock leaf ECO; 93.5 ps before it, runs/route_top_9.rst) | `make check-own`, sign-off clocks check |
| Routing and DRC | no violation | bank clean (runs/route_bank_6.rst); ingress clean (runs/route_ingress_6.rst); top clean (runs/route_top_9.rst) | sign-off |
| Placed setup at SS | within 5% (-55 ps) | bank -4.1 ps, ingress -14.6 ps, top +5.1 ps | runs/route_bank_6.rst, runs/route_ingress_6.rst, runs/route_top_9.rst |
| Power, sign-off | reported | bank 16.75 mW, ingress 3.39 mW, top 75.29 mW (partitions counted with their own runs) | sign-off power check, same runs |
| IR drop | 2.5% | bank and ingress pass; top 1.48% (runs/route_top_9.rst) | sign-off ir check |
| SLVT share | at most 35% of cells | bank 1.4%, ingress 4.8%, top 0.7% | `make check-slvt` |
| Hold-buffer area | under 10% of cell area | bank 0.82%, ingress 0.81%, top 1.77% | `make check-hold-area` |
| Scan shift through every chain | every bit after the chain's length | bank 4, ingress 4, top 5 chains passed | `make check-scan` |
| Skew through the hierarchy | 100 ps | 91.4 ps at SS (runs/route_top_9.rst) | `make hierarchy-skew` |
| Flat timing, SS and FF, func and shift | no negative slack | met in all four (runs/route_top_9.rst); worst setup +2.2 ps (SS func, inside the ingress), worst hold +6.3 ps (FF func) | `make flat-timing` |
| Standard-cell idle power | 15% of full load | 6.173 mW idle against 271.6 mW sustained, 2.3% (runs/route_top_9.rst) | `make idle-power` |
| Channels between partitions | at most 12 um | 6.048 and 6.48 um, and a 6.048 um port channel west of the ingress | top floorplan stage |
| Top outline | 3:2 | 439.776 x 293.760 um (1.497), 129,189 um2 | top floorplan stage |
| Cells after synthesis | bank 23,000, ingress 21,000, top's own 9,000 (bars 1.5 times twice that) | bank 55,457, ingress 86,501 at 16 window entries (over its bar), top 13,751 (`0b8f5f8`) | `make synth` |
| Starting utilization | bank 52%, ingress 54% | 51.9%, 53.8% | floorplan stage |

The ECO revision's own targets, on the base revision's routed databases:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hold uncertainty | 10 ps | bank +8.2 ps at sign-off; ingress not built (round 1's routing has not ended, runs/eco_revision_ingress_6.rst); top not built | runs/eco_revision_bank_2.rst |
| Max transition | 120 ps | bank met (107 nets over 110 ps on the base revision's wires, 27 after the SLVT swaps); ingress: 894 nets over 110 ps and 420 over 120 ps on the base revision's wires, 315 over 110 ps after 864 swaps, not built; top not built | same, runs/eco_revision_ingress_3.rst |
| Setup WNS after the ECO | not negative | bank +12.4 ps | runs/eco_revision_bank_2.rst |
| Instances moved | at most 2% | bank 3 of 60,812 (0.005%), 25 added, 12 resized, 104 swapped to SLVT | sign-off frozen check and goal |
| Floorplan, pins, macros, clock tree frozen | no change | bank: ports, logic, clock tree, pins, pin order and outline unchanged | sign-off frozen check |
| Equivalent to the unchanged RTL | proved | bank: equiv and rtl pass | sign-off equiv and rtl checks |
| Hold-buffer area | under 10% of cell area | bank 893 buffers, 0.82% (891 and 0.82% in the base revision) | `make check-hold-area REVISION=eco` |
| SLVT share | at most 35% of cells | bank 1.6% | `make check-slvt REVISION=eco` |
| Sign-off run | SIGNOFF PASS at every level | bank SIGNOFF PASS, 29 checks; ingress and top not built, no run | runs/eco_revision_bank_2.rst |

## What is closed and what is open

Closed:
- The specification (doc/interface.rst), the plan (doc/plan.rst), the
  review table (doc/design_review.rst) and the floorplan (doc/floorplan.rst).
- The RTL of every level at full size, and the reference model. RTL freeze
  is declared (doc/plan.rst): the top's RTL is that of commit `0b8f5f8`,
  the partitions' that of `777520f`.
- The top-level testbench, twelve runs bit-exact against the model, and
  the mutant and coverage bars at every level, in CI.
- Two Murphi models (`make model`).
- Constraints for both modes and both revisions at every level, and the
  early checks of `signoff run --early` on both revisions' constraints.
- The flow from synthesis to GDS (clock tree, global and detailed routing,
  swap ECO, buffering and hold ECO with incremental routing in rounds,
  clock leaf ECO,
  fill, extraction, GDS, views), and the ECO revision on a routed
  database (`REVISION=eco`, doc/flow.rst).
- The bank in both revisions: SIGNOFF PASS in the base revision
  (runs/route_bank_6.rst), rebuilt from synthesis in an empty build
  folder; SIGNOFF PASS in the ECO revision on that database
  (runs/eco_revision_bank_2.rst), with its own checks passing.
- The ingress's slow pins and DR-9 in the base revision
  (runs/route_ingress_6.rst): no pin over 160 ps, every port register
  within the DR-9 bar.
- The top in the base revision on the RTL of `0b8f5f8` (runs/route_top_9.rst):
  every check of its sign-off run that judges the top passes, and its
  own checks, flat timing in all four sessions, skew through the
  hierarchy and idle power pass. A clock leaf ECO stage gives clock nets
  that cross a bank to reach a channel the tree's double spacing; it
  brought the top's worst clock pin from 93.5 to 51.5 ps at TT.
- The project's own checks: scan shift simulation, SLVT share, hold-buffer
  area, clock-pin slew and routing layers (`make check-own`), flat timing,
  skew through the hierarchy and idle power (`make hierarchy-checks`), each
  seen to fail on a bad input; both take `REVISION=eco`.

Open (each with its figure in signoff/pending):
- Top, base revision: SIGNOFF OPEN on the ingress's verdict alone
  (levels), runs/route_top_9.rst.
- ECO revision of the ingress: not built. Its router needs about 39 GB.
  The base revision's wires hold 894 nets over the revision's 110 ps
  margin. In the first two builds, round 1 resized 557 drivers, split 155
  nets and routed 5,799 or 2,078 nets again, and the router still left
  689 and 903 violations after 16 and 14 passes
  (runs/eco_revision_ingress_1.rst and runs/eco_revision_ingress_2.rst).
  With the slow drivers swapped to SLVT first (864 swaps, 315 nets left),
  round 1 resizes 253 drivers, splits 64 nets and routes 692 again; its
  router falls faster but stalls at 250 to 330 violations after pass 14
  (runs/eco_revision_ingress_3.rst). Keeping routing room back in global
  routing left that curve as it was (runs/eco_revision_ingress_4.rst).
  The violations lie in one 20 x 10 um box of pin-dense logic at x 50 to
  70 um, y 130 to 140 um: 891 cells on 58% of its area, 1,510 nets with a
  pin there. The start of the revision now removes the wires of those
  nets so that round 1 lays them out anew: the router then fell to 33
  violations after 30 passes and 21 after 40, in eight spots at x 55 to
  60 um, y 130 to 138 um, five of them against VDD or VSS shapes, while
  its passes grew to 20 minutes, and it was stopped in pass 43 with no
  database (runs/eco_revision_ingress_5.rst and
  runs/eco_revision_ingress_6.rst). Each round's router in that revision
  now ends after 30 passes, so that round 1 writes its database and
  round 2 routes again the nets near what is left; that build was
  running at these figures and has no result here.
- ECO revision of the top: not built, since it places the ingress's ECO
  revision views; its sign-off run and the hierarchy's checks with
  `REVISION=eco` follow it.
- Ingress, clock-pin slew (DR-8): four linger registers read 84.6 ps at
  TT (6 of 11,791 clock pins over 60 ps in `make check-own`), because the
  buffering ECO hung two delay buffers of early port registers on the
  70 um tree net that drives them and the net was routed again on M1 to
  M3 (runs/eco_route_4.rst, repeated in runs/route_ingress_6.rst).
- Ingress: over its size bar.

Weaknesses:
- A core reset clears the two event bits of the status snapshot while an
  APB capture of that snapshot may be in flight, so a step done or a pair
  dropped within 16 pclk cycles before a core reset may not set its
  IRQ_STATUS bit (doc/interface.rst, Reset of the core domain alone).
- A write that clears CTRL.HALT while ROW_BUSY is set relies on timing,
  not an interlock: the loader takes the row request within about 13 clk
  cycles, and the cleared halt needs at least two pclk cycles and a
  synchronizer to reach the core. No test covers it.
- The top's placement puts a few of its own cells in the 6.5 um channels
  between the banks: the register ``u_config.cfg_valid[0]``, and a clock
  repeater of bank 2's clock path. Their clock nets cross bank 2 from the
  north strip with no buffer, and met the 60 ps clock-pin limit only
  once the clock leaf ECO had given them double spacing (51.5 ps at TT).
  Nothing keeps clock repeaters out of those channels.

Hold buffers against their cap: the hold repair of the bank's base
revision inserts 891 buffers, 0.82% of its standard-cell area against the
10% cap, and its ECO revision, with twice the hold uncertainty, adds 2
more (0.82%). The ingress's base revision holds 0.81% and the top's
1.77% (runs/route_top_9.rst).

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
| `make finish LEVEL=wue_bank` | runs the flow of one level to GDS (stages synth, floorplan, pdn, place, cts, global-route, route, eco, eco-route, eco-clock at the top, finish) |
| `make finish views LEVEL=wue_bank REVISION=eco` | builds a level's ECO revision on its base revision's final database |
| `make views LEVEL=wue_bank` | writes a partition's LEF and its Liberty for each corner |
| `make check-own LEVEL=wue_bank` | the project's own layout checks of one level |
| `make signoff` | rebuilds both revisions of every level to GDS and runs `signoff` and the own checks (hours) |
| `tests/four_state/run.sh` | four-state check of the control outputs after reset |

doc/flow.rst describes the flow's targets and variables.

Top: the buffering ECO in rounds, each judged on extracted wires
===============================================================

The sign-off run of runs/route_top_6.rst failed only electrical: 9 pins
over 160 ps, all behind buffers that the buffering ECO stage had added
while their new nets had no parasitics. The stage now runs in rounds
(``ECO_ROUTE_ROUNDS``, ``flow/eco_route.tcl`` and ``flow/eco_extract.tcl``);
each round after the first reads the extraction of the round before it
and repairs only pins over ``ECO_SLEW_CHECK`` (155 ps). Same top database
as runs/route_top_6.rst up to the swap ECO.

.. image:: wue_top_final_7.png
   :width: 480

Rounds
  Round 1 is the stage's run of runs/route_top_6.rst (commit d7eb69d,
  whose first round the rounds' script keeps as it was); its database
  and log were taken as the first round's, and make was told to keep
  them (``-o``). Rounds 2 and 3 ran with commit 6be91eb at 8 threads,
  round 4 with commit 6f726bd, which resizes slow drivers on their
  extracted wires before the repair buffers::

    eco_extract: round 1, 9 pins over 155 ps at SS
    round 2:  [INFO RSZ-0034] Found 6 slew violations.
              [INFO RSZ-0039] Resized 2 instances.
              [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
              eco_route: 10 cells added, 18 nets to route, 8 wires removed
              eco_route: wires of 18619 unchanged nets attached again
              router: 36, 36, 36, 1, 1, 0 violations; 39 min 35 s, 14.1 GB peak
    eco_extract: round 2, 2 pins over 155 ps at SS
              wire9769/A  206.77 ps (a buffer of round 2), wire9750/Y 173.47 ps
    round 3:  [INFO RSZ-0034] Found 1 slew violations.
              [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
              eco_route: 1 cells added, 2 nets to route, 1 wires removed
              router: 40, 40, 40, 2, 2, 0 violations; 31 min 29 s, 13.7 GB peak
    eco_extract: round 3, 0 pins over 155 ps at SS
    round 4:  eco_route: 0 drivers resized on their extracted wires
              eco_route: round 4 changed no net, wue_top written

  The flow's extraction read the same figures as the sign-off run of
  runs/route_top_6.rst on the same wires (wire9469/A 239.67 ps against
  its 0.2397 ns). Each round's repair made new nets that it judged with
  no wire, 24 nets' worth in the first, 6 in the second and 1 in the
  third; the fourth round's resizing, which would judge each size on the
  net's own extracted wire, had nothing left to do, so it is not yet seen
  to work on this database.

Probe of the resizing step (flow of commit 23e64a8)
  The stage's resizing procedure, run alone on the first round's database
  and extraction (SS and FF, shift mode with the test controls freed, the
  limit at 155 ps), in a session that wrote no database::

    eco_route: wire9749 BUFx2_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, 239.7 -> 146.7 ps
    eco_route: wire9750 BUFx2_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, 235.2 -> 143.9 ps
    eco_route: wire9740 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, 181.3 -> 139.0 ps
    eco_route: wire9736 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, 164.4 -> 125.2 ps
    eco_route: wire9751 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, 163.0 -> 123.8 ps
    eco_route: wire9737 BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L, 160.2 -> 121.3 ps
    eco_route: 6 drivers resized on their extracted wires

  and no pin was left over 155 ps. The nine slow pins of the first round
  sat on the nets of six BUFx2 that its repair had added; a second round
  with this step would have resized them in place instead of adding the
  ten buffers that made a third round necessary. The step now runs in
  every round. The resized cells' placement and routing were not run.

Finish (SS, functional mode, the flow's extraction)::

    Design area 95228 um^2 76% utilization.
    worst slack max 52.73
    worst slack min 28.58
    tns max 0.00
    gds: PASS .../wue_top/6_final.gds, 253 cells

Own checks (``make check-own LEVEL=wue_top`` on the final database)::

    check_scan: PASS wue_top scan shift, 5 chains, database checks and simulation passed (229 s)
    check_slvt: PASS wue_top, SLVT 0.6% of 17786 standard cells (104), limit 35%
    check_hold_area: PASS wue_top, 476 hold buffers of 34.7 um2, 1.44% of 2414.9 um2 standard-cell area, limit 10%
    check_clock_slew: PASS wue_top, worst 48.6 ps at TT, every clock pin within 60 ps in func and shift
    check_layers: PASS wue_top, 0 of 18638 signal wires above M7

Sign-off run
  ``signoff run signoff/wue_top.toml --out build/signoff/wue_top_7 -j 8
  --record``, both modes, the partitions timed by their views (ingress of
  runs/route_ingress_3.rst, bank of runs/route_bank_4.rst), beside the
  ingress's clock tree, global and detailed routing
  (runs/cts_ingress_2.rst). The top's electrical row had been taken out of
  signoff/pending first. It took 1 h 59 min; its lines, in the order
  printed::

    PASS  lock         2 of 2     PASS  size         2 of 2     PASS  structure    6 of 6
    PASS  equiv        6 of 6     PASS  parasitics   3 of 3
    PASS  electrical  13 of 13 items passed, 83 s
    PASS  slack       30 of 30    PASS  design      14 of 14    PASS  placement    4 of 4
    PASS  corners     11 of 11    PASS  grid         7 of 7     PASS  crossings    8 of 8
    PASS  clocks      16 of 16    PASS  constrained 19 of 19    PASS  exceptions   3 of 3
    PASS  sdc         23 of 23    PASS  macros      11 of 11    PASS  bench       16 of 16
    PASS  coverage     3 of 3     PASS  power        4 of 4     PASS  gatesim     24 of 24
    PASS  rtl          6 of 6     PASS  routing      6 of 6
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  mutants      2 of 2 items passed, 2272 s
    PASS  lvs          7 of 7 items passed, 3217 s
    PASS  drc          3 of 3 items passed, 7117 s
            note: the deck ran on 264 of the die's 1320 windows; --seed draws others
    OPEN  levels       1 of 2 items passed, 0 s
            fail wue_ingress: build/signoff/wue_ingress_rec/report.json says OPEN [open: listed at the block's level]
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=1.2919e+05 cell_area_um2=2414.9 wire_length_um=2.0654e+05 power_mw=75.133
             period_ns=1.111 setup_slack_ns=0.055971 hold_slack_ns=0.01161 timed_endpoints=11902
    SIGNOFF OPEN wue_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

  Every check that judges the top itself passes, electrical among them;
  the verdict stays OPEN only because the ingress's own record is OPEN.
  Setup +56.0 ps, hold +11.6 ps at FF in both modes; worst slew 144.8 ps
  at SS (``place6713/A``); IR drop VDD 1.48%, VSS 1.45%; clock pins
  48.6 ps at TT. The run wrote the top's row in runs/signoff.csv.

Skew and flat timing through the hierarchy (``make hierarchy-checks``,
this top's final netlist and SPEF with the ingress of
runs/route_ingress_3.rst and the bank of runs/route_bank_4.rst)::

    flat timing SS func: PASS setup WNS 3.8 ps TNS 0.0 ps, hold WNS 22.0 ps TNS 0.0 ps, boundary setup 40.4 hold 30.6, SPEF
    flat timing SS shift: PASS setup WNS 463.5 ps TNS 0.0 ps, hold WNS 24.5 ps TNS 0.0 ps, boundary setup 4472.1 hold 51.2, SPEF
    flat timing FF func: PASS setup WNS 311.6 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps, boundary setup 367.7 hold 14.0, SPEF
    flat timing FF shift: PASS setup WNS 710.2 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps, boundary setup 4700.0 hold 23.2, SPEF
    hierarchy skew SS func: PASS clk 85.8 ps over 34972 pins, pclk 39.0 ps over 361 pins, limit 100 ps, clk has 5 gated branches, 5 next to the root, SPEF

  Idle power's gate-level bench was stopped while it compiled, to keep
  memory for the ingress's detailed routing and this sign-off run, and
  run again once the sign-off run had ended (``make idle-power``)::

    idle power idle: standard cells 6.034388e-03 W, row memories 2.062399e-03 W, SPEF
    idle power busy: standard cells 2.712135e-01 W, row memories 7.891826e-02 W, SPEF
    idle power: PASS idle 6.034 mW is 2.2% of sustained 271.214 mW (limit 15%), standard cells at TT, SPEF

What follows
  Once the ingress is routed again (runs/cts_ingress_2.rst), its views
  change, and the top's stages from its clock tree and its sign-off run
  follow on them.

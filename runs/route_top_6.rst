Top from its power grid, with capped via stacks
================================================

``wue_top`` again from its power grid stage, on the same partition views
as runs/route_top_5.rst (ingress of runs/route_ingress_3.rst, bank of
runs/route_bank_4.rst), to clear the two checks that its last sign-off run
failed: drc (1,134 M6.W.2 markers on the grid's via stacks) and electrical
(one pin at 164.1 ps). Flow of commit b7e1e84 (power grid with
``-max_rows 8`` on the M5 to M8 connections) to detailed routing, the
buffering ECO stage of commit d7eb69d (every wire kept through incremental
global routing, ``ECO_SLEW_LIMIT_wue_top = 135``). Power grid to detailed
routing at 8 threads, the ECO stage at 6, each beside the ingress's runs of
runs/eco_route_2.rst.

.. image:: wue_top_final_6.png
   :width: 480

Stages, as the flow's own reports read them (slack at SS, hold at FF)

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - placement
     - +7.6
     - not timed
     - 94,979 um2 of cells and partitions, 75%
   * - clock tree
     - +13.3
     - +14.2
     - 388 hold buffers in shift mode; 835 buffers in 491 nets
   * - global routing
     - -121.5, repaired to +3.6
     - +15.0
     - 70 and 22 hold buffers; no overflow (M2 14.1%, M7 2.5% used)
   * - detailed routing
     -
     -
     - 4,663, 373, 164, 3, 0 violations in five passes; 35 min 40 s,
       11.0 GB peak
   * - swap ECO
     - +58.9, extracted
     - +11.6
     - 4 drivers swapped to SLVT
   * - buffering and hold ECO
     - +57.3
     - -10.5 in shift mode before, +11.6 after
     - 25 slew buffers in 24 nets and 2 hold buffers; 18,574 wires kept;
       440, 90, 60, 2, 2, 0 violations in six passes, 59 min 49 s, 16.2 GB
       peak
   * - finish
     - +52.1
     - +28.6 at SS
     - GDS written, 253 cells

The ECO stage's slew buffers were sized without parasitics
  The stage's log, at each repair::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 24 nets.

  The stage reads the extracted SPEF for the nets that exist, and a net
  that the repair creates has none, so the repair judged the new nets by
  wire load models, and none of the platform's SS Liberty files defines
  one: the new nets counted no wire at all. The last
  run's one slow pin (164.1 ps after this stage had buffered its net) had
  the same cause; with the limit at 135 ps the repair made more such nets.

  The worst pin of the sign-off run shows what it cost. The net from
  ``u_bank1/out_data[39]`` to the egress ran 111 um north from the
  repeater ``wire9470`` at y = 118 um to ``wire9469`` at y = 229 um. The
  stage put a BUFx2, ``wire9749``, beside ``wire9470`` at (364, 118) um,
  and so made a new net of the same 111 um (30.3 fF in the final SPEF),
  now driven by a weaker cell::

     1   31.5  210.7   72.2 1004.7 ^ wire9749/Y (BUFx2_ASAP7_75t_L)
     1    2.8   19.6   84.6 1089.4 ^ wire9469/Y (BUFx6f_ASAP7_75t_L)

  ``wire9750`` beside it did the same to bit 40's net. The repair saw no
  slew on the new nets. A probe of the stage on the same database with
  ``estimate_parasitics -placement`` after the repair (global-route
  parasitics are refused there, EST-0005, since the session has not run
  ``global_route``) read one pin over 135 ps, ``wire8325/A`` at 144 ps,
  and not these nets; a second ``repair_design`` on those estimates left
  it as it was. The probe wrote no database.

Own checks (``make check-own LEVEL=wue_top`` on the final database)::

    check_scan: PASS wue_top scan shift, 5 chains, database checks and simulation passed (282 s)
    check_slvt: PASS wue_top, SLVT 0.6% of 17775 standard cells (100), limit 35%
    check_hold_area: PASS wue_top, 476 hold buffers of 34.7 um2, 1.44% of 2414.1 um2 standard-cell area, limit 10%
    check_clock_slew: PASS wue_top, worst 48.6 ps at TT, every clock pin within 60 ps in func and shift
    check_layers: PASS wue_top, 0 of 18627 signal wires above M7

Sign-off run
  ``signoff run signoff/wue_top.toml --out build/signoff/wue_top_6 -j 14
  --record``, both modes, the partitions timed by their views, on this
  top's final database. It took 1 h 41 min; its lines, in the order
  printed::

    PASS  placement    4 of 4     PASS  size         2 of 2     PASS  structure    6 of 6
    PASS  design      14 of 14    PASS  equiv        6 of 6     PASS  parasitics   3 of 3
    FAIL  electrical   9 of 13 items passed, 98 s
            fail slew/func/SS: 9 pins over; worst wire9469/A 0.2397 ns (at most 0.16), wire9443/A 0.2352 ns (at most 0.16)
            fail slew/func/TT: 2 pins over; worst wire9469/A 0.1805 ns (at most 0.16), wire9443/A 0.177 ns (at most 0.16)
            (the same two lines for shift mode)
    PASS  slack       30 of 30    PASS  crossings    8 of 8     PASS  grid         7 of 7
    PASS  corners     11 of 11    PASS  bench       16 of 16    PASS  macros      11 of 11
    PASS  constrained 19 of 19    PASS  clocks      16 of 16    PASS  exceptions   3 of 3
    PASS  sdc         23 of 23    PASS  coverage     3 of 3     PASS  gatesim     24 of 24
    PASS  power        4 of 4     PASS  rtl          6 of 6     PASS  routing      6 of 6
    PASS  ir           2 of 2 items passed, 1714 s
    PASS  mutants      2 of 2 items passed, 2428 s
    PASS  lvs          7 of 7 items passed, 3722 s
    PASS  drc          3 of 3 items passed, 6122 s
            note: the deck ran on 264 of the die's 1320 windows; --seed draws others
            note: 99474 markers lie in 19 rules that stock blocks break too, and are not judged
    OPEN  levels       1 of 2 items passed, 0 s
            fail wue_ingress: build/signoff/wue_ingress_rec/report.json says OPEN [open: listed at the block's level]
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=1.2919e+05 cell_area_um2=2414.1 wire_length_um=2.0653e+05 power_mw=75.132
             period_ns=1.111 setup_slack_ns=0.059174 hold_slack_ns=0.01161 timed_endpoints=11902
    SIGNOFF FAIL wue_top (not signed off): 27 passed; failed: electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

  The run started with the top's two rows taken out of signoff/pending,
  so electrical reads as failed, not open; its row is back in the list.
  drc passes, and no M6.W.2 marker is left: in the 69 windows that both
  runs had finished when they were compared during this run, the run of
  runs/route_top_5.rst had 411 such markers and this one none. Setup
  +59.2 ps (the run's worst), hold +11.6 ps at FF in both modes; IR drop
  VDD 1.48%, VSS 1.45% (1.32% and 1.28% with 20-row via arrays). The nine
  slow pins are the inputs and outputs along the two nets above and five
  more like them (``wire9036/A``, ``_19136_/C``, ``wire9435/A``,
  ``wire9740/Y``, ``wire7629/A``, 160.2 to 181.3 ps). The run wrote the
  top's row in runs/signoff.csv.

Skew and flat timing through the hierarchy (``make flat-timing
hierarchy-skew``, this top's final netlist and SPEF with the ingress of
runs/route_ingress_3.rst and the bank of runs/route_bank_4.rst)::

    hierarchy skew SS func: PASS clk 89.5 ps over 34972 pins, pclk 39.0 ps over 361 pins, limit 100 ps, clk has 5 gated branches, 5 next to the root, SPEF
    flat timing SS func: PASS setup WNS 3.8 ps TNS 0.0 ps, hold WNS 22.0 ps TNS 0.0 ps, boundary setup 43.7 hold 27.1, SPEF
    flat timing SS shift: PASS setup WNS 463.5 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps, boundary setup 4468.8 hold 47.6, SPEF
    flat timing FF func: PASS setup WNS 309.4 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps, boundary setup 366.8 hold 13.3, SPEF
    flat timing FF shift: PASS setup WNS 710.2 ps TNS 0.0 ps, hold WNS 11.6 ps TNS 0.0 ps, boundary setup 4697.3 hold 20.2, SPEF

  Idle power was not run again on this top.

What follows
  The ECO stage must judge the nets it makes on their own wires: route
  them and extract, then repair again, or estimate them from global routes
  in a session that has routed globally. Neither was run.

Top rebuilt on the partitions' current views
============================================

``wue_top`` from its floorplan to GDS on the views of the bank of
runs/route_bank_5.rst and the ingress of runs/eco_route_4.rst, with the
committed flow (commit a580c17, 4 threads), then the project's flat
timing, skew through the hierarchy and idle power on the final databases
of all three levels, and a full ``signoff run`` with ``--record``. The
synthesis of the previous build (13,657 cells) was kept: its inputs had
not changed. The top of runs/route_top_7.rst had been built on the views
of runs/route_ingress_3.rst and runs/route_bank_4.rst.

.. image:: wue_top_final_8.png
   :width: 480

Stages (SS)::

    floorplan: die 439.776 x 293.760 um, core 435.456 x 289.440 um
    worst slack max 8.89     tns max 0.00                         (placement)
    worst slack max 1.16     worst slack min 14.42                (clock tree)
    worst slack max -131.90  worst slack min 15.01                (global routing, before its repair)
    worst slack max -22.81   worst slack min 15.02   tns max -45.02 (after global routing's repair)
    violations after each pass: 4660  405  189  0                 (detailed routing, 34 min 14 s, 9.8 GB peak)
    worst slack max 28.37    worst slack min 12.31                (extracted, before the swap ECO)
    eco: 3 swaps applied, wue_top written

  The worst path after global routing's repair runs from
  ``u_egress.slot_data_1[168]`` to ``scan_out[3]`` through eleven wire
  buffers, timed on global routing's estimate; on the routed and
  extracted wires the top reads +28.37 ps before any swap.

Buffering ECO::

    round 1: eco_route: 14 drivers resized on their extracted wires
             eco_route: net9213 split at (161.0, 144.4) um, 1 of 1 loads up to 147.9 um from the driver behind eco_split_1_0
             eco_route: 8 cells added, 78 nets to route, 68 wires removed
             router: 26 min 57 s, 12.6 GB peak, 0 violations
    eco_extract: round 1, 0 pins over 155 ps at SS
    rounds 2 to 4: changed no net

Finish (SS, the flow's extraction)::

    worst slack max 26.57   worst slack min 33.17   tns max 0.00
    gds: PASS build/wue_top/6_final.gds, 250 cells

Flat timing, skew and idle power (``make hierarchy-checks``)::

    flat timing SS func: PASS setup WNS 2.2 ps TNS 0.0 ps, hold WNS 21.5 ps TNS 0.0 ps, boundary setup 4.9 hold 38.0, SPEF
    flat timing SS shift: PASS setup WNS 423.9 ps TNS 0.0 ps, hold WNS 25.2 ps TNS 0.0 ps, boundary setup 4474.9 hold 38.0, SPEF
    flat timing FF func: PASS setup WNS 329.0 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps, boundary setup 363.9 hold 15.5, SPEF
    flat timing FF shift: PASS setup WNS 685.7 ps TNS 0.0 ps, hold WNS 8.9 ps TNS 0.0 ps, boundary setup 4696.1 hold 19.7, SPEF
    hierarchy skew SS func: PASS clk 82.1 ps over 34972 pins, pclk 59.0 ps over 361 pins, limit 100 ps, clk has 5 gated branches, 5 next to the root, SPEF
    idle power: PASS idle 6.230 mW is 2.3% of sustained 271.652 mW (limit 15%), standard cells at TT, SPEF
    hierarchy checks: PASS flat timing, skew within 100 ps and idle power within 15%

  Idle power's gate-level simulation of the whole hierarchy took 33 min.

  The worst setup path in flat timing, +2.2 ps at SS in functional mode,
  lies inside the ingress, from ``u_ingress/reset_n`` to its root clock
  gate ``u_ingress/u_root_gate.u_icg``; the ingress's own sign-off run
  reads the same +2.2 ps.

Sign-off run
  ``signoff run signoff/wue_top.toml --out build/signoff/wue_top_8 -j 8
  --record``, beside flat timing and idle power::

    PASS  size         2 of 2     PASS  structure    6 of 6    PASS  parasitics   3 of 3
    PASS  electrical  13 of 13    PASS  slack       30 of 30   PASS  placement    4 of 4
    PASS  crossings    8 of 8     PASS  corners     11 of 11   PASS  design      14 of 14
    PASS  grid         7 of 7     PASS  equiv        6 of 6    PASS  constrained 19 of 19
    PASS  clocks      16 of 16    PASS  exceptions   3 of 3    PASS  sdc         23 of 23
    PASS  bench       16 of 16    PASS  power        4 of 4    PASS  macros      11 of 11
    PASS  rtl          6 of 6     PASS  coverage     3 of 3    PASS  gatesim     24 of 24
    PASS  routing      6 of 6     PASS  ir           2 of 2    PASS  mutants      2 of 2
    PASS  lvs          7 of 7     PASS  drc          3 of 3    PASS  goals        1 of 1
    OPEN  levels       1 of 2
            fail wue_ingress: build/signoff/wue_ingress_5/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN wue_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

  Every check that judges the top passes; levels stays open on the
  ingress's verdict. Setup +26.6 ps at SS, hold +10.2 ps, 75.34 mW
  (partitions counted with their own runs), IR drop 1.48%, cell area
  2,418 um2, 207,876 um of wire; runs/signoff.csv holds the top's row
  from this run. The drc check took 63 min at 8 jobs.

Own checks (``make check-own``)::

    check_scan: PASS wue_top scan shift, 5 chains, database checks and simulation passed (219 s)
    check_slvt: PASS wue_top, SLVT 0.6% of 17859 standard cells (114), limit 35%
    check_hold_area: PASS wue_top, 561 hold buffers of 41.0 um2, 1.69% of 2418.0 um2 standard-cell area, limit 10%
    check_clock_slew: PASS wue_top, worst 59.2 ps at TT, every clock pin within 60 ps in func and shift
    check_layers: PASS wue_top, 0 of 18717 signal wires above M7

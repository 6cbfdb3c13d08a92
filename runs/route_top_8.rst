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

  Idle power (``make idle-power``) was still simulating when this record
  first landed.

  The worst setup path in flat timing, +2.2 ps at SS in functional mode,
  lies inside the ingress, from ``u_ingress/reset_n`` to its root clock
  gate ``u_ingress/u_root_gate.u_icg``; the ingress's own sign-off run
  reads the same +2.2 ps.

Sign-off run
  ``signoff run signoff/wue_top.toml --out build/signoff/wue_top_8 -j 8
  --record`` had passed 24 checks, among them electrical, slack, clocks,
  equiv, routing, ir, gatesim, crossings and mutants, and was still
  running its drc check when this record first landed; it has no verdict
  line yet.

Top on the 16-entry ingress
===========================

``wue_top`` from synthesis to its routed ECO on the views of the 16-entry
ingress's clock tree stage (runs/route_ingress_3.rst) and the bank's views
of runs/route_bank_3.rst. The ingress now keeps 30 ps of hold inside at its
gradient link. Flow of commit 93ef1fa for synthesis to global routing at 4
threads, detailed routing at 6 threads, and the ECO of commit e63aca2 at 4
threads.

.. image:: wue_top_place_5.png
   :width: 480

Floorplan
  The ingress is 13.824 um narrower, so the die is too::

    floorplan: north strip 51.84 um tall, 8.5% of it for the top's own cells, aspect 1.499
    floorplan: die 433.728 x 289.440 um, core 429.408 x 285.120 um
    floorplan: utilization 77.2% (cells and macros over the core)

  The channels stay at 6.048 and 6.480 um.

Stages
  Lines from the stage logs::

    place: 131 ports wired straight to partition pins
    worst slack max 92.72                              (placement)
    final | ... | -31.937 | -2486.263 | u_ingress/grad_valid    (tree, shift-mode hold repair)
    worst slack max 33.17   worst slack min 15.02     (global routing, repaired)
    Total          7529834   353465    4.69%    0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 4728.    (first detailed pass)
    [INFO DRT-0199]   Number of violations = 0.       (sixth pass, 56 minutes, 9.9 GB peak)

  On the tree the gradient link's plain wires still missed hold at the
  ingress with placement's wire estimate. After global routing both modes
  met hold with its 15 ps margin and nothing was left to repair in the
  functional mode.

ECO on the routed wires
  Five drivers were swapped to SLVT for slew, and no setup path was under
  the 3 ps margin::

    place6315/A      160.00  174.21  -14.21 (VIOLATED)      (before)
    eco: 5 drivers swapped to SLVT
    eco: setup round 1, worst slack 81.6 ps
    worst slack max 81.64   worst slack min 7.55   tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - route_top_2, run 3
     - This run
   * - die
     - 447.552 x 300.240 um
     - 433.728 x 289.440 um
   * - detailed routing
     - 0 violations, 40 minutes at 8 threads
     - 0 violations, 56 minutes at 6 threads
   * - setup after the ECO (SS, extracted)
     - +9.2 ps
     - +81.6 ps
   * - hold after the ECO (FF, extracted)
     - -15.6 ps
     - +7.6 ps

ECO and finish on the ingress's final views
  Once the ingress was routed to GDS (runs/route_ingress_3.rst), its views
  were written from its final database and the top's ECO and finish ran
  again on them, keeping the top's routing::

    eco: setup round 1, worst slack -33.5 ps
    eco: setup round 1 swapped 15 cells to SLVT
    worst slack max 18.66   worst slack min -50.72                 (after the ECO, FF)
    gds: PASS build/wue_top/6_final.gds, 253 cells

  A session of its own on the final netlist and SPEF read the hold miss at
  the gradient link, where the top's ports reach the ingress by plain
  wires::

    348.3  clock network delay (propagated)      grad_valid (in), FF
    278.6  clock network delay (propagated)      u_ingress/clk
    117.1  400.6   library hold time
                       -50.7   slack (VIOLATED)

  The final view asks 117 ps of hold behind the ingress's clock pin, where
  the tree-stage view that the top's tree was built on asked less, so the
  top's tree now clocks the ingress too late for its own inputs. The top's
  tree needs building again on the final views, or the link more hold
  inside the ingress.

.. image:: wue_top_final.png
   :width: 480

Open
  The hold miss at the gradient link, and the top's sign-off run, which has
  not been made.

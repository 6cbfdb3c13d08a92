Top of the repaired RTL, with the clock leaf ECO
================================================

``wue_top`` from synthesis to GDS on the repaired RTL of commit 0b8f5f8
(a COMMIT waits for the row read's acknowledge to fall; the step and
error counts read 0 through a core reset), on the views of the bank of
runs/route_bank_6.rst and the ingress of runs/route_ingress_6.rst, then
the project's own checks, flat timing, skew and idle power, and a full
``signoff run`` with ``--record``. The stages to global routing ran at
6 threads, the rest at 8 to 12 (``make finish LEVEL=wue_top``).

.. image:: wue_top_final_9.png
   :width: 480

Stages (SS)::

    synthesis: 13,751 cells
    floorplan: die 439.776 x 293.760 um, core 435.456 x 289.440 um
    worst slack max 5.10                                           (placement)
    worst slack max 4.68     worst slack min 14.65                 (clock tree)
    worst slack max -126.31  worst slack min 15.00                 (global routing, before its repair)
    worst slack max -16.81   worst slack min 15.00  tns max -16.81 (after global routing's repair)
    violations after each pass: 4715  495  177  0                  (detailed routing, 13 min at 12 threads, 11.8 GB peak)
    eco: 22 swaps applied; worst slack max 27.78, worst slack min 11.82
    round 1: 17 drivers resized, 2 slow nets split, 8 cells added, 98 nets routed again
             violations 536  67  63  0 (12 min, 14.3 GB peak); 0 pins over 155 ps at SS
    rounds 2 to 4: changed no net

Clock leaf ECO (``flow/eco_clock.tcl``, new in commit fda767d)
  The first finish of this build, from the buffering ECO's database, gave
  a sign-off run that failed the clocks check on one register (that run
  was stopped when the stage below rewrote its inputs, and has no
  record)::

    FAIL  clocks       14 of 16 items passed, 119 s
            fail slew/func/TT: 66.996 ps (at most 60), u_config.cfg_valid[0]$_SDFF_PN0_/CLK; 1 of 2536 pins over

  A probe of that database: the register sits in the 6.5 um channel
  between bank 0 and bank 2, beside the logic it feeds into bank 0, and
  its clock comes from ``wire8268``, a BUFx16f in the north strip, over a
  single 112 um net (``net8263``) across bank 2, where no buffer can
  stand. The net's 1.6 kOhm is mostly one M7 segment (1,387 Ohm), and
  13.4 of its 20.8 fF are coupling to its neighbours. Widening it is not
  possible: M7 takes only odd multiples of its 32 nm width, and the via
  under a wide wire must be as wide as the wire. The stage found a second
  net of the same kind that the sign-off does not count, since it ends on
  buffers: ``net8259``, from a repeater that the clock repair had put in
  the same channel back up to the strip, 93.5 ps at TT at ``wire8263/A``
  and 91.3 ps at ``clock_balance_u_bank2_46/A``. Both nets took the
  tree's rule ``CTS_NDR_0`` (double spacing) and were routed again within
  their guides::

    eco_clock: 2 of the nets of 2881 clock pins over 55 ps at TT
    violations 526  37  37  0 (15 min 41 s, 11.5 GB peak)

Finish (SS, the flow's extraction)::

    worst slack max 51.47   worst slack min 29.29
    gds: PASS build/wue_top/6_final.gds, 253 cells

  Setup rose from +34.4 ps, since ``net8259`` lies on the clock path of
  bank 2's clock pin.

Own checks (``make check-own LEVEL=wue_top``)::

    check_scan: PASS wue_top scan shift, 5 chains, database checks and simulation passed (80 s)
    check_slvt: PASS wue_top, SLVT 0.7% of 17839 standard cells (131), limit 35%
    check_hold_area: PASS wue_top, 585 hold buffers of 42.7 um2, 1.77% of 2411.0 um2 standard-cell area, limit 10%
    check_clock_slew: PASS wue_top, worst 51.5 ps at TT, every clock pin within 60 ps in func and shift
    check_layers: PASS wue_top, 0 of 18697 signal wires above M7

  The worst clock pin is ``wire8263/A`` at 51.5 ps (93.5 ps before the
  clock leaf ECO) and the next ``clock_balance_u_bank2_46/A`` at 49.7 ps.

  The database was written by the stage's script before its header
  comment was reworded in the commit, so the stage's stamp differs and
  ``make`` runs the stage once more; its code is unchanged.

Flat timing, skew and idle power (``make hierarchy-checks``), on the
final databases of route_bank_6, route_ingress_6 and this run::

    flat timing SS func: PASS setup WNS 2.2 ps TNS 0.0 ps, hold WNS 21.5 ps TNS 0.0 ps, boundary setup 30.8 hold 37.3, SPEF
    flat timing SS shift: PASS setup WNS 553.6 ps TNS 0.0 ps, hold WNS 25.2 ps TNS 0.0 ps, boundary setup 4427.1 hold 124.4, SPEF
    flat timing FF func: PASS setup WNS 313.3 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps, boundary setup 341.3 hold 12.1, SPEF
    flat timing FF shift: PASS setup WNS 745.2 ps TNS 0.0 ps, hold WNS 7.5 ps TNS 0.0 ps, boundary setup 4680.4 hold 29.6, SPEF
    hierarchy skew SS func: PASS clk 91.4 ps over 34972 pins, pclk 42.0 ps over 361 pins, limit 100 ps, clk has 5 gated branches, 5 next to the root, SPEF
    idle power: PASS idle 6.173 mW is 2.3% of sustained 271.638 mW (limit 15%), standard cells at TT, SPEF
    hierarchy checks: PASS flat timing, skew within 100 ps and idle power within 15%

  Skew through the hierarchy is 91.4 ps against 82.1 ps in
  runs/route_top_8.rst; which clock arrivals moved was not traced. The
  worst flat setup path, +2.2 ps, is the ingress's own, as before.

Sign-off run
  ``signoff run signoff/wue_top.toml --out build/signoff/wue_top_9 -j 8
  --record``, beside the own and hierarchy checks::

    PASS  lock         2 of 2     PASS  size         2 of 2    PASS  structure    6 of 6
    PASS  design      14 of 14    PASS  parasitics   3 of 3    PASS  electrical  13 of 13
    PASS  slack       30 of 30    PASS  placement    4 of 4    PASS  corners     11 of 11
    PASS  crossings    8 of 8     PASS  equiv        6 of 6    PASS  grid         7 of 7
    PASS  clocks      16 of 16    PASS  constrained 19 of 19   PASS  sdc         23 of 23
    PASS  exceptions   3 of 3     PASS  bench       16 of 16   PASS  macros      11 of 11
    PASS  power        4 of 4     PASS  gatesim     24 of 24   PASS  routing      6 of 6
    PASS  coverage     3 of 3     PASS  rtl          6 of 6    PASS  ir           2 of 2
    PASS  lvs          7 of 7     PASS  mutants      2 of 2    PASS  drc          3 of 3
    PASS  goals        1 of 1
    OPEN  levels       1 of 2
            fail wue_ingress: build/signoff/wue_ingress_6/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN wue_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

  Every check that judges the top passes on the repaired RTL, the
  crossings among them with the reasons of signoff/wue_top.common.toml;
  levels stays open on the ingress's verdict. Setup +48.7 ps at SS, hold
  +7.5 ps (FF, shift mode; +11.8 ps in functional mode), worst register
  clock pin 37.4 ps at TT, 75.29 mW (partitions counted with their own
  runs), IR drop 1.48%, cell area 2,411 um2, 206,071 um of wire;
  runs/signoff.csv holds the top's row from this run. The drc check took
  51 min at 8 jobs.

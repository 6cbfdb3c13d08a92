Top from its floorplan, with port buffers and a balanced clock
==============================================================

``wue_top`` from synthesis to GDS again, on the ingress's final views
(runs/route_ingress_3.rst) and the bank's of runs/route_bank_4.rst, to
clear the seven checks that its last sign-off run failed
(runs/route_top_4.rst). Flow of commits 6ce2bd7 (floorplan, power grid,
placement, stitching), 41b00c7 (clock tree) and b2c47f5 (ECO stages), with
the finish of 2ff7a9e; placement at 6 threads, the tree and global routing
at 6, detailed routing and the ECO stages at 10.

.. image:: wue_top_final_5.png
   :width: 480

Changes and their causes
  - Port channel. Every port is buffered. A 6.048 um channel lies between
    the core's west edge and the ingress, and all 131 gradient buffers were
    legalized there, the farthest 2.6 um from its pin. The die grew to
    439.776 x 293.760 um (129,189 um2, aspect 1.497).
  - Rows stop 0.27 um short of every partition. The last power grid put a
    VSS followpin rail 9 nm into each partition's obstruction at its north
    edge (five shorts at sign-off); the new grid has no rail shape on M1 to
    M4 inside a partition.
  - Scan chains 0 to 3 keep ``u_ingress/scan_in`` on the ``scan_in`` ports,
    as the RTL wires them, and take the top's ``clk`` flops after
    ``u_bank3/scan_out``.
  - Each session reads the shift SDC before the functional one, so hold is
    repaired in shift mode without the functional false paths on ``rst_n``
    and ``presetn``.
  - ``flow/clock_balance.tcl`` buffers each partition's clock pin, splits
    clock nets with pins over 55 ps at SS, and delays the early partitions
    until every register range is centred on the latest.

Clock tree (``5_cts.log``)::

    clock_balance: as built, u_bank0 pin 366.6 ps, registers 622.7 to 679.6
    clock_balance: as built, u_bank3 pin 472.8 ps, registers 728.9 to 785.8
    clock_balance: as built, u_ingress pin 506.8 ps, registers 793.1 to 874.2
    clock_balance: as built, top registers 702.8 to 812.4 ps, mean 734.1
    clock_balance: as built, predicted skew through the hierarchy 251.5 ps (6 s)
    clock_balance: balanced, u_bank0 pin 532.9 ps, registers 789.0 to 845.9
    clock_balance: balanced, u_ingress pin 487.9 ps, registers 774.2 to 855.3
    clock_balance: 31 balance buffers (u_bank0 8, u_bank1 7, u_bank2 6, u_bank3 5, u_ingress 1, top 4), 38 for slew, predicted skew through the hierarchy 251.5 ps as built, 82.4 ps balanced

  The tree builder's macro tree reached the four identical banks 106 ps
  apart (366.6 to 472.8 ps). The predicted figure reads each partition's
  range from its view's clock tree path, scaled by the late cell derate.

Stages

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold (ps)
     - Notes
   * - placement
     - +7.6, ideal clocks
     - not timed
     - 143 input and 234 output buffers
   * - clock tree
     - +13.3
     - +14.2
     - 388 hold buffers in shift mode, none left in functional mode
   * - global routing
     - -95.4, repaired to +1.8
     - +15.0
     - 97 hold buffers in shift mode, 28 in functional; no overflow
   * - detailed routing
     -
     -
     - 0 violations after the fifth pass, 27 minutes, 11.3 GB peak
   * - swap ECO
     - +41.4, extracted
     - +11.5
     - 3 drivers swapped to SLVT
   * - buffering and hold ECO
     - +39.3
     - -6.5 in shift mode before, +11.5 after
     - 1 slew buffer and 2 hold buffers; 49 violations after the router's
       first pass, 0 after the fourth, 28 minutes
   * - finish
     - +20.1
     - +30.7 at SS
     - GDS written, 254 cells

Scan stitching left a net named after the port
  The first sign-off run of this database failed ``structure``::

    fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]

  and the scan shift simulation read X at ``scan_out[0]`` to ``[3]``. When
  the port moved to the chain's last flop, the net from
  ``u_bank3/scan_out`` kept the port's name, and ``write_verilog`` wrote
  the repeater ``wire4559`` driving ``scan_out[0]`` beside ``assign
  scan_out[0] = \scan_out[0]7414``. The run was stopped, the finish stage
  now renames such nets (four here) and stitching renames the chain's entry
  net, and the finish stage alone was run again on the same ECO database.
  The shift simulation then passed::

    check_scan: PASS wue_top shift simulation, 5 chains, 8801 bits each, longest 8737 stages

Sign-off run
  ``signoff run signoff/wue_top.toml --out build/signoff/wue_top_5 -j 8
  --record``, both modes, the partitions timed by their views, on the
  database finished again::

    SIGNOFF FAIL wue_top (not signed off): 26 passed; failed: drc, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   11 of 13 items passed, 76 s
            fail slew/func/SS: 1 pins over; worst _19136_/C 0.1641 ns (at most 0.16)
    FAIL  drc          3 of 4 items passed, 6590 s
            fail rule/M6.W.2: 1134 of 'Max. vertical width of M6 : 640nm' at (163.08, 241.76) in wue_top, (167.40, 241.76) in wue_top, (163.27, 244.16) in wue_top and 1131 more; stock blocks have none
            note: the deck ran on 264 of the die's 1320 windows; --seed draws others
    OPEN  levels       1 of 2 items passed, 0 s
            fail wue_ingress: build/signoff/wue_ingress_rec/report.json says OPEN [open: listed at the block's level]

  Slack (setup +34.0 ps at SS, hold +11.4 ps at FF in both modes),
  structure, equiv, rtl, routing, clocks, crossings, ir (VDD 1.32%, VSS
  1.28%), lvs, gatesim, bench, coverage and mutants pass; the run wrote
  the top's row in runs/signoff.csv (75.13 mW with the partitions counted
  at their own runs' power). The drc check took 1 h 50 min at 8 jobs.

  The M6.W.2 markers are 54 nm wide and 1.574 um tall, at the M5 straps'
  4.32 um pitch and on the M8 straps, for example (163.053, 240.973) to
  (163.107, 242.547). They are the M6 shapes of the power grid's via stacks
  from M5 to the 1.6 um M8 straps, nearly as tall as the M8 strap is
  wide; the position was matched to the straps, not traced shape by shape. The last top run never finished its drc check, so this
  is the first time the rule was read. In the database the stacks are
  arrays of 20 rows (``VIA56_20_1_80_80``, M6 shape 46 x 1,574 nm), and
  10,410 of the grid's 10,744 M6 via shapes are over 640 nm. A power grid
  written on the same floorplan with ``-max_rows 8`` on both M5 to M8
  connections has none over 640 nm (614 nm at most). The top has not been
  run again from that grid, so neither the drc check nor the IR drop with
  fewer cuts has been read.

Own checks (``make check-own LEVEL=wue_top`` on the final database)::

    check_scan: PASS wue_top scan shift, 5 chains, database checks and simulation passed (241 s)
    check_slvt: PASS wue_top, SLVT 0.5% of 17786 standard cells (91), limit 35%
    check_hold_area: PASS wue_top, 509 hold buffers of 37.1 um2, 1.54% of 2415.8 um2 standard-cell area, limit 10%
    check_clock_slew: PASS wue_top, worst 49.1 ps at TT, every clock pin within 60 ps in func and shift
    check_layers: PASS wue_top, 0 of 18638 signal wires above M7

  The last top had 47 clock pins over 60 ps at TT (worst 110.5 ps).

Flat timing and skew through the hierarchy (``make flat-timing
hierarchy-skew``, the final netlists and SPEF of this top, the ingress of
runs/route_ingress_3.rst and the bank of runs/route_bank_4.rst)::

    flat timing SS func: PASS setup WNS 3.8 ps TNS 0.0 ps, hold WNS 22.0 ps TNS 0.0 ps, boundary setup 27.4 hold 27.0, SPEF
    flat timing SS shift: PASS setup WNS 466.2 ps TNS 0.0 ps, hold WNS 18.4 ps TNS 0.0 ps, boundary setup 4466.3 hold 47.4, SPEF
    flat timing FF func: PASS setup WNS 314.8 ps TNS 0.0 ps, hold WNS 1.1 ps TNS 0.0 ps, boundary setup 367.1 hold 8.2, SPEF
    flat timing FF shift: PASS setup WNS 709.9 ps TNS 0.0 ps, hold WNS 11.4 ps TNS 0.0 ps, boundary setup 4695.8 hold 20.3, SPEF
    hierarchy skew SS func: PASS clk 91.3 ps over 34972 pins, pclk 34.7 ps over 361 pins, limit 100 ps, clk has 5 gated branches, 5 next to the root, SPEF

  Late arrival of clk at SS (ps)::

    level           pins       min      mean       max    spread
    top             2175     709.0     755.9     791.4      82.4
    u_bank0         5791     740.8     749.7     786.3      45.5
    u_bank1         5791     732.6     741.5     778.2      45.5
    u_bank2         5791     721.1     730.0     766.7      45.5
    u_bank3         5791     716.3     725.2     761.8      45.5
    u_ingress       9633     700.1     739.9     770.1      70.0

  The four banks' means now lie within 24.5 ps (100.1 ps in the last
  run). The flat hold misses of the last run at the gradient link
  (-20.1 ps at FF), at ``scan_in[1]`` and at the reset synchronizers in
  shift mode are gone; the worst flat hold is +1.1 ps at FF in functional
  mode.

Idle power (``make idle-power``, standard cells at TT on the final SPEF,
from the testbench's idle and sustained segments)::

    idle power busy: standard cells 2.712275e-01 W, row memories 7.891826e-02 W, SPEF
    idle power: PASS idle 6.034 mW is 2.2% of sustained 271.228 mW (limit 15%), standard cells at TT, SPEF

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - runs/route_top_4.rst
     - this run
   * - sign-off checks failed
     - electrical, slack, equiv, rtl, routing, clocks, ir (crossings
       fixed by configuration since); drc not finished
     - electrical (one pin), drc (M6.W.2 on the power grid's via stacks)
   * - sign-off setup / hold
     - +73.1 ps (flow) / -104.3 ps in shift mode at SS
     - +34.0 ps / +11.4 ps at FF
   * - IR drop VDD / VSS
     - passed / 4.77%
     - 1.32% / 1.28%
   * - clock pins over 60 ps at TT
     - 47, worst 110.5 ps
     - 0, worst 49.1 ps
   * - skew through the hierarchy
     - 197.3 ps
     - 91.3 ps
   * - worst flat hold
     - -104 ps (SS shift)
     - +1.1 ps (FF func)
   * - hold-buffer area
     - 3.06%
     - 1.54%
   * - die
     - 433.728 x 289.440 um
     - 439.776 x 293.760 um

The ingress's buffering ECO, run again beside this top
  ``make eco-route LEVEL=wue_ingress`` ran on the ingress's ECO database
  with the new order of repairs. Its first try, with hold repaired before
  slew, stopped in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_104995_/Y' and net '_035776_' at grid (40755, 96615): found route to 1 pins, expected 2

  so slew is now repaired first (commit b2c47f5). The second try at 6
  threads buffered 110 slow nets (93 buffers, 2 hold buffers), as the
  stage's first run had done, and its router's first pass read 10,398
  violations at 30%, as before, with 34 GB held at 40%::

    Completing 40% with 10398 violations.
    elapsed time = 00:08:32, memory = 33285.32 (MB).

  It was stopped there, because the top's tree and routing needed the
  memory, so the ingress keeps its database of runs/route_ingress_3.rst.
  Later, with the machine free, ``detailed_route`` alone was run on the
  unchanged ECO database of the ingress in a fresh session (8 threads,
  ``-droute_end_iter 1``) and stopped at 30% of its first pass::

    Completing 30% with 14 violations.
    elapsed time = 00:04:17, memory = 27821.55 (MB).

  The existing wires are therefore clean to the router, and the stage's
  own edits (incremental global routing, the restored guides and rules,
  the placement of the new cells) set off the reroute. Which of them does
  was not found.

Open
  - DRC: 1,134 markers of M6.W.2 on the power grid's via stacks.
  - One pin over the slew limit at SS in both modes (``_19136_/C``,
    164.1 ps). It read 150.5 ps on the routed wires before the buffering
    ECO, which buffered its net to the ECO's 150 ps; the wire routed for
    the new buffer reads 164.1 ps once extracted. A lower
    ``ECO_SLEW_LIMIT`` for the top, or an extraction of the ECO's new wires
    before the stage ends, is the next step.

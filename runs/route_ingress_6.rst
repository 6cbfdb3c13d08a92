Ingress rebuilt in an empty build folder on a new machine
=========================================================

``wue_ingress`` built from synthesis to GDS and views by ``make finish
views LEVEL=wue_ingress`` in an empty build folder, with the flow of
commit 5d33f4e (the stages are those of commit a580c17), then ``signoff
run signoff/wue_ingress.toml --out build/signoff/wue_ingress_6 -j 4
--record``. The routed database is the start of the ingress's ECO
revision and its views are the ones the top's route_top_9 reads.

The stages to the swap ECO ran at 12 threads, the buffering ECO's rounds
at 14. Round 1 was ended three times by the kernel's out-of-memory
killer while other runs shared the machine; it ran to its end alone.
Every stage repeated runs/route_ingress_5.rst and runs/eco_route_4.rst
to the figure. The layout picture is byte for byte the one of those runs
(wue_ingress_final_5.png), and ``--record`` left runs/signoff.csv
unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement (crowded area held to 45%)
     - setup -14.62 ps
   * - clock tree
     - setup -16.57 ps, hold +13.30 ps
   * - global routing, after repair
     - setup -33.06 ps, hold +14.08 ps
   * - detailed routing
     - violations after each pass 49,994, 16,633, 16,069, 3,049, 1,287,
       728, 479, 248, 194, 166, 99, 61, 19, 8, 7, 7, 0 (1 h 22 min at 12
       threads, peak 31.1 GB)
   * - swap ECO
     - 238 swaps, setup +6.43 ps, hold +8.12 ps
   * - buffering ECO, round 1
     - 16 drivers resized, 13 slow nets split, 20 port-register delay
       buffers, 295 nets routed again; the router stopped once with
       DRT-1231 on ``g_channel[1].u_channel.store[130]/SE`` and ran again
       with that pin's net unrouted; 4,138 violations after its first
       pass, 1 from pass 22 to 40, 0 after pass 41 (57 min, peak 38.5 GB);
       13 pins over 155 ps at SS
   * - buffering ECO, round 2
     - 1 driver resized, 2 nets split, 56 nets routed again; 457
       violations after the first pass, 0 after the ninth (21 min, peak
       38.5 GB); no pin over 155 ps; rounds 3 and 4 changed no net
   * - finish, SS
     - setup +2.25 ps, hold +21.51 ps; GDS of 219 cells

Sign-off::

    OPEN  size         1 of 2 items passed, 41 s
            fail cells: 79916 cells (at most 63000), buffers and ties aside; 42000 planned [open: ...]
    OPEN  clocks       8 of 10 items passed, 1271 s
            fail slew/func/TT: 84.603 ps (at most 60), linger[0]$_SDFFE_PP0P_/CLK; 4 of 9633 pins over [open: ...]
            fail slew/shift/TT: 84.603 ps (at most 60), linger[0]$_SDFFE_PP0P_/CLK; 4 of 9633 pins over [open: ...]
    SIGNOFF OPEN wue_ingress (not signed off): 24 passed; open: size, clocks; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +2.2 ps, hold +6.3 ps, 3.386 mW, 12,968 um2 of cells, 719,472 um of
wire, 22,731 um2 die: the figures of runs/eco_route_4.rst. Both open
items are rows of signoff/pending with the figures above.

Own checks (``make check-own LEVEL=wue_ingress``)::

    check_scan: PASS wue_ingress scan shift, 4 chains, database checks and simulation passed (464 s)
    check_slvt: PASS wue_ingress, SLVT 4.8% of 100608 standard cells (4817), limit 35%
    check_hold_area: PASS wue_ingress, 1447 hold buffers of 105.5 um2, 0.81% of 12968.2 um2 standard-cell area, limit 10%
    check_clock_slew: FAIL wue_ingress, worst 84.6 ps at TT, failed or unfinished at TT/func TT/shift (limit 60 ps at TT)
    check_layers: PASS wue_ingress, 0 of 100752 signal wires above M5

The clock-pin slew fails on the linger registers as in runs/eco_route_4.rst,
the open clocks item of the sign-off run.

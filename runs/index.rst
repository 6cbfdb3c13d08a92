Runs
====

Every run below stopped at the stage named. Slack is at SS, with ideal
clocks and estimated parasitics after placement, and with the built tree
from the clock tree stage on. Hold is the worst at SS and FF.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - place_bank_1
     - bank
     - placement
     - -272
     - -59.5
     - not run
     - not run
     - not run
     - 7,734 cells and macros
   * - place_bank_2
     - bank
     - placement
     - -5.1
     - -0.017
     - not run
     - not run
     - not run
     - 7,907 cells and macros
   * - place_ingress_1
     - ingress
     - placement
     - -744
     - -697
     - not run
     - not run
     - not run
     - 12,413 cells
   * - place_ingress_2
     - ingress
     - placement
     - -439
     - -116
     - not run
     - not run
     - not run
     - 13,139 cells
   * - place_ingress_3
     - ingress
     - placement
     - -382
     - -115
     - not run
     - not run
     - not run
     - 14,378 cells
   * - place_top_1, run 1
     - top
     - placement
     - -3,253
     - not read
     - not run
     - not run
     - not run
     - 114,423 die
   * - place_top_1, run 2
     - top
     - placement
     - +109
     - 0
     - -4.1 at SS, before the tree
     - not run
     - not run
     - 114,423 die
   * - place_ingress_4
     - ingress
     - placement
     - -86
     - -73.8
     - not run
     - not run
     - not run
     - 14,363 cells
   * - cts_bank_1
     - bank
     - clock tree, stopped in hold repair
     - -342 before repair
     - not read
     - -121 at FF before repair
     - not run
     - not run
     - not read
   * - cts_ingress_1
     - ingress
     - clock tree, stopped in setup repair
     - -229 before repair
     - -161 before repair
     - not read
     - not run
     - not run
     - not read
   * - route_bank_1
     - bank
     - GDS and sign-off run
     - +23.8
     - 0
     - -2.2 at FF
     - 0
     - 0 (router), sign-off DRC passed
     - 7,841 cells, 17,465 die
   * - cts_ingress_1, run 2
     - ingress
     - global routing, stopped with overflow
     - -224 after the tree
     - -148 after the tree
     - +8.6 after the tree
     - not settled (extra iteration 30 of 50)
     - not run
     - 14,363 cells at placement
   * - cts_top_1
     - top
     - clock tree
     - -393
     - -11.5
     - +9.0
     - not run
     - not run
     - 132,378 die
   * - route_bank_2
     - bank
     - GDS and sign-off run
     - +16.1
     - 0
     - +8.0
     - 0
     - 1 short (router and sign-off routing check), sign-off DRC passed
     - 7,922 cells, 17,465 die
   * - route_ingress_1
     - ingress
     - detailed routing, killed out of memory in its third pass
     - -176 after global routing
     - -298 after global routing
     - +14.8 after global routing
     - 0
     - 15,934 after the second pass
     - 14,730 cells at global routing
   * - place_ingress_6
     - ingress
     - placement
     - -62
     - -3.1
     - not run
     - not run
     - not run
     - 14,794 cells
   * - route_top_1, run 1
     - top
     - global routing (detailed routing stopped)
     - -225 after global routing
     - -11.5 after global routing
     - +10.2 after global routing
     - 0
     - not run
     - 132,378 die
   * - route_top_1, trial
     - top
     - detailed routing
     - -87 after global routing
     - -14.8 after global routing
     - +7.4 after global routing
     - 0
     - 0 (router)
     - 132,378 die
   * - route_bank_3
     - bank
     - transition ECO, GDS and sign-off run
     - +16.1
     - 0
     - +8.0
     - 0
     - 1 short (sign-off routing check), sign-off DRC passed
     - 7,922 cells, 17,465 die
   * - route_ingress_2
     - ingress
     - global routing, stopped with overflow twice
     - -61.5 with the tree
     - -1.07 with the tree
     - +11.7 with the tree
     - 809 after 50 rounds (second attempt)
     - not run
     - 15,073 cells with the tree
   * - route_top_2, run 1
     - top
     - transition ECO after detailed routing
     - +58.0, extracted
     - 0
     - -14.9, extracted
     - 0
     - 0 (router)
     - 134,373 die
   * - route_top_2, run 2
     - top
     - transition ECO after detailed routing
     - +56.4, extracted
     - 0
     - -6.3, extracted
     - 0
     - 0 (router)
     - 134,373 die
   * - route_top_2, run 3
     - top
     - transition ECO after detailed routing
     - +9.2, extracted
     - 0
     - -15.6, extracted
     - 0
     - 0 (router)
     - 134,373 die
   * - route_ingress_3
     - ingress
     - GDS after the ECO (16 window entries)
     - +3.8, extracted
     - 0
     - +1.1, extracted
     - 0 after 11 rounds
     - 0 (router, 23 passes)
     - 22,731 die
   * - route_top_3
     - top
     - transition ECO after detailed routing
     - +81.6, extracted
     - 0
     - +7.6, extracted
     - 0
     - 0 (router)
     - 125,538 die
   * - route_top_3, final views
     - top
     - GDS after the ECO on the ingress's final views
     - +18.7, extracted
     - 0
     - -50.7 at FF, extracted
     - 0
     - 0 (router)
     - 125,538 die
   * - eco_route_1
     - bank, ingress
     - buffering ECO with incremental routing: bank 0 violations after 61 passes; ingress stopped in the router's first pass
     - bank +16.1, ingress +3.8 (before the stage)
     - 0
     - bank +8.2, ingress +1.1 (before the stage)
     - not measured
     - bank 0; ingress 27,038 at 80% of the first pass, stopped
     - unchanged
   * - eco_route_2
     - ingress
     - buffering ECO with every wire kept through incremental global routing; stopped after the router's ninth pass
     - +3.8 (before the stage)
     - 0
     - +1.1 (before the stage)
     - not measured
     - 2,278 after nine passes (11,130 after the first), 93% in one 40 x 40 um
     - unchanged
   * - signoff_ingress_1
     - ingress
     - sign-off run of the GDS of route_ingress_3
     - +3.8, sign-off
     - 0
     - +1.1, sign-off
     - not measured
     - 0 (sign-off routing and drc passed)
     - 22,731 die
   * - route_top_4
     - top
     - GDS and sign-off run on the partitions' final views
     - +73.1, extracted
     - 0
     - -104.3 at SS in shift mode, sign-off (reset synchronizers); functional mode met
     - 0
     - 0 (router); 5 shorts of VSS at partition edges (sign-off)
     - 125,538 die
   * - route_top_5
     - top
     - GDS and sign-off run, from the floorplan with port buffers and the balanced clock
     - +34.0, sign-off
     - 0
     - +11.4 at FF, sign-off, both modes
     - 0
     - 0 (router and sign-off routing check); 1,134 M6.W.2 markers of the
       power grid's via stacks (sign-off drc)
     - 129,189 die
   * - route_top_6
     - top
     - GDS from the capped power grid, with the ECO stage that keeps every wire; sign-off run, SIGNOFF FAIL on electrical only
     - +59.2, sign-off
     - 0
     - +11.6 at FF, sign-off, both modes
     - 0
     - 0 (router, sign-off routing and drc checks)
     - 129,189 die
   * - route_bank_4
     - bank
     - GDS after the buffering ECO; SIGNOFF PASS
     - +15.9, sign-off
     - 0
     - +8.5, sign-off
     - 0
     - 0 (sign-off routing and drc passed)
     - 17,465 die
   * - route_top_7
     - top
     - GDS from the buffering ECO in four rounds, each after the first on extracted wires; sign-off run, SIGNOFF OPEN on levels only (the ingress)
     - +56.0, sign-off
     - 0
     - +11.6 at FF, sign-off, both modes
     - 0
     - 0 (router, sign-off routing and drc checks)
     - 129,189 die
   * - cts_ingress_2
     - ingress
     - clock tree with a buffered port wire and the tree built at the functional test-control values, global routing with a 25% slew margin; routed on in route_ingress_4
     - -16.7, global routing
     - -0.02
     - +14.9
     - 0
     - see route_ingress_4
     - 12,998 um2 of cells, 61%
   * - route_ingress_4
     - ingress
     - GDS after the swap ECO, views, sign-off run: SIGNOFF FAIL on clocks (DR-9, 14 port registers 58.4 ps early), open on electrical (236 slow pins, worst 867.9 ps) and size
     - +5.7, sign-off
     - 0
     - +4.8, sign-off
     - 0
     - 0 (router, 17 passes; sign-off routing and drc passed)
     - 22,731 die
   * - cts_ingress_3
     - ingress
     - clock tree with early port registers delayed (138 buffers); global routing with the crowded area kept back stopped with overflow at two settings; a placement with that area at 45% density
     - +1.06, tree; -14.62, the 45% placement
     - 0, tree; -0.36, the 45% placement
     - +13.35, tree
     - not cleared after 50 extra rounds, both settings
     - not run
     - 12,912 um2 of cells, 61% (tree)
   * - route_ingress_5
     - ingress
     - from synthesis in an empty build folder, the crowded area placed at 45%, to GDS after the swap ECO, views, sign-off run: SIGNOFF FAIL on clocks (DR-9, 1 of 329 port registers 56.4 ps early), open on electrical (34 slow pins, worst 369.9 ps) and size
     - +6.4, sign-off
     - 0
     - +8.1, sign-off
     - 0
     - 0 (router, 17 passes in 58 min; sign-off routing and drc passed)
     - 22,731 die
   * - eco_route_3
     - ingress
     - buffering ECO trial on the database of route_ingress_5, two rounds, GDS, views, sign-off run: SIGNOFF FAIL on clocks (clock-pin slew 84.6 ps at TT on 4 registers after a tree net was routed again; DR-9 met), open on electrical (17 slow pins, worst 327.8 ps) and size
     - +3.0, sign-off
     - 0
     - +7.4, sign-off
     - 0
     - 0 (router, both rounds; sign-off routing and drc passed)
     - 22,731 die
   * - route_bank_5
     - bank
     - rebuilt from synthesis with the committed flow: the router's M4 short at row memory 1 survived four ECO rounds of its net alone (sign-off run without record: SIGNOFF FAIL on routing only); with the violation's neighbours routed again, round 2 ended clean; GDS, views, SIGNOFF PASS
     - +14.0, sign-off
     - 0
     - +8.3, sign-off
     - 0
     - 0 (router after ECO round 2; sign-off routing and drc passed)
     - 17,465 die
   * - eco_route_4
     - ingress
     - buffering ECO in four rounds on the database of route_ingress_5, slow nets split halfway; GDS, views, sign-off run: SIGNOFF OPEN on clocks (clock-pin slew 84.6 ps at TT on 4 registers behind a tree net routed again for its new delay buffers) and size; electrical and DR-9 met
     - +2.2, sign-off
     - 0
     - +6.3, sign-off
     - 0
     - 0 (router, rounds 1 and 2; sign-off routing and drc passed)
     - 22,731 die
   * - route_top_8
     - top
     - from the floorplan to GDS on the views of route_bank_5 and eco_route_4; flat timing met in all four sessions, skew 82.1 ps, idle power 2.3%; sign-off run: SIGNOFF OPEN on levels only (the ingress)
     - +26.6, sign-off
     - 0
     - +10.2, sign-off; flat +6.3 at FF
     - 0
     - 0 (router, 4 passes; ECO round 1 clean)
     - 129,189 die
   * - route_bank_6
     - bank
     - rebuilt from synthesis in an empty build folder on a new machine, to GDS and views; sign-off run with --record: SIGNOFF PASS, every figure as in route_bank_5
     - +14.0, sign-off
     - 0
     - +8.3, sign-off
     - 0
     - 0 (router after ECO round 2; sign-off routing and drc passed)
     - 17,465 die
   * - eco_revision_bank_1
     - bank
     - ECO revision (10 ps hold uncertainty, 120 ps transition) on the database of route_bank_6: 123 cells added, 51 resized, 14 moved (0.023%), GDS, views; sign-off run with --record: SIGNOFF PASS, 29 checks
     - +12.9, sign-off
     - 0
     - +7.7, sign-off
     - 0
     - 0 (router after rounds 1 and 2; sign-off routing and drc passed)
     - 17,465 die
   * - eco_revision_bank_2
     - bank
     - ECO revision with slow drivers first swapped to SLVT (104 swaps), on the database of route_bank_6: 25 cells added, 12 resized, 3 moved (0.005%), GDS, views; sign-off run with --record: SIGNOFF PASS, 29 checks
     - +12.4, sign-off
     - 0
     - +8.2, sign-off
     - 0
     - 0 (router after round 1; sign-off routing and drc passed)
     - 17,465 die
   * - eco_revision_ingress_1
     - ingress
     - ECO revision on the database of route_ingress_6: round 1's repair (557 drivers resized, 155 nets split, 526 cells added, 5,799 nets to route, 4,541 of them neighbours); detailed routing stopped after 16 passes
     - not run
     - not run
     - not run
     - not run
     - 689 (router, pass 16)
     - 22,731 die
   * - eco_revision_ingress_2
     - ingress
     - the same without neighbours' nets (2,078 nets to route); detailed routing still running at the record
     - not run
     - not run
     - not run
     - not run
     - 903 (router, pass 14)
     - 22,731 die
   * - eco_revision_ingress_3
     - ingress
     - ECO revision with slow drivers first swapped to SLVT (864 swaps; round 1 routes 692 nets); detailed routing stopped after 17 passes, stalled at 250 to 330 violations in x 40 to 80 um, y 115 to 145 um
     - +6.5, flow, before routing
     - not run
     - +6.0, flow, before routing
     - none reported
     - 331 (router, pass 17)
     - 22,731 die
   * - eco_revision_ingress_4
     - ingress
     - as eco_revision_ingress_3 with M2 to M4 kept back in x 40 to 80 um, y 115 to 145 um in global routing; router's curve unchanged, stopped after 8 passes, 596 of 704 violations in x 50 to 70 um, y 130 to 140 um
     - +6.5, flow, before routing
     - not run
     - +6.0, flow, before routing
     - none reported
     - 704 (router, pass 8)
     - 22,731 die
   * - eco_revision_ingress_5
     - ingress
     - as eco_revision_ingress_3, with the wires of 2,333 nets in x 48 to 72 um, y 128 to 142 um removed at the start; detailed routing still running at the record
     - +6.5, flow, before routing
     - not run
     - +6.0, flow, before routing
     - none reported
     - 152 (router, pass 14)
     - 22,731 die
   * - eco_revision_ingress_6
     - ingress
     - the flow of eco_revision_ingress_5 again from round 1: detailed routing fell to 33 violations after 30 passes and 21 after 40, in eight spots in x 55 to 60 um, y 130 to 138 um; stopped in pass 43 after 3 h 7 min, no database
     - +6.5, flow, before routing
     - not run
     - +6.0, flow, before routing
     - none reported
     - 21 (router, pass 42)
     - 22,731 die
   * - route_ingress_6
     - ingress
     - rebuilt from synthesis in an empty build folder on a new machine, to GDS and views; sign-off run with --record: SIGNOFF OPEN on clocks and size, every figure as in eco_route_4
     - +2.2, sign-off
     - 0
     - +6.3, sign-off
     - 0
     - 0 (router, rounds 1 and 2; sign-off routing and drc passed)
     - 22,731 die
   * - route_top_9
     - top
     - repaired RTL of 0b8f5f8 from synthesis to GDS on the views of route_bank_6 and route_ingress_6, with the new clock leaf ECO (two clock nets across bank 2 given double spacing, worst clock pin 67.0 to 51.5 ps at TT); flat timing met in all four sessions, skew 91.4 ps, idle power 2.3%; sign-off run: SIGNOFF OPEN on levels only (the ingress)
     - +48.7, sign-off
     - 0
     - +7.5, sign-off; flat +6.3 at FF
     - 0
     - 0 (router, 4 passes; ECO round 1 and clock leaf ECO clean)
     - 129,189 die

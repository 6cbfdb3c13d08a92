Bank rebuilt from the committed flow, and its macro short cleared
=================================================================

``wue_bank`` rebuilt from synthesis in an empty build folder with the
committed flow, to GDS, views and a sign-off run without ``--record``;
then, with the flow of commits ca842af and a580c17, its buffering ECO run
again from the swap ECO's database, finish, views and a full ``signoff
run`` with ``--record``.

.. image:: wue_bank_final_5.png
   :width: 480

Rebuild (flow of commit bb8f5b8, 8 threads)
  Placement, tree, global routing and detailed routing repeated
  runs/route_bank_2.rst to the figure: placed -4.12 ps, tree -67.04 ps,
  -22.80 ps after global routing's repair, and the router's one M4 short
  between ``net11177`` and ``g_macro[1]``. Each of the four ECO rounds
  routed that net again for 50 passes, 16 to 23 min and 20.5 to 21.0 GB
  each, and ended with the short at another place along the same wire::

    eco_route: 0 cells added, 1 nets to route, 1 wires removed
    violation type: Short  srcs: inst:g_macro\[1\].u_sram.u_macro net:net11177
        bbox = (10.3090, 81.1680) - (10.4200, 81.1920) on Layer M4
    worst slack max 15.35   worst slack min 33.71   tns max 0.00      (finish, SS)

  ``signoff run signoff/wue_bank.toml --out build/signoff/wue_bank_6``
  without ``--record``: SIGNOFF FAIL, 27 passed, routing failed on the
  short alone; setup +13.7 ps, hold +8.3 ps, 16.75 mW.

Why the short stays
  A probe of the last round's database, with its DEF::

    net11177 ( place11176 A ) ( g_macro\[1\].u_sram.u_macro wdata_in[5] ) ( place11177 Y )
      NEW M5 ( 10332 62748 ) ( * 83916 )
      NEW M4 ( 10332 83916 ) ( 10665 * )
      NEW M4 ( 10332 83916 ) VIA45
      NEW M3 ( 10665 79452 ) ( * 84732 )
      NEW M4 ( 10508 84732 0 ) ( 10665 * )

  The driver stands 57 um east of the macro's pin column at (67.3, 79.1)
  um and one load, a repeater, 28 um south of the pin at (10.4, 56.4) um.
  The wire to the repeater runs on M5 over ``g_macro[1]`` (2.16 to 10.52
  um in x, from y 74.4 um) at x = 10.332 um and comes down to M4 inside
  the macro's M4 obstruction, which ends at x = 10.42 um, 76 nm short of
  the pins. No supply strap is in the way: the nearest M5 straps stand at
  x = 7.56 and 11.88 um. The ECO removed the net's wire alone and kept
  its route guides, so the router laid the same wire each time beside the
  same neighbours in the crowded pin column.

Fix (flow/eco_route.tcl of commit ca842af)
  Each violation left in the round before is routed again with every
  signal net whose route guides come within ``ECO_DRC_REACH`` (2 um) of
  it::

    round 1: eco_route: 1 violations left by the router before, 60 nets beside them to route again
             violations after each pass: 66  43  42  2 ... 1        (50 passes, 12 min 28 s, peak 22.6 GB at 10 threads)
             the same net's short again, at (10.309, 84.192) um
    round 2: eco_route: 1 violations left by the router before, 56 nets beside them to route again
             violations after each pass: 59  26  26  0              (10 min 12 s, peak 22.2 GB)
    round 3: eco_route: round 3 changed no net, wue_bank written

  Round 4 then read the violation report that the rebuild's round 3 had
  left in the build folder, since round 3 of this run routed nothing and
  wrote none, and routed 59 nets again round a short that no longer
  existed (69, 37, 37, 0 violations). Each round now removes its own
  report before it runs (flow/physical.mk, commit a580c17); round 4 was
  run again and changed nothing::

    worst slack max 15.42   worst slack min 33.71   tns max 0.00      (finish, SS)
    gds: PASS build/wue_bank/6_final.gds, 195 cells

  ``make check-own``: scan shift through 4 chains, SLVT 1.4%, hold
  buffers 0.82%, clock-pin slew 60.0 ps at TT at worst (at
  ``clkbuf_memory_g_macro_2__u_sram_u_macro/Y``, 0 of 7,015 pins over),
  layers; all pass.

Sign-off run
  ``signoff run signoff/wue_bank.toml --out build/signoff/wue_bank_7 -j 6
  --record``::

    PASS  placement    4 of 4     PASS  size         2 of 2    PASS  structure    6 of 6
    PASS  grid         7 of 7     PASS  design      14 of 14   PASS  equiv        6 of 6
    PASS  crossings    2 of 2     PASS  lvs          7 of 7    PASS  parasitics   3 of 3
    PASS  electrical  13 of 13    PASS  slack       36 of 36   PASS  corners     11 of 11
    PASS  macros       7 of 7     PASS  exceptions   3 of 3    PASS  constrained 19 of 19
    PASS  clocks      10 of 10    PASS  sdc         22 of 22   PASS  bench       15 of 15
    PASS  routing      6 of 6     PASS  coverage     3 of 3    PASS  power        3 of 3
    PASS  gatesim     24 of 24    PASS  drc          3 of 3    PASS  ir           2 of 2
    PASS  mutants      2 of 2     PASS  rtl          7 of 7    PASS  lock         2 of 2
    SIGNOFF PASS wue_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  Setup +14.0 ps, hold +8.3 ps, 16.75 mW, 271,922 um of wire;
  runs/signoff.csv holds the bank's row from this run, which replaces
  that of runs/route_bank_4.rst. The bank is signed off on a database
  that the committed flow builds.

What follows
  - The router reached the pin column over the macro on M5 here because
    the column is crowded; a wider channel beside the row macros, or M5
    kept off the macros at global routing, would keep such wires out of
    the macro's obstruction from the start. Neither is in the flow.

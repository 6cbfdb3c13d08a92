Ingress sign-off run
====================

The first ``signoff run`` of ``wue_ingress``, on the final database of
runs/route_ingress_3.rst (RTL of commit 777520f, the swap ECO of commit
e63aca2, no wire changed after detailed routing), in both modes, at 4
cores::

    signoff run signoff/wue_ingress.toml --out build/signoff/wue_ingress -j 4

It took 47 minutes. Its lines, in the order printed::

    PASS  placement    4 of 4 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 79916 cells (at most 63000), buffers and ties aside; 42000 planned
    PASS  structure    6 of 6     PASS  design       14 of 14   PASS  grid        7 of 7
    PASS  crossings    2 of 2     PASS  lvs           7 of 7    PASS  equiv       5 of 5
    PASS  parasitics   3 of 3
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 412 pins over; worst _149751_/A2 0.4985 ns (at most 0.16), _124727_/C 0.4591 ns (at most 0.16)
            fail slew/func/TT: 189 pins over; worst _149751_/A2 0.4795 ns (at most 0.16), _124727_/C 0.4208 ns (at most 0.16)
            fail slew/func/FF: 163 pins over; worst _149751_/A2 0.4697 ns (at most 0.16), _124727_/C 0.4017 ns (at most 0.16)
            (the same three lines for shift mode)
    PASS  slack        30 of 30   PASS  corners     11 of 11   PASS  bench      15 of 15
    PASS  coverage     3 of 3     PASS  exceptions   3 of 3    PASS  constrained 19 of 19
    PASS  clocks      10 of 10    PASS  sdc         22 of 22   PASS  power       3 of 3
    PASS  routing      6 of 6     PASS  ir           2 of 2    PASS  rtl         5 of 5
    PASS  gatesim     24 of 24    PASS  drc          3 of 3    PASS  mutants     2 of 2
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for wue_ingress: run once with --record, and commit it
    figures: ... synth_cells=86501 die_area_um2=22731 cell_area_um2=12857 power_mw=3.0968
             period_ns=1.111 setup_slack_ns=0.003755 hold_slack_ns=0.001055 timed_endpoints=38908
    SIGNOFF FAIL wue_ingress (not signed off): 24 passed; failed: electrical, record; open: size

Reading
  - Setup +3.8 ps and hold +1.1 ps, as the flow's own extraction read them
    after the ECO. The ECO's 3 ps setup margin held.
  - The 412 slow pins are those the ECO listed (runs/route_ingress_3.rst).
    They need buffers, and the stage that buffers on the routed database
    could not route the ingress incrementally (runs/eco_route_1.rst).
  - drc ran on 51 of the die's 253 windows, as the tool draws them.
  - record: a second run with ``--record`` (``--out
    build/signoff/wue_ingress_rec``) passed the same checks up to rtl and
    was then killed by the kernel for memory (8.1 GB) while the bank's
    ECO and the top's run shared the machine. A third, on the same
    database and alone beside one detailed routing, ended::

        SIGNOFF OPEN wue_ingress (not signed off): 24 passed; open: size, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
        N/A   record       21 figures were written to runs/signoff.csv, not compared

    with the same figures (setup +3.8 ps, hold +1.1 ps, 3.097 mW, 412
    pins over 160 ps at SS), and runs/signoff.csv now holds its row.

Own checks (``make check-own LEVEL=wue_ingress``, on the same database)::

    check_scan: PASS wue_ingress scan shift, 4 chains, database checks and simulation passed (607 s)
    check_slvt: PASS wue_ingress, SLVT 4.3% of 99686 standard cells (4252), limit 35%
    check_hold_area: PASS wue_ingress, 1670 hold buffers of 121.7 um2, 0.95% of 12856.6 um2 standard-cell area, limit 10%
    check_clock_slew: FAIL wue_ingress TT func, worst 149.4 ps at clkbuf_0_clk/A, 2 of 11447 clock pins over 60 ps
    check_clock_slew: INFO wue_ingress SS func, worst 199.9 ps at clkbuf_0_clk/A over 11447 clock pins
    check_layers: PASS wue_ingress, 0 of 99830 signal wires above M5

  The two pins over 60 ps at TT are the inputs of the first buffers: the
  ``clk`` port on the north edge at (49.3, 226.7) um feeds the delay chain's
  first buffer 13 um away and the tree's root buffer ``clkbuf_0_clk`` at
  (50.6, 113.7) um, 113 um down one plain wire. Every register clock pin
  reads 45.7 ps or less at TT, and the sign-off clocks check passes. A
  buffer on that wire, by the clock tree stage's own repair of the root
  net, is the fix; it needs the ingress's tree and routing run again.

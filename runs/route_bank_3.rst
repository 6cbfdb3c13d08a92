Bank, transition ECO on the routed database
===========================================

``wue_bank`` from its routed database of runs/route_bank_2.rst through the
new ECO stage (``make eco``), fill, extraction and GDS, then a full
sign-off run with ``--record``. Flow of commit 48092c5 at 4 threads; the
bank's placement, tree, global and detailed routing were kept (``make -o``
on their stamps), since the scripts changed since then issue the same
commands for the bank.

.. image:: wue_bank_final_3.png
   :width: 480

The ECO
  Sign-off had read five data pins over the 160 ps limit, worst 164.5 ps.
  The stage's own extraction read the same five pins, to 0.02 ps::

    place13833/A                          160.00  164.52   -4.52 (VIOLATED)
    _055124_/B                            160.00  162.76   -2.76 (VIOLATED)
    u_out_fifo.entry[9][6]$_DFFE_PP_/SI   160.00  161.09   -1.09 (VIOLATED)
    _055260_/A                            160.00  161.04   -1.04 (VIOLATED)
    cfg_addr_q[2]$_DFFE_PP_/QN            160.00  161.02   -1.02 (VIOLATED)

  Three drivers serve them. Each was swapped to its SLVT twin, which has
  the same footprint and pins, so no wire moved::

    eco: cfg_addr_q\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL for place13833/A
    eco: place13798 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL for place13797/A
    eco: place12963 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL for _100772_/A1
    worst slack max 16.11   worst slack min 8.20     (after the swaps, extracted)

Attempts that failed
  The first version of the stage repaired slew and hold with buffers,
  destroyed the wire of the net in the short (``net11177``) and ran
  detailed routing again. The router rebuilt every net from its guides,
  reported thousands of broken nets and crashed, with incremental global
  routing and without it::

    Error: checkConnectivity break, net cfg_addr[6]
    Segmentation fault

  The stage therefore changes no wire. The second version wrote its
  database after extraction. Sign-off then found 8 wires missing from the
  GDS and 4,650 corner-spacing errors, with the note "no wire has a patch:
  extract_parasitics drops them". The swaps are now found on the extracted
  copy and applied to a fresh read of the routed database
  (``flow/eco_apply.tcl``).

Lines from the sign-off run (``signoff run signoff/wue_bank.toml --record``)::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    OPEN  routing      5 of 6 items passed
    figures: ... power_mw=16.754 ... setup_slack_ns=0.016073 hold_slack_ns=0.008043 ...
    SIGNOFF OPEN wue_bank (not signed off): 26 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures went into runs/signoff.csv, so later runs are held to them.

Own checks on this database (``make check-own LEVEL=wue_bank``)::

    check_scan: PASS wue_bank scan shift, 4 chains, database checks and simulation passed (300 s)
    check_slvt: PASS wue_bank, SLVT 1.4% of 60689 standard cells (874), limit 35%
    check_hold_area: PASS wue_bank, 891 hold buffers of 65.0 um2, 0.82% of 7921.8 um2 standard-cell area, limit 10%
    check_clock_slew: PASS wue_bank, worst 60.0 ps at TT, every clock pin within 60 ps in func and shift
    check_layers: PASS wue_bank, 0 of 61074 signal wires above M5

.. list-table::
   :header-rows: 1

   * - Figure
     - route_bank_2
     - This run
   * - setup slack at SS, sign-off
     - +16.1 ps
     - +16.1 ps
   * - hold slack, sign-off
     - +8.0 ps
     - +8.0 ps
   * - worst slew on a data pin at SS
     - 164.5 ps, 5 pins over
     - no pin over 160 ps
   * - routing
     - 1 short
     - 1 short
   * - checks passed
     - 22
     - 26

Open
  The short on M4, where a wire into row memory 1's ``wdata_in[5]`` jogs
  into the memory's edge at (10.364, 81.132) um, stays. Only a new
  detailed routing can clear it, and none was run in this pass.

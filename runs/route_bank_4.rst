Bank: the short cleared by the buffering ECO
============================================

``wue_bank`` from its swap ECO database (runs/route_bank_3.rst) through the
buffering and hold ECO with incremental routing (``make eco-route``, flow of
commit 6a6de17, 4 threads), finish, views and a full ``signoff run`` with
``--record``. The swap ECO database was made by ``flow/eco.tcl`` of commit
e63aca2, which is unchanged since.

.. image:: wue_bank_final_4.png
   :width: 480

ECO
  The one net of the router's violation report (``net11177``, the M4 short
  at row memory 1's edge) had its wire removed; nothing needed buffering
  and no hold path was under the 6 ps margin::

    worst slack max 16.11   worst slack min 8.20                (before)
    eco_route: 0 cells added, 1 nets to route, 1 wires removed
    Completing 30% with 31 violations.                          (first pass)
    [INFO DRT-0199]   Number of violations = 0.                 (after 50 passes)
    [INFO DRT-0267] cpu time = 02:53:16, elapsed time = 00:48:16, memory = 19078.61 (MB), peak = 20391.39 (MB)

  A first start of this run was killed by the kernel for memory while the
  ingress's sign-off run and the top's ECO ran beside it; it was started
  again alone with them finished or smaller. runs/eco_route_1.rst has the
  trial run of the same steps.

Finish (SS)::

    worst slack max 16.49   worst slack min 33.53   tns max 0.00
    gds: PASS build/wue_bank/6_final.gds, 196 cells

  The views were written again from this database, one corner a session.

Sign-off run
  ``signoff run signoff/wue_bank.toml --out build/signoff/wue_bank_5 -j 6
  --record``. A run started before it was stopped at its routing check,
  which now passed and so failed on the stale pending row for the short
  ("nothing fails under the pending row wue_bank:routing: remove the
  row"); the row was removed and the run started again::

    PASS  placement    4 of 4     PASS  grid         7 of 7    PASS  size        2 of 2
    PASS  structure    6 of 6     PASS  design      14 of 14   PASS  equiv       6 of 6
    PASS  macros       7 of 7     PASS  lvs          7 of 7    PASS  electrical 13 of 13
    PASS  parasitics   3 of 3     PASS  slack       36 of 36   PASS  corners    11 of 11
    PASS  crossings    2 of 2     PASS  coverage     3 of 3    PASS  routing     6 of 6
    PASS  power        3 of 3     PASS  exceptions   3 of 3    PASS  constrained 19 of 19
    PASS  clocks      10 of 10    PASS  sdc         22 of 22   PASS  bench      15 of 15
    PASS  ir           2 of 2     PASS  gatesim     24 of 24   PASS  drc         3 of 3
    PASS  mutants      2 of 2     PASS  rtl          7 of 7
    SIGNOFF PASS wue_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures after the run
  runs/signoff.csv holds the bank's row from this run: setup +15.9 ps
  (was +16.1 ps), hold +8.5 ps (was +8.0 ps), 16.75 mW, 55,457 cells after
  synthesis, 271,884 um of wire. The bank is signed off on this GDS.

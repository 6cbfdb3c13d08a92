Buffering and hold ECO with incremental routing
===============================================

The transition ECO of ``flow/eco.tcl`` only swaps cells to a twin of the
same footprint, so it cannot buffer a slow edge, add a hold buffer or clear
the bank's short. These runs tried a stage that changes wires
(``flow/eco_route.tcl``, target ``eco-route``): repair on the extracted
wires, new and resized cells placed with every other cell locked, the wires
of each changed net removed, incremental global routing, and detailed
routing of the same database. OpenROAD 26Q2.

Bank, the short alone
  The bank's ECO database (runs/route_bank_3.rst) with the one net of the
  router's violation report removed, at 4 threads; the script then called
  the flow's ``repair_design_free_test`` and repaired no hold, which made no
  change on the bank::

    worst slack max 16.11   worst slack min 8.20          (before)
    final | +0.0% | 0 | 0 | 0 | 0                         (slew repair, nothing to do)
    eco_route: 0 cells added, 1 nets to route, 1 wires removed
    Completing 30% with 31 violations.                    (first pass; the full routing had 2,353 here)
    [INFO DRT-0199]   Number of violations = 37.          (first and second passes, 17 minutes each)
    [INFO DRT-0199]   Number of violations = 3.           (third pass)
    [INFO DRT-0199]   Number of violations = 0.           (61st pass)
    [INFO DRT-0267] cpu time = 02:57:57, elapsed time = 00:48:54, memory = 18080.86 (MB), peak = 19295.02 (MB)

  The router kept every other wire and cleared the short. Each of its
  first two passes still walks the whole partition, so the stage costs
  about what a full routing of the bank costs, in time and memory.

Ingress, first attempt
  The ingress's ECO database (runs/route_ingress_3.rst), at 8 threads::

    [INFO RSZ-0034] Found 110 slew violations.
    [INFO RSZ-0038] Inserted 93 buffers in 110 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.              (functional mode, 6 ps margin)
    eco_route: 95 cells added, 194 nets to route, 97 wires removed
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_g_channel\[0\].u_channel.clk
    [INFO DRT-0157] Number of guides:     1059956         (the full routing read 1,088,868)
    Completing 30% with 32464 violations.
    Completing 90% with 89268 violations.

  Diagnosis: incremental global routing knows the guides but not the
  routed wires, so it saw M4 and M5 at 4.5% and 2.6% of use and moved
  thousands of unchanged nets. A probe run of the same steps compared
  every net's guides before and after: 4,389 nets had new guides, for 194
  changed nets. Their wires then stood outside their guides. The run was
  stopped in its first pass.

  Fix: the stage records every net's guides and non-default rule before
  the repair, and gives them back to every net that is not routed again.

Ingress, second attempt
  With the guides given back::

    eco_route: guides of 4215 unchanged nets restored
    [INFO DRT-0157] Number of guides:     1087146
    Completing 30% with 10398 violations.                 (the full routing had 11,439 here)
    Completing 80% with 27038 violations.                 (33,069; 35.1 GB)

  The router routed the ingress as if from the start, where on the bank it
  had kept the wires. The cause was not found: the runs differ in the 95
  new cells and 194 changed nets, against none and one. A full detailed
  routing of the ingress took 3 h 37 min and 23 passes, so the run was
  stopped in its first pass, and the ingress skips the stage
  (``ECO_ROUTE_wue_ingress = 0``): its final database stays that of the
  swap ECO, with its 412 slow pins.

What follows
  The bank and the top take the stage. The ingress's slow edges are to be
  repaired with a slew margin at global routing and routed in full, on a
  machine of its own.

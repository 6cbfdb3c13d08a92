Bank, placement with SLVT repair
================================

The second placement of ``wue_bank``, from the RTL in which each pipeline
loop of ``wue_bank_adam`` has its own index variable. Synthesis still maps
to LVT and RVT only, and timing repair may now swap cells to SLVT. Scan
flops, inferred clock gates, ideal clocks, 5% derates and 33 ps of setup
uncertainty at SS are as in the first placement.

.. image:: wue_bank_place_2.png
   :width: 480

Lines from the placement log::

    [INFO RSZ-0094] Found 84 endpoints with setup violations.
    [INFO RSZ-0051] Resized 335 instances: 4 up, 0 up match, 0 down, 331 VT
    Design area 7907 um^2 54% utilization.
    worst slack max -5.13
    tns max -17.46

Cause
  The first placement was synthesized from RTL in which the pipeline loops
  of ``wue_bank_adam`` shared one index variable. From the corrected RTL
  the level has 46,699 cells, and the FP32 units no longer miss by 270 ps.
  A control placement of the same netlist without SLVT ends at -46 ps,
  with its worst path from ``u_params.eps`` into the first stage of
  ``u_adam.u_x``.

Fix
  ``VT_LIST`` names SLVT after LVT and RVT. Synthesis keeps SLVT cells out
  of mapping, so they enter only where timing repair swaps them in.

Worst paths after repair
  The worst is the 32-bit count ``u_out_fifo.applied``, which the mapper
  left as a ripple of 20 OR gates (-5.1 ps). The next are the second
  stages of the multipliers ``u_beta2_v`` (-3.1 ps) and ``u_c1_gradient``
  (-2.3 ps) and the Newton step ``u_rsqrt.u_result`` (-0.2 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Without SLVT
     - This run
   * - synthesized cells
     - 45,176
     - 46,699
     - 46,699
   * - cells after placement
     - not counted
     - not counted
     - 49,570
   * - utilization, placed
     - 55%
     - 54%
     - 54%
   * - SLVT share of cells
     - 0%
     - 0%
     - 0.7% (331)
   * - WNS, TNS at SS
     - -272 ps, -59.5 ns
     - -46.3 ps, -0.22 ns
     - -5.1 ps, -17 ps
   * - failing endpoints
     - 373 before legalizing
     - 12 before legalizing
     - 13
   * - runtime of placement, 4 threads
     - 6 minutes
     - 6 minutes
     - 5.5 minutes

Synthesis with the final script, and with ``VT_LIST`` set to LVT and RVT
for the control run, wrote netlists identical to this run's. Global
routing, the clock tree and hold were not run.

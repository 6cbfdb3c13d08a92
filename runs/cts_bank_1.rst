Bank, first clock tree with inferred clock gates
================================================

The first clock tree of ``wue_bank``, built on the placement of the
current RTL (55% utilization, WNS -5.1 ps at SS with ideal clocks).
Synthesis had inferred 77 clock gates on enables of four or more
flip-flops, so the root gate's net fed 77 gates and 175 flip-flops
directly, and each gate's net had a tree of its own. The run was stopped
in hold repair, so no database was kept and no picture was drawn.

Lines from the log (``flow/cts.tcl``)::

    [INFO CTS-0011]  Clock net "g_macro\[0\].u_sram.clk" for macros has 77 sinks.
    [INFO CTS-0011]  Clock net "g_macro\[0\].u_sram.clk_regs" for registers has 175 sinks.
     181.53         network latency u_adam.u_rsqrt.u_half_t.stage1_carry[24]$_DFFE_PP_/CLK
             498.01 network latency disp_data_q[9]$_DFFE_PP_/CLK
             316.49 skew
    0* | ... | -341.692 | -7798.9 | ... | u_clocking.u_root_gate.u_icg/ENA
    [INFO RSZ-0046] Found 2981 endpoints with hold violations.
    0 | ... | -120.790 | -14244.393 | disp_data_q[12]$_DFFE_PP_/D

Cause
  The tree builder treats the inferred gates as macro sinks of the root
  gate's net and builds the gated nets apart. The register latencies then
  spread from 181 ps to 498 ps, so 2,981 hold endpoints failed at FF, the
  worst by 121 ps. The root gate itself is clocked at 94 ps, and its enable
  comes from registers clocked up to 498 ps, so the enable misses setup by
  342 ps.

Fix
  Synthesis infers no clock gates (``CLOCK_GATE_MIN_FLOPS`` = 0), and the
  partition's root gate is its only gate. The enabled registers take a
  multiplexer each, and the bank grew from 46,699 to 55,461 cells. An idle
  partition still stops its whole tree at the root.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - clock gates
     - 78 (77 inferred, 1 root)
   * - register latency at SS
     - 181 to 498 ps
   * - setup WNS after the tree, before repair
     - -342 ps at the root gate's enable
   * - hold endpoints failing, worst
     - 2,981, -121 ps

Bank, second routed pass
========================

``wue_bank`` from its placement of the first pass to GDS again, with the
fixes that the first sign-off run called for: a tie cell for every tied
pin, hold repair with 15 ps of margin, leaf clusters of at most 12 sinks
within 20 um, a clock buffer of its own for each row memory, and the
registers that synthesis removes listed under ``[[retimed]]``. Flow of
commit 5021f9e at 8 threads. The placement was kept from the run before
(``make -o`` on the placement stamps): the placement script has since
gained the ingress's routability option and the shared routing layers,
which issue the same commands for the bank.

.. image:: wue_bank_final_2.png
   :width: 480

Lines from the stage logs::

    worst slack max -4.12    tns max -25.85          (placement kept from the run before, SS)
    cts: g_macro\[1\].u_sram.u_macro clocked by clkbuf_memory_g_macro_1__u_sram_u_macro ... nearest leaf 23.558 um away
    worst slack max -67.04                           (tree stage, SS)
    Total          1746825   456007   26.10%   0 / 0 / 0   (global route, no overflow)
    worst slack max -22.80   worst slack min 15.02   (after global-route repair)
    [INFO DRT-0199]   Number of violations = 13012.  (first detailed pass)
    [INFO DRT-0199]   Number of violations = 1.      (after 62 passes, 51 minutes, 17.8 GB peak)
    worst slack max 16.84                            (final, SS, extracted)

The first attempt at the tree named the memory buffers after their
macros with the escaped brackets left in, and the SPEF reader stopped at
``clknet_memory_g_macro\_0\__u_sram_u_macro``. The names are now plain,
and the stage was run again from the tree.

Lines from the sign-off run (``signoff run signoff/wue_bank.toml``, both
modes)::

    OPEN  electrical   fail slew/func/SS: 5 pins over; worst place13833/A 0.1645 ns (at most 0.16)
    FAIL  routing      fail rules/Short/M4: 1 ... inst:g_macro[1].u_sram.u_macro and net11177 at 10.364 81.132 um
    FAIL  slack        fail pending/*: nothing fails under the pending row wue_bank:slack: remove the row
    FAIL  clocks       fail pending/*: nothing fails under the pending row wue_bank:clocks: remove the row
    FAIL  rtl          fail pending/*: nothing fails under the pending row wue_bank:rtl: remove the row
    figures: ... power_mw=16.754 ... setup_slack_ns=0.016073 hold_slack_ns=0.008043 ...
    SIGNOFF FAIL wue_bank (not signed off): 22 passed; failed: rtl, routing, slack, clocks; open: electrical, record

Slack, clock-pin slew and the RTL comparison now pass, so their pending
rows were removed. Gate-level simulation, DRC, LVS, equivalence, power
(16.75 mW), IR drop, mutants and coverage pass as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (route_bank_1)
     - This run
   * - setup slack at SS, extracted
     - +23.8 ps
     - +16.1 ps
   * - hold slack (worst of SS and FF, both modes)
     - -2.2 ps, 3 endpoints
     - +8.0 ps
   * - worst slew on a data pin at SS
     - 1,797 ps (tie cell on 256 pins)
     - 164.5 ps, 5 pins
   * - clock-pin slew at TT (sign-off)
     - 91.9 ps, 68 pins over 60 ps
     - passes
   * - clock-pin slew at TT (own check, memories included)
     - 120.0 ps at a memory's ``rclk``
     - 60.0 ps at a memory buffer's output, no pin over
   * - detailed-routing violations at the end
     - 0
     - 1 short
   * - power
     - 16.6 mW
     - 16.75 mW

Own checks on the routed bank (``make check-own LEVEL=wue_bank``): scan
shift PASS through 4 chains of 1,445 to 1,446 flops, SLVT 1.4% of 60,689
cells, hold buffers 0.82% of standard-cell area (891 buffers), clock-pin
slew PASS at TT in both modes (worst 60.0 ps; 88.7 ps at SS, reported
only).

Open
  The short lies where a signal wire on M4 meets the edge of memory 1's
  blockage, and the detailed router could not clear it in its last 40
  passes. The five slew misses are within 5 ps of the limit on data nets
  that were repaired against estimated wires only. Both belong to an ECO
  on the routed database: rip up and reroute the one net, and resize the
  five drivers. No passing run is recorded yet.

Design review
=============

The plan was checked against the requirements before design work began, by
working concrete cases through it. A second review of the plan gave five
more cases (R2-1 to R2-5). Every
fault below changed the specification (doc/interface.rst) or the plan
(doc/plan.rst) as stated, and each has the testbench run or flow run that
covers it. A run named ``test=NAME`` is a run of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Rows 0 to 3 in every beat. A hit on one window entry in cycle t+1
       can't use the sum started in t, so the link falls to 2 pairs per
       cycle.
     - high
     - Each entry keeps two FP32 partial sums, filled alternately by the
       parity of its own hit count, and adds them once when it leaves.
     - ``test=hot``, bit-exact, with its rate figure
   * - DR-2
     - Draining at every step end costs about 40 cycles, so a 512-beat step
       runs at about 3.7 pairs per cycle.
     - high
     - Steps follow each other without a drain. Entries carry their step,
       and a marker goes down each dispatch channel behind the step.
     - ``test=workload`` sustained segment, ``FIGURE pairs_per_kcycle``
   * - DR-3
     - Row 300 in pairs 0 and 2 of one beat would take two entries. A beat
       of row 7 then row 100 could hit the entry that row 7 evicts.
     - high
     - Per-beat rule: equal rows of a beat are summed by a fixed tree, each
       distinct row is matched against the window as it stood before the
       beat, hits merge, then misses evict.
     - ``test=window``, both sequences; message model
   * - DR-4
     - A root gate that closes before credits return hangs the link after a
       few bursts. A reset register behind the gate keeps the partition in
       reset.
     - high
     - The reset register and the enable logic sit ahead of the gate. The
       enable covers reset, credits, port valids and a hold time. The
       ingress takes its port valids from its link's port register, which
       runs on the free-running clock. The top loads parameters only after
       every partition reports ready.
     - ``test=bursts``, ``test=resets``, ``test=protocol`` (an APB reset
       followed by a core reset, and a core reset in every cycle of a commit)
   * - DR-5
     - Rows repeated within the tracker's reach stall the in-order bank, so
       random rows give about 0.79 updates per cycle per bank.
     - medium
     - None in the microarchitecture. Full rate is required only for rows
       spread evenly and not repeated within the reach. The specification
       states the stall and its cost.
     - ``test=random`` with ``FIGURE random_pairs_per_kcycle``
   * - DR-6
     - A driver that waits for step-done before committing deadlocked the
       block, and row access had no safe moment.
     - high
     - Step-done no longer waits for a commit. Row access is accepted only
       while halted and drained, and is refused otherwise.
     - ``test=steps``
   * - DR-7
     - v infinite or v = 0 with epsilon 0 makes the Newton step NaN.
     - medium
     - Zero, infinity, NaN, negative and subnormal inputs of the reciprocal
       square root are taken before the Newton step, by stated rules.
     - ``test=special``
   * - DR-8
     - A tree built to 120 ps at SS reads 81 ps at TT, over sign-off's
       60 ps clock-pin slew.
     - high
     - The tree is built to at most 60 ps at TT, about 90 ps at SS.
     - sign-off clocks check and the project's clock-slew script, at every
       level: the bank (runs/route_bank_4.rst) and the top
       (runs/route_top_7.rst, 48.6 ps) pass; the ingress's sign-off clocks
       check passes; the ingress with its clock port wire buffered passes
       both (runs/route_ingress_4.rst: 45.4 ps at TT, against 149.4 ps at a
       root-buffer input in runs/signoff_ingress_1.rst; runs/route_ingress_5.rst:
       40.6 ps)
   * - DR-9
     - With clock-to-output, setup, OCV and uncertainty a stage has about
       850 ps of logic, and port registers must lie within 55.6 ps of the
       mean arrival.
     - medium
     - Stages are sized for 850 ps, and port registers are budgeted within
       50 ps of the mean at SS and FF.
     - placed timing at SS of every level; sign-off clocks check: the
       bank and the top pass; the ingress fails, 14 of 332 port registers
       58.4 ps early in runs/route_ingress_4.rst, and with the tree stage's
       delayed port registers (``PORT_REGISTER_WINDOW``) 1 of 329, 56.4 ps
       early, in runs/route_ingress_5.rst, a register that the tree stage
       does not count as a port register. The buffering ECO counts every
       register of a port's cone (flow/port_registers.tcl); not yet met
   * - DR-10
     - A 2% top and 1% partition IR split dropped 2.7% at 1.6 W/mm2 with
       single feed points.
     - medium
     - 2.5% for the top, fed over bump pads on M9, and 0.5% per partition.
     - sign-off ir check at every level, passed by the bank, the ingress
       and the top (runs/route_top_5.rst: VDD 1.32%, VSS 1.28%)
   * - R2-1
     - Switching sets at the marker runs step 2 with step 1's parameters
       when software commits after step-done.
     - high
     - Step n uses set n mod 2. Every update carries its step parity and
       selects its set. The first beat of step n waits until commit n is
       loaded in every bank.
     - ``test=steps``, ``test=workload``; message model
   * - R2-2
     - v = 1.0 with beta2 = 0.999 rounds back to 1.0 in BF16 on every
       update, so v never decays.
     - high
     - The moments are rounded to BF16 stochastically from the FP32 result,
       with a per-bank LFSR of stated seed that advances once per update.
     - ``test=special``, a row updated many times at beta2 = 0.999
   * - R2-3
     - A commit loaded while marker 1 waits behind backpressure overwrites
       step 2's set.
     - high
     - Commit n is loaded into set n mod 2 only once every bank has applied
       step n - 2's last update. It stays pending until then.
     - ``test=steps`` (commits n + 2 and n + 3 against a bank held back by
       the egress), ``test=protocol`` (commits 0 to 2 back to back); message
       model
   * - R2-4
     - Halting in the middle of a step leaves window entries that never
       leave, so the block never drains.
     - high
     - Halt takes effect at the step boundary, after the beat with
       ``grad_last``. Row access needs the halt and the drained status.
     - ``test=steps``
   * - R2-5
     - A hot row with three new rows per beat becomes the oldest entry and
       leaves every 8 beats, so bank 0 stalls and the link runs at about 40%.
     - high
     - Eviction picks the least recently used entry of the oldest step,
       with the groups of a beat ordered by pair number.
     - ``test=window``, the hot row with three new rows per beat;
       ``test=protocol``, a full window taking a beat with ``grad_last``

Protocol and bank models
========================

Two Murphi models check the parts of Parotia-WUE where requests meet before
the window and tracker RTL is trusted. The message model
(``model/murphi/protocol.m``) follows beats, window entries, markers,
credits, parameter commits, halt, row access and the resets as messages
between the APB side, the ingress, the banks and the egress. The bank model
(``model/murphi/bank.m``) follows one bank cycle by cycle from the input
register through the queue, the tracker, the pipeline and the output FIFO.
Both are translated by rumur, compiled with ``cc -O2 -mcx16`` and run with
two threads.

Running the models
------------------

Run ``make model``, or the script directly::

    model/murphi/run_models.sh          # every model must pass
    model/murphi/run_models.sh --bad    # every broken variant must fail

Each model is generated, compiled and checked under ``build/model/``, with
its log beside it. A model that does not finish within 300 s fails, and so
does a missing ``rumur``. With ``--bad`` the script applies a one-line edit to
each model and passes only if the model then fails with the expected
message.

Message model
-------------

The message model contains the software (commits, halt, row access), the
APB side of both request and acknowledge crossings, the parameter loader, the
ingress with its coalescing window, one dispatch channel and one bank per
bank number, and the egress lanes. Every crossing is a pair of levels with
a synchronized copy on the far side, so a reset can land between any two
samples. A receiver asserts on a message that its state does not expect: a
credit above the reset value, an acknowledge without an open request, a
load pulse beyond the two sets, or an item out of step order.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - banks
     - 2 (rows 0 and 2 in bank 0, row 1 in bank 1)
     - 4
   * - pairs per beat
     - 2
     - 4
   * - ``WINDOW_ENTRIES``
     - 2, in 4 slots
     - 16
   * - steps after a reset
     - 3 (sets 0, 1, 0)
     - unbounded
   * - beats per step
     - 1 or 2
     - unbounded
   * - dispatch credits per channel
     - 1
     - 8
   * - bank pipeline
     - one stage between issue and state write
     - 22 cycles

The data check follows two tracked pairs instead of gradient values: the
first tagged pair of a run and a later one on the same row. Every update
that carries a tracked pair asserts that it is applied once and that the
later pair is not applied before the earlier one. When the block has drained,
every tracked pair accepted since the last core reset must have been applied.

The checks are:

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - an update asserts at issue and at its state write that set
       ``n mod 2`` of its bank holds commit ``n`` of its own step ``n``;
       the ingress asserts that no set is loaded more than two steps ahead
   * - data
     - tracked pairs applied once, in accepted order, and all applied once
       drained
   * - order
     - each bank and each egress lane assert updates of step ``n``, then
       marker ``n``, then step ``n + 1``; leaving window entries are always
       the oldest
   * - credits
     - credits at the sender, items in the channel and credits on the way
       back add up to the reset value
   * - deadlock
     - from every reachable state the block can return to quiescence:
       drained, no step open, no commit or row access open, both domains
       out of reset

Because the environment can always reset, the deadlock property would
hold trivially if resets were unlimited. Each run therefore starts with a
reset budget (none, one core reset, or one APB reset), so a deadlock that is
reached with the budget spent is found. Software either commits freely or
commits step ``n + 1`` only after it has read step ``n`` as done, and both
kinds start in every configuration.

The model runs in three configurations of one file, because the halt and
reset interleavings multiply the window states beyond the time limit:

.. list-table:: Message model runs
   :header-rows: 1

   * - Run
     - Settings
     - States
     - Time
   * - ``protocol_traffic``
     - 3 rows, 1 or 2 beats per step, no halt, no reset
     - 1,822,953
     - 214 s
   * - ``protocol_halt``
     - 2 rows, 1 beat per step, one halt with row access
     - 2,910,609
     - 109 s
   * - ``protocol_reset``
     - 2 rows, 1 beat per step, one core or one APB reset
     - 1,255,495
     - 48 s

Most of each run is spent proving the deadlock property after the search.
The whole passing set takes about 7 minutes, and ``--bad`` about 20 s.

Bank model
----------

The bank model is one rule per ``clk`` cycle. Its inputs in each cycle are
the dispatch item (none, an update of row 0 or row 1, or a marker), the
egress ready and whether the top offers a parameter load. It has the input
register, the queue, the registered tracker compare, the pipeline from issue
to the SRAM write, the output FIFO with its credits, both parameter sets and
the ``sts_marker`` pulse that lets the top load commit ``n`` after marker
``n - 2``. The SRAM is read in the issue cycle and written in the last
stage. The only stalls are the tracker match and the egress credit. There is
no bypass.

.. list-table:: Bank model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - rows
     - 2
     - 512
   * - queue
     - 2 entries, 2 dispatch credits
     - 8 credits
   * - issue to SRAM write
     - 4 stages, all tracked
     - the stages up to the state write, all tracked
   * - output FIFO
     - 2 entries, 2 egress credits
     - 8 credits
   * - steps
     - 3
     - unbounded

Each row carries a version number. A read captures it, and the write asserts
that the row still has that version, so a read that misses an earlier write
is found whether or not the tracker is right. The model also asserts that no
row is read and written in one cycle, that every parameter read along the
pipeline sees its own step's set, that items leave in dispatch order and in
step order, that neither the queue nor the output FIFO overflows, that both
credit loops are conserved, and that from every state the bank can empty.

The full bank model has 109,122 states and runs in 6 s.

Decisions
---------

The models had to fix these points, which the specification leaves open:

#. An entry evicted from the window stays in the window, marked as leaving,
   until its bank's channel takes it. Leaving entries go out per bank,
   oldest first, so an evicted entry of step ``n + 1`` waits behind its
   bank's entries of step ``n`` and behind marker ``n`` on that channel.
#. Marker ``n`` goes down each channel as soon as that channel has a
   credit, once no entry of step ``n`` is left in the window. The channels
   do not wait for each other.
#. The window has ``WINDOW_ENTRIES + 4`` slots, and ``grad_ready`` is high
   only while four slots are free. With fewer slots, a window full of the
   current step's entries refuses the beat that would end the step (see
   the counterexamples).
#. The first beat of step ``n + 1`` is held while any entry of step
   ``n - 1`` or earlier is left in the window.
#. The commit and row access crossings are four-phase handshakes.
   ``COMMIT_PENDING`` clears when the APB side sees the acknowledge. A
   write to ``COMMIT`` while that acknowledge is still high is accepted,
   ``COMMIT_PENDING`` stays set, and the request is raised once the
   acknowledge has fallen. The model lets software commit only after it has
   seen the acknowledge fall, which gives the same order of requests.
#. The loader captures the parameter registers only when the set is free
   and it still sees the request high. An APB reset drops both request lines
   one ``pclk`` cycle before it clears the other APB registers, so that a
   capture never reads cleared values.
#. The APB reset lasts until the core side has closed both handshakes. The
   minimum ``presetn`` length must therefore cover a parameter load in
   progress as well as the acknowledge.
#. The APB side drops every open request when it sees the core in reset, and
   the minimum ``rst_n`` length lets it do so before the core leaves reset.
   The core side then starts idle.
#. Software learns the number of the next commit from a count of loaded
   commits, read whenever ``STATUS.CORE_READY`` rises, because a core reset
   that overlaps an APB reset raises no ``IRQ_STATUS.CORE_RESET``.
#. A row access starts only while the core side itself is halted and
   drained, because the ``DRAINED`` bit that the APB side sampled may be
   stale. A write that clears ``CTRL.HALT`` while ``ROW_BUSY`` is set is
   accepted, and the access is carried out before any update of the resumed
   link reaches a row. In the model, software clears ``CTRL.HALT`` only
   while ``ROW_BUSY`` is clear, and the link does not resume while a row
   access is active.
#. In the bank, the registered compare for the next head covers the row
   issued in this cycle and every stage that will still be before or in the
   write stage in the next cycle. The egress credit is taken at issue.

Counterexamples and testbench cases
-----------------------------------

Each counterexample below was seen in a model run. The testbench case that
covers it is listed with it. All five are in the testbench run
``test=protocol``, and the last one also in ``test=steps``. The first case
is tested without a loaded commit count, since the specification has no
such register: the first commit after every core reset is taken as commit
0, and ``CORE_RESET`` is not checked in that sequence. Adding the register
is an open change of the specification.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Testbench case
   * - APB reset, then a core reset before the APB side has seen
       ``CORE_READY`` again. No ``CORE_RESET`` is raised, software commits
       the parameters of step 1 as the first commit after the core reset,
       and step 0 runs with them.
     - Assert ``presetn``, then ``rst_n`` within a few ``pclk`` cycles of
       the end of the APB reset. Read the loaded commit count once
       ``CORE_READY`` is set, commit from that number and check that step 0
       uses the parameters written for step 0.
   * - Window of 2 entries in 3 slots. Step 1 has two live entries, and the
       beat with ``grad_last`` that would end the step needs two free slots,
       so the link hangs with ``grad_ready`` low.
     - Fill the window with ``WINDOW_ENTRIES`` distinct rows of one step
       without ``grad_last``, then offer a beat of four new rows with
       ``grad_last``. It must be accepted and the step must finish.
   * - Core reset while the loader's acknowledge is high and before the APB
       side has seen it. After the reset, the loader waited to see the
       request low, software committed again first, and the commit stayed
       pending for ever.
     - Commit, assert ``rst_n`` in each cycle from the commit write to the
       clearing of ``COMMIT_PENDING``, release it, wait for ``CORE_READY``
       and commit at once. The commit must complete and step 0 must run.
   * - With ``--bad`` (commit ``n`` loaded after the marker of step
       ``n - 3``): commits 0 and 1 are loaded, step 0 is one beat of row 1,
       and commit 2 is written into set 0 of bank 1 while step 0's update of
       row 1 is still in the bank.
     - Commit steps 0, 1 and 2 back to back before step 0 has drained, with
       step 0 a single beat. Check that ``COMMIT_PENDING`` stays set until
       every bank has written step 0's last update and that every weight of
       step 0 matches the model with step 0's parameters.
   * - With ``--bad`` (the registered compare leaves out the stage that
       becomes the write stage): two updates of row 1 back to back in one
       bank. The second is read in the cycle in which the first is written.
     - Send one row to one bank in consecutive dispatch items, for example
       the last beat of step ``n`` and the first of step ``n + 1``. Check
       that the second update starts from the first one's written row and
       that the bank stalls until that write.

What the models leave out
-------------------------

Neither model computes numbers, so the merge sums, the ``S0`` and ``S1``
alternation, the Adam arithmetic, the reciprocal square root and the random
source are covered by the reference model and the testbench only. Pair
errors, the interrupt enables, the counters' widths and the egress skid
buffer are not modelled. The message model has no output FIFO, so a bank
item leaves on its lane at the state write. The egress credits are checked
in the bank model. Its halt and reset runs use two rows and one beat per
step, so eviction is checked only without halt or reset. Each run has at
most one halt and at most one reset, and both resets together are not
checked. The minimum reset lengths enter only as orderings (the core stays
in reset until the APB side has seen it, and the APB reset lasts until the
core has closed its handshakes), so their cycle counts are not checked. The
bank model has no reset, no row access and no configuration row operations.

Surviving mutants
-----------------

Sign-off's mutant check (``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants``) catches 26 of the bank's 30 drawn mutants and
19 of its 20 control mutants. It catches 29 of the ingress's 30 and 19 of
its 20 control mutants, on the RTL of commit 777520f with 16 window entries,
and the counts of both levels are unchanged with the cases of commit
274d656. The window run's sums through the leaving bypass were added when a
stuck exponent bit there survived. Its rounding ties on every leave lane
were added when an inverted guard bit in the third lane's leaving adder
survived, because the cases regenerated for 16 entries no longer sent a tie
through that lane. The top's draw, which reaches into the partitions,
catches 28 of 30 and 19 of 20 control mutants with the cases of commit
274d656, which added tests for three survivors of the 16-entry RTL. The
special-value run gained second moments whose Newton product in the
reciprocal square root is an exact rounding tie, so that a stray low bit of
the product's carry-save tree shows in the weight. The backpressure run
backs bank 3's queue up behind the stopped egress, so that a row still in
flight follows a marker with markers four entries either side. The steps run
reads ``STATUS`` while the window holds an open step. The survivors below
were read one by one. Each is either equivalent at the ports or not yet
explained, and none was removed by a change of the design.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Reason it survives
   * - bank
     - infinity flag of the Newton step's result operand
     - The operand is only ever NaN, the largest finite value, zero, or an
       estimate with an exponent of 62 to 190, never infinity.
   * - bank
     - inverted bit 25 of the Newton correction's adder
     - That path is used only when the correction term exceeds 1.5 in
       magnitude, and the term stays within about 2% of 1.
   * - bank
     - bit 3 of the root gate's hold counter stuck at 1
     - The gate then never closes, which is invisible at the ports. The
       idle-power check sees it.
   * - bank
     - test enable of the root gate stuck at 0
     - ``test_mode`` is 0 in functional use, and in shift the gate's enable
       is already held by reset or activity.
   * - bank (control draw)
     - reset of ``marker_stage`` removed
     - The gate runs during reset, and the stages flush within about 20
       of the 48 cycles of the shortest reset.
   * - ingress
     - reset value of the wake counter 0 instead of 4
     - The gate runs during reset, and the hold counter then keeps it open
       for eight cycles, which covers the wake counter's four.
   * - ingress (control draw)
     - the root gate's hold counter counts down past zero
     - The counter then wraps, and the gate stays open in 15 of every 16
       idle cycles. Eight idle cycles after the last activity every gated
       register reloads its own value, so the extra clock edges change only
       the idle power.
   * - top
     - NaN detection of bank 1's first-moment rounding stuck at 0
     - The first moment comes from the FP32 adder, which gives every NaN as
       ``0x7FC00000``. Its low half is zero, so no random value carries into
       the kept half, and the rounding gives ``0x7FC0`` either way. The
       special-value run brings NaN first moments to every bank.
   * - top
     - bank 1's root gate enable held by its hold counter
     - The gate then never closes, which is invisible at the ports. The
       idle-power check sees it.
   * - top (control draw)
     - the ingress's wake counter never counts down
     - The gate then stays open after reset, which is invisible at the
       ports. The idle-power check sees it.

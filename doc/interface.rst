Parotia-WUE interface specification
===================================

Parotia-WUE applies sparse Adam updates to the 2,048 weight rows of one
training tile. You send it gradient pairs on the gradient link, it merges
duplicate rows of a training step, updates each row's FP32 weight and BF16
moments, and returns every updated weight on the egress link. You load the
step parameters and reach the rows through the APB slave.

This document is the reference for the RTL, the reference model
(``model/wue_model.py``) and the testbench. Everything that you can see at
the ports and registers is defined here, including the outcome wherever two
requests meet on one row or resource.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Logic
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - gradient link, ingress, banks, egress, core side of the crossings
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - APB slave and its side of the crossings

The two clocks are asynchronous. In scan shift both run at 10 ns.

``rst_n`` resets the core domain (``clk``) and ``presetn`` the APB domain
(``pclk``). Both are active low and asynchronous at the pins. Each is
synchronized by two flip-flops in its own domain and then acts
synchronously. The APB domain leaves reset three ``pclk`` cycles after
``presetn`` rises. The core reset runs through a four-stage pipeline to the
partitions, so the core domain leaves reset seven ``clk`` cycles after
``rst_n`` rises.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - ``rst_n``
     - 48 ``clk`` cycles
     - the synchronizer, the reset pipeline to the partitions (four
       cycles), and four ``pclk`` cycles so that the APB side sees the core
       in reset
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the synchronizer, and the core side dropping its acknowledge of an
       open request (at most 16 ``clk`` cycles)

While a domain is in reset, none of its ports accepts a transfer:
``grad_ready`` and ``wout_valid`` are low during a core reset and until
``STATUS.CORE_READY`` is set, and ``apb_pready`` is low during an APB
reset.

Reset of the core domain alone
  Every core register returns to its reset value: the window, the dispatch
  and bank queues, the bank pipelines, both parameter sets of every bank,
  the step counter, the error counter, the halt state and the egress
  buffers. Updates in flight are lost. The SRAM contents are kept, so the
  weights and moments survive, but a row in the middle of its
  read-modify-write may keep its old value or take its new one. The APB
  registers keep their values. A commit that is open on the APB side when
  the core enters reset is cancelled, and ``STATUS.COMMIT_PENDING`` clears.
  A row access that meets a core reset is carried out or cancelled, and a
  cancelled write may already have changed the row. ``STATUS.ROW_BUSY``
  clears in either case. ``IRQ_STATUS.CORE_RESET`` is set when
  ``CORE_READY`` falls while the APB domain is out of reset, so it stays
  clear after power-up and when a core reset overlaps an APB reset. A step
  done or a pair dropped within 16 ``pclk`` cycles before the reset may not
  set its ``IRQ_STATUS`` bit. After the core reset you must commit
  parameters again before the next step. The core side takes a new request
  only after it has seen the request line low, so a request from before the
  reset is never carried out twice.

Reset of the APB domain alone
  The APB registers return to their reset values (``CTRL.HALT`` clears and
  the link resumes at the next step boundary). A commit whose parameters
  the core side has already captured is still loaded. A commit still
  waiting for a free parameter set, and a row access not yet started, are
  cancelled. A row write that has started completes. A cancelled commit may
  leave the spare parameter set partly written. That set is not used until
  the next commit loads it in full.

Both resets together
  Both sets of rules apply. The SRAM contents are kept.

Gradient link
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``grad_valid``
     - in
     - 1
     - a beat is offered
   * - ``grad_ready``
     - out
     - 1
     - the block takes the beat in this cycle
   * - ``grad_last``
     - in
     - 1
     - this beat is the last of a training step
   * - ``grad_data``
     - in
     - 128
     - four pairs

A beat is accepted in a cycle in which ``grad_valid`` and ``grad_ready`` are
both high. ``grad_ready`` comes from a register and does not depend on
``grad_valid`` in the same cycle. ``grad_valid`` may fall before the beat is
accepted.

Pair ``p`` (0 to 3) lies in ``grad_data[32p+31:32p]``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - gradient, BF16
   * - 26:16
     - row (0 to 2,047)
   * - 30:27
     - reserved, must be zero
   * - 31
     - enable

A pair with enable low is ignored. A pair with enable high and a nonzero
reserved field is dropped and counted in ``ERROR_COUNT``, and
``IRQ_STATUS.PAIR_ERROR`` is set. Every other pair is accepted. A beat
counts even if it has no accepted pair, so a beat of four disabled pairs
with ``grad_last`` high ends a step.

The pairs of one beat are merged in pair order (pair 0 first). Beats are
taken in the order accepted.

Steps
-----

Steps are numbered from 0 after a core reset. A step is the run of beats up
to and including the next beat with ``grad_last``. Step ``n`` uses parameter
set ``n mod 2``.

The first beat of step ``n`` is accepted only when the parameters of step
``n`` have been loaded into every bank. So after a core reset the link waits
for the first commit, and while you have not committed the parameters of the
next step, the link stops at the step boundary.

The first beat of a step is also held while two ended steps still owe
their markers, which alone costs cycles only after a step of fewer than
seven beats. Each step needs its own commit, so when you commit each step
as soon as ``COMMIT_PENDING`` clears, steps shorter than about 300 beats run
below full rate. A window full of entries of the current step always takes
the next beat, including one with ``grad_last``.

Merge rule
----------

The merge outcome depends only on the order of the accepted pairs and on
``WINDOW_ENTRIES`` (16 in this revision), never on timing or backpressure.

Number rules
  All arithmetic is IEEE 754 binary32 with round to nearest even, with the
  changes listed under `Arithmetic`_. A BF16 gradient becomes FP32 by
  appending sixteen zero bits. A BF16 subnormal becomes a zero of the same
  sign.

Within a beat
  The accepted pairs of a beat that name the same row form a group. The
  group's gradient is the sum of its members taken in pair order by this
  fixed tree, where ``a``, ``b``, ``c`` and ``d`` are the members in pair
  order:

  .. list-table::
     :header-rows: 1

     * - Members
       - Group gradient
     * - 1
       - ``a``
     * - 2
       - ``a + b``
     * - 3
       - ``(a + b) + c``
     * - 4
       - ``(a + b) + (c + d)``

Against the window
  The window holds at most ``WINDOW_ENTRIES`` entries. Each entry has a row,
  the step it belongs to, two FP32 partial sums ``S0`` and ``S1``, and a hit
  count. Each group of a beat is matched against the window as it stood
  before the beat, and only against entries of the current step.

  - A hit adds the group gradient to ``S0`` if the entry's hit count is
    even, else to ``S1``, and increments the hit count.
  - A miss takes a new entry with ``S0`` set to the group gradient, ``S1``
    set to -0 and a hit count of 1.

Recency and eviction
  The window keeps its entries in recency order. An entry moves to the most
  recent end when it is taken or hit. The groups of one beat are ordered
  among themselves by the pair number of their first member. Entries of an
  ended step are always older than entries of the current step.

  If the misses of a beat would bring the number of entries of the current
  step above ``WINDOW_ENTRIES``, the least recent entries of the current
  step leave, as many as needed, before the beat's new entries are taken.
  An entry hit in the same beat is never chosen. Entries of ended steps
  never decide which entries of the current step leave.

Leaving
  An entry of an ended step leaves after its step has ended, least recent
  first. The value that an entry sends is ``S0 + S1``. It goes to the
  dispatch queue of bank ``row[1:0]`` as an update of bank row
  ``row[10:2]``.

Markers
  When the last entry of a step has left (at once, if the step has no
  entry), a step marker goes into every dispatch queue behind that step's
  updates and ahead of any update of a later step. Each channel sends its
  marker as soon as it holds a credit, without waiting for the other
  channels.

Order
  Updates of one bank leave the window in recency order (oldest first).
  Within one dispatch queue, updates and markers keep this order through
  the bank and the egress.

Arithmetic
----------

Every operation below is binary32 with these changes:

- A subnormal input is read as a zero of the same sign.
- The exact result is rounded to 24 significant bits, round to nearest even,
  with an unbounded exponent. A rounded magnitude of ``2**128`` or more is
  an infinity. A rounded magnitude below ``2**-126`` becomes a zero of the
  same sign.
- A NaN result is always the quiet NaN ``0x7FC00000``. That includes a NaN
  input, ``inf - inf`` and ``0 * inf``.
- The sign of an exact zero sum follows IEEE 754: ``x + (-x)`` is +0, and
  ``-0 + -0`` is -0.

Bank update
-----------

A bank row is 64 bits: the FP32 weight ``w`` in bits 63:32, the BF16 first
moment ``m`` in bits 31:16 and the BF16 second moment ``v`` in bits 15:0.

Each parameter set holds six FP32 words:

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Meaning
   * - 0
     - ``lr``
     - learning rate, bias correction included
   * - 1
     - ``beta1``
     - first moment decay
   * - 2
     - ``beta2``
     - second moment decay
   * - 3
     - ``c1``
     - ``1 - beta1``, as you write it
   * - 4
     - ``c2``
     - ``1 - beta2``, as you write it
   * - 5
     - ``eps``
     - added to the second moment before the reciprocal square root

An update of row ``r`` with gradient ``g`` in step ``n`` uses set ``n mod 2``
and computes, in this order of operations::

    mf = bf16_to_f32(m)
    vf = bf16_to_f32(v)
    m1 = (beta1 * mf) + (c1 * g)
    v1 = (beta2 * vf) + (c2 * (g * g))
    x  = v1 + eps
    y  = rsqrt(x)
    d  = (lr * m1) * y
    w1 = w - d
    m_new = round_bf16(m1, R[15:0])
    v_new = round_bf16(v1, R[31:16])

The row is written back as ``{w1, m_new, v_new}`` and ``w1`` leaves on the
egress link.

Reciprocal square root
  ``rsqrt(x)`` first takes the special inputs:

  .. list-table::
     :header-rows: 1

     * - ``x``
       - ``rsqrt(x)``
     * - NaN
       - NaN (``0x7FC00000``)
     * - +0, -0 or subnormal
       - ``0x7F7FFFFF``, the largest finite value, and the clamp flag
     * - +inf
       - +0
     * - negative, -inf
       - NaN

  For a positive normal ``x`` with biased exponent ``E`` and fraction ``F``,
  let ``e = E - 127``, ``k = floor(e / 2)`` and ``q = e - 2k`` (0 or 1).
  The scaled mantissa ``ms = 2**q * (1 + F / 2**23)`` lies in [1, 4). The
  table index is ``i = 64q + F[22:17]`` and the table holds::

      M(i) = 2**q * (1 + (F[22:17] + 0.5) / 64)
      Y(i) = round(512 / sqrt(M(i)))     (257 to 510)

  Then, with ``Ys = Y / 512`` and ``Ysq = Y * Y / 2**18`` (both exact)::

      t  = ms * Ysq
      u  = 1.5 - 0.5 * t
      y1 = Ys * u
      rsqrt(x) = y1 * 2**-k

  ``0.5 * t`` and the scaling by ``2**-k`` are exact. The RTL table is
  generated by ``scripts/gen_rsqrt_table.py`` from this formula.

Stochastic rounding
  ``round_bf16(f, r)`` rounds an FP32 value to BF16 with a 16-bit random
  value ``r``. A NaN gives ``0x7FC0``. Otherwise let ``hi = f[31:16]`` and
  ``lo = f[15:0]``. If ``lo + r`` is 65,536 or more, the result is
  ``hi + 1`` (an integer add, so the largest finite value becomes
  infinity), else ``hi``.

Random source
  Each bank has a 32-bit Galois LFSR. It is ``0x2545F491`` after a core
  reset and advances once for each update the bank applies, never for
  markers or row access. The update uses the state ``R`` before it
  advances. One advance is::

      carry = R & 1
      R = R >> 1
      if carry: R = R ^ 0x80200003

Flags
  Each update leaves with five flags: ``clamp`` (``x`` read as zero),
  ``nan`` (``w1`` is NaN), ``inf`` (``w1`` is infinite), ``ovf`` (``m_new``
  or ``v_new`` has an all-ones exponent) and the step parity ``n mod 2``.

Issue order and stalls
----------------------

Each bank applies its updates in the order of its dispatch queue, one per
cycle at most. An update waits at the head of the bank's queue while an
earlier update of the same row has not been written back. Later updates of
the bank wait behind it, even for other rows. A row that comes back to a
bank within about 20 updates of the bank therefore costs cycles, and with
rows drawn at random in each bank the rate falls to about 0.8 updates per
cycle per bank. Full rate is stated for rows spread evenly over the banks
and not repeated within that reach.

The bank latency is fixed. An update that enters the bank's input register
in cycle 0, and is not stalled, writes its row back in cycle 22: the SRAM
write edge is the 22nd rising edge of ``clk`` after the edge that captured
it. A marker takes the same path and neither reads nor writes a row.

A row that is read and written in one cycle never occurs, because the write
stage is tracked. The registered compare for the next head covers the row
that issues in the current cycle and every stage up to the one that writes
in the next cycle. A bank issues only while its output FIFO has room for
every update and marker in flight, so an issued item always finds room.

Egress link
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``wout_valid``
     - out
     - 1
     - a beat is offered
   * - ``wout_ready``
     - in
     - 1
     - the receiver takes the beat in this cycle
   * - ``wout_data``
     - out
     - 192
     - four lanes

A beat is transferred in a cycle with ``wout_valid`` and ``wout_ready``
high. ``wout_valid`` and ``wout_data`` hold while ``wout_ready`` is low.
``wout_ready`` may fall in any cycle. Lane ``k`` lies in
``wout_data[48k+47:48k]`` and carries the next item of bank ``k``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Update
     - Marker
   * - 0
     - lane valid
     - lane valid
   * - 9:1
     - bank row; the row is ``{bank row, k}``
     - 0
   * - 41:10
     - ``w1``
     - number of updates the bank applied in the step
   * - 42
     - 0
     - 1 (marker)
   * - 43
     - step parity
     - step parity
   * - 44
     - ``clamp``
     - 0
   * - 45
     - ``nan``
     - 0
   * - 46
     - ``inf``
     - 0
   * - 47
     - ``ovf``
     - 0

The plan's lane has an 11-bit row, but its two low bits would always equal
``k``. The lane carries the 9-bit bank row and two more flags, so that no bit
is constant.

``wout_valid`` is high when at least one lane is valid. In a beat, a lane
with no item is all zeros. While ``wout_valid`` is low, ``wout_data`` is
undefined. The lanes are independent: a lane may run ahead of another by
any number of items.

A step is done when its marker has been transferred on every lane. The
block then increments ``STEP_COUNT`` and sets ``IRQ_STATUS.STEP_DONE``. This
never waits for a commit.

APB registers
-------------

The slave has no wait states once out of reset (``apb_pready`` is high), and
answers every access in its second cycle. Addresses are byte addresses of
32-bit words. An access to an address not listed, a write to a read-only
register, or an access refused below gives ``apb_pslverr`` and changes
nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x57554501
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``HALT``, bit 1 ``STEP_IRQ_EN``, bit 2 ``ERROR_IRQ_EN``,
       bit 3 ``RESET_IRQ_EN``
   * - 0x008
     - ``STATUS``
     - R
     - 0
     - bit 0 ``HALTED``, bit 1 ``DRAINED``, bit 2 ``COMMIT_PENDING``,
       bit 3 ``ROW_BUSY``, bit 4 ``CORE_READY``, bit 5 ``ROW_ERROR``
   * - 0x00C
     - ``IRQ_STATUS``
     - R, write 1 to clear
     - 0
     - bit 0 ``STEP_DONE``, bit 1 ``PAIR_ERROR``, bit 2 ``CORE_RESET``
   * - 0x010
     - ``STEP_COUNT``
     - R
     - 0
     - steps done since the core reset, bits 15:0
   * - 0x014
     - ``ERROR_COUNT``
     - R
     - 0
     - dropped pairs since the core reset, bits 15:0, saturating
   * - 0x020
     - ``LR``
     - RW
     - 0
     - ``lr``
   * - 0x024
     - ``BETA1``
     - RW
     - 0
     - ``beta1``
   * - 0x028
     - ``BETA2``
     - RW
     - 0
     - ``beta2``
   * - 0x02C
     - ``C1``
     - RW
     - 0
     - ``c1``
   * - 0x030
     - ``C2``
     - RW
     - 0
     - ``c2``
   * - 0x034
     - ``EPS``
     - RW
     - 0
     - ``eps``
   * - 0x038
     - ``COMMIT``
     - W
     - 
     - write any value to commit the six parameter registers
   * - 0x040
     - ``ROW_INDEX``
     - RW
     - 0
     - row, bits 10:0
   * - 0x044
     - ``ROW_WEIGHT``
     - RW
     - 0
     - ``w``
   * - 0x048
     - ``ROW_MOMENTS``
     - RW
     - 0
     - ``m`` in bits 31:16, ``v`` in bits 15:0
   * - 0x04C
     - ``ROW_CMD``
     - W
     - 
     - 1 reads the row into ``ROW_WEIGHT`` and ``ROW_MOMENTS``, 2 writes
       them to the row

Bits not listed read 0, and writes to them are ignored.

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose enable in
``CTRL`` is set (``STEP_DONE`` with ``STEP_IRQ_EN``, ``PAIR_ERROR`` with
``ERROR_IRQ_EN``, ``CORE_RESET`` with ``RESET_IRQ_EN``). ``irq`` comes from
a register.

``STEP_COUNT``, ``ERROR_COUNT``, the status bits ``HALTED``, ``DRAINED`` and
``CORE_READY``, and ``IRQ_STATUS.STEP_DONE`` and ``PAIR_ERROR`` are sampled
from the core domain and lag it by up to 16 ``pclk`` cycles. ``HALTED``,
``DRAINED``, ``STEP_COUNT`` and ``ERROR_COUNT`` read 0 while ``CORE_READY``
is clear. ``STEP_COUNT`` wraps at 16 bits. Reads of ``COMMIT`` and
``ROW_CMD`` return 0 without an error.

Committing parameters
  Write the six parameter registers, then ``COMMIT``. The write to
  ``COMMIT`` is refused while ``COMMIT_PENDING`` is set or ``CORE_READY`` is
  clear. Writes to the parameter registers are refused while
  ``COMMIT_PENDING`` is set, so the values stay stable until the core side
  has taken them.

  The commits after a core reset are numbered 0, 1, 2 and so on, and
  commit ``n`` carries the parameters of step ``n``. It is loaded into set
  ``n mod 2`` of every bank once every bank has applied the last update of
  step ``n - 2`` (at once for steps 0 and 1). ``COMMIT_PENDING`` stays set
  until then. The link accepts the first beat of step ``n`` only after
  commit ``n`` is loaded. You may commit step ``n + 1`` while step ``n``
  runs, and you may wait for step ``n`` to be done before you commit step
  ``n + 1``.

Halt and drain
  Set ``CTRL.HALT`` to stop the link at the next step boundary. If a step
  is in progress, the beat with ``grad_last`` is the last one accepted. If
  no step is in progress, the halt takes effect within 14 ``clk`` cycles of
  the ``CTRL`` write, and a step whose first beat is accepted before then
  runs to its end. ``STATUS.HALTED`` is then set and ``grad_ready`` stays
  low. ``STATUS.DRAINED`` is set while no beat, update or marker is held
  anywhere in the block and no egress beat is waiting.
  Clear ``CTRL.HALT`` to resume.

Row access
  Set ``ROW_INDEX`` (and for a write ``ROW_WEIGHT`` and ``ROW_MOMENTS``),
  then write ``ROW_CMD``. The write to ``ROW_CMD`` is refused unless
  ``HALTED`` and ``DRAINED`` are set and ``ROW_BUSY`` is clear, and
  ``STATUS.ROW_ERROR`` is then set until the next accepted ``ROW_CMD``.
  A ``ROW_CMD`` value other than 1 or 2 is refused in the same way. If the
  core side finds the block no longer halted and drained when the request
  arrives, the access is dropped and ``ROW_ERROR`` is set, without
  ``apb_pslverr``. ``ROW_BUSY`` is set until the access is done, which takes
  at most 8 ``pclk`` cycles. Writes to ``ROW_INDEX``, ``ROW_WEIGHT`` and
  ``ROW_MOMENTS`` are refused while ``ROW_BUSY`` is set. A write that clears
  ``CTRL.HALT`` while ``ROW_BUSY`` is set is accepted, and the access is
  carried out before any update of the resumed link reaches a row. A row
  write changes no moment or weight other than the row's, and does not
  advance the random source.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two pairs of one beat on one row
     - summed by the tree above, then one match against the window
   * - a row hit in the same beat that a full window evicts
     - the hit entry is the most recent and is never evicted
   * - a row repeated in a bank before its earlier update is written
     - the later update waits at the head of the bank queue; its bank stalls
   * - a row read by the pipeline in the cycle it is written
     - never happens
   * - a commit while a commit is pending
     - refused with ``apb_pslverr``
   * - a ``COMMIT`` accepted while ``ROW_BUSY`` is set
     - carried out after the row access, and a row read returns the row's
       own data
   * - a commit for step ``n + 2`` while step ``n`` still runs in a bank
     - held pending until that bank has applied step ``n``'s last update
   * - the first beat of a step whose parameters are not loaded
     - held (``grad_ready`` low)
   * - ``CTRL.HALT`` set in the middle of a step
     - takes effect after the beat with ``grad_last``
   * - ``ROW_CMD`` while the link runs or the block is not drained
     - refused with ``apb_pslverr``, ``ROW_ERROR`` set
   * - a row access that meets a core reset
     - carried out or cancelled, and a cancelled write may already have
       changed the row
   * - a step done and a pair error in the same ``pclk`` cycle
     - both ``IRQ_STATUS`` bits set
   * - a write of 1 to an ``IRQ_STATUS`` bit in the cycle it is set again
     - the bit stays set

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``test_mode``
     - in
     - 1 in every test mode; holds the root clock gates open
   * - ``scan_en``
     - in
     - 1 while shifting; holds every clock gate open and selects scan data
   * - ``scan_in[4:0]``
     - in
     - chain inputs: chains 0 to 3 are clocked by ``clk``, chain 4 by ``pclk``
   * - ``scan_out[4:0]``
     - out
     - chain outputs

In functional use tie ``test_mode`` and ``scan_en`` low.

Partition ports
---------------

Every partition port is registered inside its partition. The partitions
share ``clk``, ``rst_n`` (synchronous, from the top's reset pipeline),
``test_mode``, ``scan_en``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

.. list-table:: ``wue_ingress``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``grad_valid``, ``grad_ready``, ``grad_last``, ``grad_data``
     - 
     - 
     - the gradient link, straight from the top's ports
   * - ``disp_valid``
     - out
     - 4
     - item on channel ``b``
   * - ``disp_data``
     - out
     - 4 x 43
     - channel ``b`` in bits ``43b+42:43b``: bit 42 marker, bit 41 step
       parity, bits 40:32 bank row, bits 31:0 the FP32 sum (row and sum zero
       for a marker)
   * - ``disp_credit``
     - in
     - 4
     - one credit returned on channel ``b``
   * - ``cfg_set_loaded``
     - in
     - 1
     - pulse: the parameters of one more step are loaded in every bank.
       Pulses may come in consecutive cycles, at most two steps ahead of
       the link.
   * - ``cfg_halt``
     - in
     - 1
     - ``CTRL.HALT``, synchronized. At a step boundary ``grad_ready`` is low
       within 6 cycles of its rise.
   * - ``sts_ready``
     - out
     - 1
     - out of reset
   * - ``sts_idle``
     - out
     - 1
     - high within 64 cycles once the window, queues and input are empty
       and every credit is home
   * - ``sts_halted``
     - out
     - 1
     - halted at a step boundary
   * - ``sts_drop``
     - out
     - 3
     - pairs dropped in this cycle, counted when the beat is decoded,
       which backpressure can delay

.. list-table:: ``wue_bank``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``disp_valid``, ``disp_data``, ``disp_credit``
     - 
     - 1, 43, 1
     - one dispatch channel; eight credits after reset
   * - ``out_valid``
     - out
     - 1
     - item for the egress
   * - ``out_data``
     - out
     - 47
     - the lane of the egress link without its valid bit
   * - ``out_credit``
     - in
     - 1
     - one credit returned by the egress; eight credits after reset
   * - ``cfg_valid``
     - in
     - 1
     - a configuration access
   * - ``cfg_op``
     - in
     - 2
     - 0 parameter write, 1 row write, 2 row read
   * - ``cfg_addr``
     - in
     - 9
     - parameter: bit 3 the set, bits 2:0 the word; row: the bank row
   * - ``cfg_data``
     - in
     - 64
     - parameter word in bits 31:0, or the row
   * - ``sts_ready``
     - out
     - 1
     - out of reset
   * - ``sts_idle``
     - out
     - 1
     - queue, pipeline and output FIFO empty, every credit home
   * - ``sts_marker``
     - out
     - 1
     - pulse: a marker passed the state write stage
   * - ``sts_rvalid``
     - out
     - 1
     - row read data valid
   * - ``sts_rdata``
     - out
     - 64
     - row read data

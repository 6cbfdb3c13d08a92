# Parotia-WUE testbench case generator

import itertools
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wue_model as wm

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")

CONFIG_MAGIC = 0x57554500

# Registers
ID = 0x000
CTRL = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
STEP_COUNT = 0x010
ERROR_COUNT = 0x014
PARAMS = [0x020, 0x024, 0x028, 0x02C, 0x030, 0x034]
COMMIT = 0x038
ROW_INDEX = 0x040
ROW_WEIGHT = 0x044
ROW_MOMENTS = 0x048
ROW_CMD = 0x04C

HALT = 1
STEP_IRQ_EN = 2
ERROR_IRQ_EN = 4
RESET_IRQ_EN = 8
HALTED = 1
DRAINED = 2
COMMIT_PENDING = 4
ROW_BUSY = 8
CORE_READY = 16
ROW_ERROR = 32
STEP_DONE = 1
PAIR_ERROR = 2
CORE_RESET = 4

# Program operations, as the testbench decodes them
L_END, L_BEAT, L_SYNC, L_MARK, L_IDLE, L_LATENCY, L_GAP, L_READY, L_REPEAT = range(9)
(A_END, A_WRITE, A_READ, A_POLL, A_WAIT, A_SYNC, A_CORE_RESET, A_APB_RESET,
 A_WAIT_RESETS, A_CHECK_BEATS, A_POLL_IRQ, A_READY, A_WAIT_BEATS, A_IRQ_SEEN) = range(14)
M_BUSY_START, M_BUSY_END, M_HOT_START, M_HOT_END, M_RANDOM_START, M_RANDOM_END, \
    M_IDLE_START, M_IDLE_END = range(1, 9)

FULL_MASK = (1 << 48) - 1
# Row, marker, parity and marker count only, for rows whose contents are not written
ORDER_MASK = FULL_MASK & ~(((1 << 32) - 1) << 10) & ~(0xF << 44)

CORE_RESET_CYCLES = 48
APB_RESET_CYCLES = 4
COMMIT_SWEEP = 120


def f32(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def bf16(value):
    return f32(value) >> 16


def pair(row, gradient, enable=1, reserved=0):
    return (enable, reserved, row, gradient)


def no_pair():
    return (0, 0, 0, 0)


def pack_pairs(pairs):
    data = 0
    for index, (enable, reserved, row, gradient) in enumerate(pairs):
        word = (enable << 31) | ((reserved & 0xF) << 27) | ((row & 0x7FF) << 16) | (gradient & 0xFFFF)
        data |= word << (32 * index)
    return data


def step_params(step, eps=1e-8, lr=None, beta2=0.999, eps_bits=None):
    # Vary the set with the step so that a wrong set shows in the weights
    if lr is None:
        lr = 1e-3 * (1.0 + 0.125 * (step % 8))
    beta1 = 0.9 if step % 2 == 0 else 0.875
    c1 = 1.0 - beta1
    c2 = 1.0 - beta2
    return [f32(lr), f32(beta1), f32(beta2), f32(c1), f32(c2),
            f32(eps) if eps_bits is None else eps_bits]


class Run:
    def __init__(self, name, seed, ready_low=0, valid_gap=0):
        self.name = name
        self.random = random.Random(seed)
        self.engine = wm.Engine()
        self.link = []
        self.apb = []
        self.ready_low = ready_low
        self.valid_gap = valid_gap
        self.sync_id = 0
        self.lane_masks = {}
        self.lane_stalls = {bank: set() for bank in range(4)}
        self.ctrl = 0
        self.core_resets = 0
        self.link_cycles = 0
        self.apb_cycles = 0

    # Link program

    def beat(self, pairs, last=False, gap=0, latency_lane=None, abortable=False, model=True):
        op = L_LATENCY if latency_lane is not None else L_BEAT
        argument = gap if latency_lane is None else latency_lane
        if latency_lane is not None and gap:
            raise ValueError("a latency beat has no gap")
        self.link.append((op << 184) | (argument << 160) | (int(abortable) << 130)
                         | (int(last) << 128) | pack_pairs(pairs))
        self.link_cycles += 1 + gap
        if model:
            self.engine.beat(pairs, last)

    def idle(self, cycles):
        self.link.append((L_IDLE << 184) | (cycles << 160))
        self.link_cycles += cycles

    def mark(self, mark_id):
        self.link.append((L_MARK << 184) | (mark_id << 160))

    def gap_percent(self, percent):
        self.link.append((L_GAP << 184) | (percent << 160))

    def link_ready(self, percent):
        # Set the egress backpressure from the link program, exact to the clk cycle
        self.link.append((L_READY << 184) | (percent << 160))

    def repeat_beat(self, count, pairs, last=False):
        self.link.append((L_REPEAT << 184) | (count << 160))
        self.beat(pairs, last=last, model=False)
        self.link_cycles += count - 1
        for index in range(count):
            self.engine.beat(pairs, last and index == count - 1)

    def sync(self):
        self.sync_id += 1
        self.link.append((L_SYNC << 184) | (self.sync_id << 160))
        self.apb.append((A_SYNC << 120) | self.sync_id)
        self.link_cycles = self.apb_cycles = max(self.link_cycles, self.apb_cycles)

    # APB program

    def apb_entry(self, op, address=0, data=0, mask=0xFFFFFFFF, argument=0, error=False):
        self.apb.append((op << 120) | (int(error) << 112) | (address << 96)
                        | (mask << 64) | ((data & 0xFFFFFFFF) << 32) | (argument & 0xFFFFFFFF))

    def write(self, address, data, error=False, ignore=False):
        self.apb_entry(A_WRITE, address, data, error=int(error) | (int(ignore) << 1))
        self.apb_cycles += 20

    def read(self, address, data, mask=0xFFFFFFFF, error=False):
        self.apb_entry(A_READ, address, data, mask, error=error)
        self.apb_cycles += 20

    def poll(self, address, data, mask=0xFFFFFFFF, tries=2000):
        self.apb_entry(A_POLL, address, data, mask, argument=tries)
        self.apb_cycles += 200

    def wait(self, pclk_cycles):
        self.apb_entry(A_WAIT, argument=pclk_cycles)
        self.apb_cycles += 10 * pclk_cycles

    def check_beats(self, count):
        self.apb_entry(A_CHECK_BEATS, data=count)

    def wait_beats(self, count, timeout=200000):
        self.apb_entry(A_WAIT_BEATS, data=count, argument=timeout)

    def poll_irq(self, value, timeout=100):
        self.apb_entry(A_POLL_IRQ, data=value, argument=timeout)
        self.apb_cycles += 10 * 20

    def ready_percent(self, percent):
        self.apb_entry(A_READY, data=percent)

    def irq_seen(self, expected=None):
        # Check whether irq was high at any pclk edge since the last call, then start over
        self.apb_entry(A_IRQ_SEEN, data=int(bool(expected)), argument=int(expected is not None))

    def set_ctrl(self, value):
        self.ctrl = value
        self.write(CTRL, value)

    def commit(self, params, model=True, ignore=False, wait=True):
        # Parameter writes are refused while a commit is pending, so a commit normally waits until it is loaded
        for address, value in zip(PARAMS, params):
            self.write(address, value, ignore=ignore)
        self.write(COMMIT, 1, ignore=ignore)
        if wait:
            self.wait_commit()
        if model:
            self.engine.commit(params)

    def commit_step(self, step, wait=True, **options):
        self.commit(step_params(step, **options), wait=wait)

    def commit_ahead(self):
        # Commit the next two steps; the earlier steps must have been applied
        while self.engine.commits < self.engine.step + 2:
            self.commit_step(self.engine.commits)

    def check_steps(self):
        self.engine.flush()
        self.poll(STEP_COUNT, self.engine.steps_done & 0xFFFF, 0xFFFF)

    def wait_commit(self):
        self.poll(STATUS, 0, COMMIT_PENDING, tries=4000)

    def halt_and_drain(self):
        self.set_ctrl(self.ctrl | HALT)
        self.poll(STATUS, HALTED | DRAINED | CORE_READY, HALTED | DRAINED | CORE_READY | ROW_BUSY)

    def resume(self):
        self.set_ctrl(self.ctrl & ~HALT)

    def row_write(self, row, value):
        self.write(ROW_INDEX, row)
        self.write(ROW_WEIGHT, value >> 32)
        self.write(ROW_MOMENTS, value & 0xFFFFFFFF)
        self.write(ROW_CMD, 2)
        self.poll(STATUS, 0, ROW_BUSY, tries=20)
        self.engine.row_write(row, value)

    def row_fill(self, rows, value):
        # Write one value to many rows; the weight and moment registers keep it between commands
        self.write(ROW_WEIGHT, value >> 32)
        self.write(ROW_MOMENTS, value & 0xFFFFFFFF)
        for row in rows:
            self.write(ROW_INDEX, row)
            self.write(ROW_CMD, 2)
            self.poll(STATUS, 0, ROW_BUSY, tries=20)
            self.engine.row_write(row, value)

    def row_check(self, row):
        value = self.engine.row_read(row)
        self.write(ROW_INDEX, row)
        self.write(ROW_CMD, 1)
        self.poll(STATUS, 0, ROW_BUSY, tries=20)
        self.read(ROW_WEIGHT, value >> 32)
        self.read(ROW_MOMENTS, value & 0xFFFFFFFF)

    def core_reset(self, delay=0, length=CORE_RESET_CYCLES):
        self.apb_entry(A_CORE_RESET, argument=(delay << 16) | length)

    def apb_reset(self, delay=0, length=APB_RESET_CYCLES):
        self.apb_entry(A_APB_RESET, argument=(delay << 16) | length)

    def wait_resets(self):
        self.apb_entry(A_WAIT_RESETS)
        self.apb_cycles += 100

    # Lanes

    def expect_stall(self, bank, first_item):
        # The second update of the bank from first_item on must leave after a tracker stall
        self.engine.flush()
        updates = [i for i in range(first_item, len(self.engine.lanes[bank]))
                   if not isinstance(self.engine.lanes[bank][i], tuple)
                   and not (self.engine.lanes[bank][i] >> 42) & 1]
        self.lane_stalls[bank].add(updates[1])

    def skip_lanes_until_reset(self):
        # Items of this stretch are lost in the reset, so the lanes take any item until the reset ends
        self.engine.flush()
        for bank in range(4):
            self.engine.lanes[bank].append(("skip", self.core_resets + 1))

    def model_core_reset(self):
        self.core_resets += 1
        self.engine.core_reset()

    # Rows and gradients

    def random_row_value(self):
        weight = f32(self.random.gauss(0.0, 1.0))
        moment = bf16(self.random.gauss(0.0, 0.01))
        second = bf16(abs(self.random.gauss(0.0, 1e-4)))
        return (weight << 32) | (moment << 16) | second

    def load_rows(self, rows):
        for row in rows:
            self.row_write(row, self.random_row_value())

    def gradient(self, scale=0.01):
        return bf16(self.random.gauss(0.0, scale))

    # Output

    def write_files(self, watchdog=None):
        self.engine.flush()
        self.link.append(L_END << 184)
        self.apb.append(A_END << 120)
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        header = "// Generated by model/wue_cases.py, do not edit\n"
        with open(os.path.join(folder, "link.hex"), "w") as handle:
            handle.write(header)
            for entry in self.link:
                handle.write("%048x\n" % entry)
        with open(os.path.join(folder, "apb.hex"), "w") as handle:
            handle.write(header)
            for entry in self.apb:
                handle.write("%032x\n" % entry)
        counts = []
        for bank in range(4):
            items = self.engine.lanes[bank]
            mask = self.lane_masks.get(bank, {})
            with open(os.path.join(folder, "lane%d.hex" % bank), "w") as handle:
                handle.write(header)
                for index, item in enumerate(items):
                    if isinstance(item, tuple):
                        handle.write("%024x\n" % (item[1] << 1))
                        continue
                    item_mask = mask.get(index, FULL_MASK)
                    stall = int(index in self.lane_stalls[bank])
                    handle.write("%024x\n" % (((item_mask & ~1) << 48) | (stall << 48) | item))
            counts.append(len(items))
        if watchdog is None:
            watchdog = 3 * max(self.link_cycles, self.apb_cycles) + 50000
        words = [CONFIG_MAGIC, len(self.link), len(self.apb)] + counts + [
            self.ready_low, self.valid_gap, watchdog]
        with open(os.path.join(folder, "config.hex"), "w") as handle:
            handle.write(header)
            for word in words:
                handle.write("%08x\n" % word)
        print("%-12s %6d link, %6d APB, lanes %s, watchdog %d cycles"
              % (self.name, len(self.link), len(self.apb), counts, watchdog))


def start(run, rows=()):
    # Bring the block up halted, load the rows and commit the first two steps
    run.poll(STATUS, CORE_READY, CORE_READY)
    run.halt_and_drain()
    run.load_rows(rows)


def mark_order_only(run, first_items):
    # Compare only the order fields of update items from first_items on
    for bank in range(4):
        run.lane_masks[bank] = {i: ORDER_MASK for i in range(first_items[bank], len(run.engine.lanes[bank]))
                                if not isinstance(run.engine.lanes[bank][i], tuple)
                                and not (run.engine.lanes[bank][i] >> 42) & 1}


# Runs

def spread_step(run, rows_per_bank, beats, step_offset, last=True):
    for index in range(beats):
        slot = (step_offset + index) % rows_per_bank
        pairs = [pair(4 * slot + bank, run.gradient()) for bank in range(4)]
        run.beat(pairs, last=last and index == beats - 1)


def workload():
    run = Run("workload", 1)
    rows_per_bank = 36
    steps = 4
    beats = 512
    start(run, range(4 * rows_per_bank))
    run.commit_step(0)
    run.commit_step(1)
    run.resume()
    run.sync()

    # Idle segment
    run.mark(M_IDLE_START)
    run.idle(3000)
    run.mark(M_IDLE_END)

    # Sustained segment, committing each step as soon as its set is free
    run.mark(M_BUSY_START)
    for step in range(steps):
        spread_step(run, rows_per_bank, beats, step * beats)
    run.mark(M_BUSY_END)
    run.wait(340)
    for step in range(2, steps):
        run.commit_step(step)
        run.wait_commit()
    run.sync()

    run.halt_and_drain()
    run.poll(STEP_COUNT, steps, 0xFFFF)
    run.read(ERROR_COUNT, 0)
    for row in range(0, 4 * rows_per_bank, 9):
        run.row_check(row)
    run.write_files()


def hot():
    run = Run("hot", 2)
    steps = 4
    beats = 200
    start(run, range(4))
    run.commit_step(0)
    run.commit_step(1)
    run.resume()
    run.sync()
    run.mark(M_HOT_START)
    for step in range(steps):
        for index in range(beats):
            run.beat([pair(bank, run.gradient()) for bank in range(4)], last=index == beats - 1)
    run.mark(M_HOT_END)
    for step in range(2, steps):
        run.commit_step(step)
        run.wait_commit()
    run.sync()
    run.halt_and_drain()
    run.poll(STEP_COUNT, steps, 0xFFFF)
    for row in range(4):
        run.row_check(row)
    run.write_files()


def random_rows():
    run = Run("random", 3)
    steps = 4
    beats = 256
    # The rows are not loaded, so lane values are unknown and only their order is compared
    start(run, [])
    for row in range(2048):
        run.engine.rows[row] = 0
    run.commit_step(0)
    run.commit_step(1)
    run.resume()
    run.sync()
    run.mark(M_RANDOM_START)
    for step in range(steps):
        for index in range(beats):
            pairs = [pair(4 * run.random.randrange(512) + bank, run.gradient()) for bank in range(4)]
            run.beat(pairs, last=index == beats - 1)
    run.mark(M_RANDOM_END)
    for step in range(2, steps):
        run.commit_step(step)
        run.wait_commit()
    run.sync()
    run.halt_and_drain()
    run.poll(STEP_COUNT, steps, 0xFFFF)
    run.engine.flush()
    mark_order_only(run, [0, 0, 0, 0])
    run.write_files()


def window():
    run = Run("window", 4)
    rows = list(range(0, 128)) + [300, 301, 302, 303]
    start(run, rows)
    for step in range(2):
        run.commit_step(step)
    run.resume()
    run.sync()
    g = run.gradient

    # Two pairs of one beat on row 300, then a hit on that entry
    run.beat([pair(300, g()), pair(5, g()), pair(300, g()), no_pair()])
    run.beat([pair(300, g()), no_pair(), no_pair(), no_pair()])

    # Full window, then row 7 and a hit on row 100 in one beat
    run.beat([pair(100, g()), no_pair(), no_pair(), no_pair()])
    for row in range(8, 8 + wm.WINDOW_ENTRIES - 3):
        run.beat([pair(row, g()), no_pair(), no_pair(), no_pair()])
    run.beat([pair(7, g()), pair(100, g()), no_pair(), no_pair()], last=True)

    # Same rows with a full window before a step end
    for row in range(wm.WINDOW_ENTRIES):
        run.beat([pair(32 + row, g()), no_pair(), no_pair(), no_pair()])
    run.beat([pair(3, g()), pair(32, g()), pair(33, g()), pair(3, g())])

    # Hot row with three new rows in every beat
    for index in range(40):
        run.beat([pair(1, g())] + [pair(64 + (3 * index + k) % 60, g()) for k in range(3)])

    # Eviction order with singles and groups of new rows
    for index in range(30):
        count = 1 + index % 4
        run.beat([pair(run.random.randrange(128), g()) for _ in range(count)]
                 + [no_pair()] * (4 - count))
    run.beat([no_pair()] * 4, last=True)

    # Every grouping of four pairs by row, with magnitudes that make the add order visible
    patterns = ["aaaa", "aaab", "aaba", "abaa", "abbb", "aabb", "abab", "abba",
                "aabc", "abac", "abca", "abbc", "abcb", "abcc", "abcd"]
    magnitudes = [1.0, 3.0e-3, -1.0, 7.0e-4]
    for round_index in range(3):
        for number, pattern in enumerate(patterns):
            names = {}
            pairs = []
            for position, letter in enumerate(pattern):
                if letter not in names:
                    names[letter] = 300 + len(names) if round_index == 0 else (17 * number + 5 * len(names) + round_index) % 128
                pairs.append(pair(names[letter], bf16(magnitudes[position] * (1 + 0.1 * round_index))))
            if round_index == 2:
                pairs[number % 4] = pair(pairs[number % 4][2], pairs[number % 4][3], enable=0)
            run.beat(pairs, last=number == len(patterns) - 1 and round_index == 2)
        if round_index == 0:
            run.commit_step(2)
            run.wait_commit()
    run.sync()
    run.halt_and_drain()
    for row in [300, 301, 302, 303, 100, 7, 1, 32]:
        run.row_check(row)

    # Hits on a full window from every pair position, beat after beat
    run.commit_ahead()
    run.resume()
    run.sync()
    run.commit_step(run.engine.commits, wait=False)
    for index in range(120):
        run.beat([pair(run.random.randrange(wm.WINDOW_ENTRIES + 2), g()) for _ in range(4)], last=index == 119)

    # Four new rows, then the same rows in other pair orders in the next beats
    orders = list(itertools.permutations(range(4)))
    for group in range(80):
        group_rows = [(4 * group + 29 * k) % 128 for k in range(4)]
        run.beat([pair(row, g()) for row in group_rows])
        for index in range(3):
            order = orders[(3 * group + index) % len(orders)]
            run.beat([pair(group_rows[order[k]], g()) for k in range(4)], last=group == 79 and index == 2)

    # Merged sums below the normal range become zeros
    run.beat([pair(40, 0x00C0), pair(40, 0x8080), pair(41, 0x0100), pair(41, 0x80FF)])
    run.beat([pair(42, 0x8100), pair(42, 0x00FF), pair(40, 0x0080), no_pair()], last=True)
    run.wait_commit()
    run.sync()
    run.halt_and_drain()
    for row in [0, 9, 25, 40, 41, 42]:
        run.row_check(row)
    exact_sums(run, 512)
    leaving_sums(run, 1024)
    guard_ties(run, 1152)
    run.write_files()


# Parameters under which a row with w = -0 and m = -0 leaves with w1 = -g for every merged sum g:
# m1 = g, v1 = 0 and x = eps, whose reciprocal square root is exactly 1
EXACT_EPS = 0x3F7FFD05
EXACT_PARAMS = [f32(1.0), 0, 0, f32(1.0), 0, EXACT_EPS]
EXACT_ROW = (0x80000000 << 32) | (0x8000 << 16)


def bf16_parts(sign, field, fraction):
    return (sign << 15) | (field << 7) | fraction


def exact_sums(run, first_row):
    assert wm.rsqrt(EXACT_EPS)[0] == f32(1.0)
    rand = run.random
    groups = []

    def big_value():
        return bf16_parts(rand.randrange(2), rand.randint(60, 200), rand.randrange(128))

    def small_value(big, shift, opposite):
        fraction = rand.choice([0, 0, 0x40, 0x01, rand.randrange(128)])
        return bf16_parts((big >> 15) ^ opposite, ((big >> 7) & 0xFF) - shift, fraction)

    # Two members, one far below the other, in both orders and with either sign
    for shift in range(16, 27):
        for opposite in (0, 1):
            for small_first in (0, 1):
                big = big_value()
                small = small_value(big, shift, opposite)
                groups.append([small, big] if small_first else [big, small])

    # Three and four members around one large value
    for index in range(24):
        big = big_value()
        members = [big] + [small_value(big, rand.randint(16, 26), rand.randrange(2)) for _ in range(2 + index % 2)]
        rand.shuffle(members)
        groups.append(members)

    # Subnormals, exact cancellations and sums below the normal range
    tiny = [0x0001, 0x8001, 0x007F, 0x8040]
    normal = bf16(1.5)
    groups += [[0x0001, 0x8001], [0x8001, 0x8040], [0x8001], [0x0040], [normal, normal ^ 0x8000],
               [normal ^ 0x8000, normal], [0x00C0, 0x8080], [0x80C0, 0x0080], [0x0080, 0x0080],
               [0x007F, normal], [normal, 0x807F], [0x8001, 0x0001, 0x8001, 0x0001],
               [0x8001, 0x8040, 0x807F, 0x8010], [normal, normal ^ 0x8000, 0x00C0, 0x8080], tiny[:3]]

    # Hits in consecutive beats that add far smaller values to both partial sums
    hit_rows = []
    for index in range(24):
        big = big_value()
        values = [big] + [small_value(big, rand.randint(16, 26), rand.randrange(2)) for _ in range(2 + index % 3)]
        hit_rows.append(values)
    hit_rows += [[0x00C0, 0x8080], [0x8001, 0x8001], [normal, normal ^ 0x8000], [0x80C0, 0x0080, 0x0001]]

    # A zero first sum, from a zero or subnormal gradient, and a second sum of either sign
    for index, zero in enumerate([0x8001, 0x0001, 0x8000, 0x0000, 0x807F, 0x0040, 0x8000, 0x0000]):
        other = big_value() & 0x7FFF
        hit_rows.append([zero, other | ((zero & 0x8000) ^ (0x8000 if index < 6 else 0))])

    # Second sums at the guard bit of the first, so that the leaving sum is a rounding tie
    for index in range(16):
        big = big_value()
        hit_rows.append([big, small_value(big, 24 + index // 12, int(index >= 12))])

    # A first sum far below the next gradient added to it, for every count of trailing zeros and
    # shifts at both ends of the alignment: each case in four rows, so that every lane adds it.
    # The second sum stays zero, so that the leaving sum is the first one.
    for zeros in range(16, 24):
        for offset, opposite in ((0, 1), (1, 1), (3, 1), (4, 1), (3, 0), (4, 0)):
            for lane in range(4):
                bit = zeros - 16
                fraction = 0 if zeros == 23 else (1 << bit) | (rand.randrange(128) & (0x7E << bit) & 0x7F)
                stored = bf16_parts(rand.randrange(2), rand.randint(40, 150), fraction)
                later = bf16_parts((stored >> 15) ^ opposite, ((stored >> 7) & 0xFF) + zeros + offset,
                                   rand.randrange(128))
                hit_rows.append([stored, (lane & 1) << 15, later])

    # Load the rows and commit the exact parameters for two steps
    rows = list(range(first_row, first_row + len(groups) + len(hit_rows)))
    run.row_fill(rows, EXACT_ROW)
    run.resume()
    run.sync()
    while run.engine.commits > run.engine.step:
        run.beat([no_pair()] * 4, last=True)
    run.sync()
    while run.engine.commits < run.engine.step + 2:
        run.commit(EXACT_PARAMS)
    run.sync()

    # Send the groups two to a beat in three pair orders, or alone when they have more members
    patterns = [(0, 0, 1, 1), (0, 1, 0, 1), (0, 1, 1, 0)]
    group_rows = rows[:len(groups)]
    index = 0
    beat_number = 0
    while index < len(groups):
        first = groups[index]
        second = groups[index + 1] if index + 1 < len(groups) else []
        if len(first) + len(second) <= 4 and len(first) <= 2 and len(second) <= 2 and second:
            pattern = patterns[beat_number % 3]
            queues = [list(first), list(second)]
            pairs = []
            for slot in pattern:
                member = queues[slot].pop(0) if queues[slot] else None
                pairs.append(no_pair() if member is None else pair(group_rows[index + slot], member))
            index += 2
        else:
            pairs = [pair(group_rows[index], member) for member in first] + [no_pair()] * (4 - len(first))
            index += 1
        run.beat(pairs, last=index >= len(groups))
        beat_number += 1

    # Hit four rows at a time, one value per beat, in rotating pair positions
    hit_row_numbers = rows[len(groups):]
    for start_index in range(0, len(hit_rows), 4):
        chunk = list(zip(hit_row_numbers[start_index:start_index + 4], hit_rows[start_index:start_index + 4]))
        depth = max(len(values) for _, values in chunk)
        for beat_index in range(depth):
            pairs = [no_pair()] * 4
            for position, (row, values) in enumerate(chunk):
                if beat_index < len(values):
                    pairs[(position + beat_index) % 4] = pair(row, values[beat_index])
            run.beat(pairs, last=start_index + 4 >= len(hit_rows) and beat_index == depth - 1)
    run.sync()
    run.halt_and_drain()
    run.check_steps()


def leaving_sums(run, first_row):
    rand = run.random

    # Exponent bit 6 is clear from 2 up to 2^65 and below 2^-63, so take sums from both ranges.
    # Large values stop below 2^62, so that g * g stays finite under the exact parameters.
    def large():
        return bf16_parts(rand.randrange(2), rand.randint(128, 188), rand.randrange(128))

    def small():
        return bf16_parts(rand.randrange(2), rand.randint(1, 63), rand.randrange(128))

    # Older untouched entries, and the pair positions that the step's last beat touches.
    # Ended entries leave oldest first on leave lanes 0 to 3, two cycles after the last beat,
    # so each touched entry leaves as its adder finishes, and together the shapes pair every
    # accumulate lane with every leave lane.
    shapes = [(0, (0, 1, 2, 3)), (0, (1, 2, 3)), (0, (2, 3)), (0, (3,)),
              (1, (0, 1, 2)), (2, (0, 1)), (3, (0,))]

    # Build the steps, each with its rows and beats
    steps = []
    next_row = first_row
    for draw in (large, small):
        for odd in (True, False):
            for older, positions in shapes:
                rows = list(range(next_row, next_row + older + len(positions)))
                next_row += len(rows)
                opened = older + (len(positions) if odd else 0)
                beats = []

                # Open the older entries, and for odd sums the touched ones too
                if opened:
                    beats.append([pair(row, draw()) for row in rows[:opened]] + [no_pair()] * (4 - opened))

                # Hit the touched entries for their odd sums, or take new entries for even sums
                pairs = [no_pair()] * 4
                for position, row in zip(positions, rows[older:]):
                    pairs[position] = pair(row, draw())
                beats.append(pairs)
                steps.append((rows, beats))
    exact_steps(run, steps)


def guard_ties(run, first_row):
    rand = run.random

    # Put the smaller sum's leading one on the guard bit of the larger, with at most the next
    # bit set, so that only its guard bits decide whether the leaving sum rounds up as a tie.
    # Each shape runs on every leave lane, with either sum larger and both of one sign.
    steps = []
    next_row = first_row
    for lane in range(4):
        for sign in (0, 1):
            for small_first in (0, 1):
                for fraction in (0x00, 0x40):
                    field = rand.randint(60, 180)
                    big = bf16_parts(sign, field, rand.randrange(128))
                    small = bf16_parts(sign, field - 24, fraction)
                    values = [small, big] if small_first else [big, small]

                    # Older entries take the lanes below, so the tie entry leaves on this one
                    older = list(range(next_row, next_row + lane))
                    tie = next_row + lane
                    next_row += lane + 1
                    first = [pair(row, bf16_parts(rand.randrange(2), rand.randint(60, 180), rand.randrange(128)))
                             for row in older] + [pair(tie, values[0])]
                    second = [no_pair()] * 4
                    second[len(steps) % 4] = pair(tie, values[1])
                    steps.append((older + [tie], [first + [no_pair()] * (3 - lane), second]))
    exact_steps(run, steps)


def exact_steps(run, steps):
    # Load the rows and commit the exact parameters for two steps
    all_rows = [row for rows, _ in steps for row in rows]
    run.row_fill(all_rows, EXACT_ROW)
    run.resume()
    run.sync()
    while run.engine.commits > run.engine.step:
        run.beat([no_pair()] * 4, last=True)
    run.sync()
    while run.engine.commits < run.engine.step + 2:
        run.commit(EXACT_PARAMS)
    run.sync()

    # Send the steps back to back and commit each one as its set comes free
    for _, beats in steps:
        for index, pairs in enumerate(beats):
            run.beat(pairs, last=index == len(beats) - 1)
    for _ in range(len(steps) - 2):
        run.commit(EXACT_PARAMS)
    run.sync()
    run.halt_and_drain()
    run.check_steps()


def bursts_run():
    # The link stops at each step boundary until the next commit, so commits follow the steps
    run = Run("bursts", 5)
    rows = range(64)
    start(run, rows)
    run.commit_step(0)
    run.commit_step(1)
    run.resume()
    run.sync()
    plan = []
    for burst in range(40):
        length = run.random.randint(1, 24)
        plan.append((length, burst % 5 == 4, run.random.randint(40, 400)))
    steps = sum(1 for p in plan if p[1]) + 1
    beats_before = 0
    step = 0
    for length, ends, idle in plan:
        for index in range(length):
            count = run.random.randint(1, 4)
            pairs = [pair(run.random.randrange(64), run.gradient()) for _ in range(count)]
            pairs += [no_pair()] * (4 - count)
            run.random.shuffle(pairs)
            run.beat(pairs, last=ends and index == length - 1)
        run.idle(idle)
    run.beat([no_pair()] * 4, last=True)
    for number in range(2, steps):
        run.commit_step(number)
        run.wait_commit()
    run.sync()
    run.halt_and_drain()
    run.poll(STEP_COUNT, steps, 0xFFFF)
    for row in range(0, 64, 5):
        run.row_check(row)
    run.write_files()


def steps_run():
    run = Run("steps", 6)
    rows = range(32)
    start(run, rows)
    run.set_ctrl(HALT | STEP_IRQ_EN)
    run.commit_step(0)
    run.resume()
    run.sync()
    g = run.gradient

    # Wait for step done before the next commit, so the link waits at the boundary
    for index in range(6):
        run.beat([pair(index, g()), pair(index + 8, g()), no_pair(), no_pair()], last=index == 5)
    run.beat([pair(20, g())] + [no_pair()] * 3)
    run.beat([pair(21, g())] + [no_pair()] * 3, last=True)
    run.poll(IRQ_STATUS, STEP_DONE, STEP_DONE)
    run.poll_irq(1)
    run.write(IRQ_STATUS, STEP_DONE)
    run.wait(30)
    run.check_beats(6)
    run.read(STATUS, 0, COMMIT_PENDING)
    run.commit_step(1)
    run.wait_beats(8)
    run.poll(STEP_COUNT, 2, 0xFFFF)
    run.poll(IRQ_STATUS, STEP_DONE, STEP_DONE)
    run.write(IRQ_STATUS, STEP_DONE)
    run.poll_irq(0)
    run.commit_step(2)
    run.wait_commit()
    run.sync()

    # Halt set in the middle of a step takes effect after its last beat
    for index in range(4):
        run.beat([pair(index + 4, g())] + [no_pair()] * 3)
    run.sync()
    run.set_ctrl(HALT | STEP_IRQ_EN)
    run.wait(20)

    # Check that the open step's window entries keep DRAINED clear
    run.read(STATUS, CORE_READY, HALTED | DRAINED | CORE_READY)
    run.sync()
    for index in range(4):
        run.beat([pair(index + 12, g())] + [no_pair()] * 3, last=index == 3)
    held_beat = [pair(24, g())] + [no_pair()] * 3
    run.beat(held_beat, last=True, model=False)
    run.wait_beats(4)
    run.poll(STATUS, HALTED | DRAINED, HALTED | DRAINED)
    run.wait(20)
    run.check_beats(4)

    # Row access between steps
    run.engine.flush()
    run.row_check(4)
    run.row_write(13, run.random_row_value())
    run.row_check(13)
    run.row_check(12)

    # A commit two steps ahead of a halted step stays pending
    run.commit_step(3)
    run.wait_commit()
    run.commit_step(4)
    run.wait_commit()
    run.commit_step(5, wait=False)
    run.read(STATUS, COMMIT_PENDING, COMMIT_PENDING)
    run.write(COMMIT, 1, error=True)
    run.write(PARAMS[0], f32(5.0), error=True)
    run.read(PARAMS[0], step_params(5)[0])

    # A row write sent as the link resumes is refused or dropped, and the row keeps its value
    run.write(ROW_INDEX, 30)
    run.write(ROW_WEIGHT, 0x7F800000)
    run.write(ROW_MOMENTS, 0x12345678)
    run.resume()
    run.write(ROW_CMD, 2, ignore=True)
    run.poll(STATUS, ROW_ERROR, ROW_ERROR | ROW_BUSY)
    run.engine.beat(held_beat, True)
    run.wait_beats(5)
    run.sync()

    # Row access while the link runs is refused
    run.beat([pair(25, g())] + [no_pair()] * 3)
    run.sync()
    run.wait(20)
    run.read(STATUS, CORE_READY, HALTED | DRAINED | CORE_READY)
    run.write(ROW_INDEX, 25)
    run.write(ROW_CMD, 1, error=True)
    run.read(STATUS, ROW_ERROR, ROW_ERROR | ROW_BUSY)
    run.write(ROW_CMD, 2, error=True)
    run.wait_commit()
    run.sync()
    run.beat([pair(26, g())] + [no_pair()] * 3, last=True)

    # Isolated one-pair steps for the latency figure
    for step in range(5, 13):
        run.idle(60)
        run.beat([pair(step + 2, g())] + [no_pair()] * 3, last=True, latency_lane=(step + 2) % 4)
    for step in range(6, 13):
        run.commit_step(step)
        run.wait_commit()
    run.sync()
    run.halt_and_drain()
    run.read(STATUS, ROW_ERROR, ROW_ERROR)
    run.row_check(25)
    run.read(STATUS, 0, ROW_ERROR)
    run.check_steps()
    for row in range(0, 32, 3):
        run.row_check(row)

    # A row read sent as the link resumes is refused or dropped, and the row registers keep their values
    for delay in range(4):
        run.halt_and_drain()
        run.write(ROW_INDEX, 9)
        run.write(ROW_WEIGHT, 0x12345678 + delay)
        run.write(ROW_MOMENTS, 0x9ABCDEF0)
        run.resume()
        if delay:
            run.wait(delay)
        run.write(ROW_CMD, 1, ignore=True)
        run.poll(STATUS, ROW_ERROR, ROW_ERROR | ROW_BUSY)
        run.read(ROW_WEIGHT, 0x12345678 + delay)
        run.read(ROW_MOMENTS, 0x9ABCDEF0)

    # Row registers are refused while a row read is under way
    run.halt_and_drain()
    run.write(ROW_INDEX, 9)
    run.write(ROW_CMD, 1)
    run.write(ROW_WEIGHT, 0x0BADF00D, error=True)
    run.write(ROW_INDEX, 10, error=True)
    run.poll(STATUS, 0, ROW_BUSY, tries=20)
    value = run.engine.row_read(9)
    run.read(ROW_INDEX, 9)
    run.read(ROW_WEIGHT, value >> 32)
    run.read(ROW_MOMENTS, value & 0xFFFFFFFF)

    # Commits two steps ahead against one bank that the egress holds back
    run.load_rows(range(32, 128))
    for bank in range(4):
        run.commit_ahead()
        run.resume()
        ahead = step_params(run.engine.commits)
        for address, value in zip(PARAMS, ahead):
            run.write(address, value)
        run.sync()
        run.link_ready(100)
        for index in range(8):
            run.beat([pair(4 * ((4 * index + k) % 26) + bank, g()) for k in range(4)], last=index == 7)
        for index in range(6):
            run.beat([pair(4 * ((4 * index + k + 3) % 26) + bank, g()) for k in range(4)], last=index == 5)
        run.beat([pair(4 * k + (bank + 1 + k) % 4, g()) for k in range(4)], last=True)
        run.beat([pair(4 * k + bank, g()) for k in range(4)], last=True)

        # Load the next commit while the bank still holds the following step
        run.write(COMMIT, 1)
        run.engine.commit(ahead)
        run.read(STATUS, COMMIT_PENDING, COMMIT_PENDING)
        run.wait(50)
        run.ready_percent(95)
        run.wait_commit()
        ahead = step_params(run.engine.commits)
        for address, value in zip(PARAMS, ahead):
            run.write(address, value)
        run.write(COMMIT, 1)
        run.engine.commit(ahead)
        run.read(STATUS, COMMIT_PENDING, COMMIT_PENDING)
        run.ready_percent(0)
        run.wait_commit()
        run.sync()
        run.halt_and_drain()
        run.check_steps()
    for row in range(0, 104, 9):
        run.row_check(row)
    run.write_files()


def special_run():
    run = Run("special", 7)
    rows = list(range(64))
    start(run, [])
    values = {}
    for row in rows:
        values[row] = run.random_row_value()
    values[0] = f32(1.0) << 32
    values[1] = (f32(2.0) << 32) | 0x7F80
    values[2] = (f32(-1.0) << 32) | (bf16(0.5) << 16) | bf16(1.0)
    values[3] = (f32(0.5) << 32) | (0x7FC1 << 16)
    values[4] = (f32(3.0) << 32) | (0xFF80 << 16) | 0x0001
    values[5] = (0x7F7FFFFF << 32) | (bf16(-1e30) << 16) | bf16(1e30)
    values[6] = (0x00000007 << 32) | 0x00010001
    values[7] = (f32(1.0) << 32) | bf16(1e-30)
    values[19] = (f32(1.0) << 32) | (bf16(1e30) << 16)
    values[20] = (f32(-2.0) << 32) | (bf16(-1e30) << 16)
    for row in rows:
        run.row_write(row, values[row])

    # Zero epsilon, for the clamp of v = 0
    run.commit(step_params(0, eps=0.0))
    run.commit(step_params(1, eps_bits=0x00000010))
    run.resume()
    run.sync()
    run.beat([pair(0, 0x0000), pair(1, bf16(1.0)), pair(2, 0x8000), pair(3, bf16(0.25))])
    run.beat([pair(4, 0x7FC1), pair(5, 0x0001), pair(6, 0x8003), pair(7, bf16(2.0 ** 64))])
    run.beat([pair(8, bf16(2.0 ** 64)), pair(9, bf16(-(2.0 ** 100))), pair(10, bf16(1e-38)), pair(11, 0x7F80)])
    run.beat([pair(19, bf16(1e-20)), pair(20, bf16(1e-20)), no_pair(), no_pair()])
    run.beat([pair(12, 0xFF80), pair(12, 0x7F80), pair(13, 0x7F7F), pair(13, 0x7F7F)], last=True)

    # Subnormal epsilon
    run.beat([pair(0, 0x0000), pair(1, 0x0000), pair(14, 0x0000), pair(15, bf16(1e-20))])
    run.beat([pair(16, bf16(3e38)), pair(16, bf16(3e38)), pair(17, 0x0080), pair(18, 0x8080)], last=True)

    # Decay of v at beta2 = 0.999 with stochastic rounding, each row revisited every 32 beats
    run.sync()
    for step in range(2, 8):
        run.commit(step_params(step, beta2=0.999, eps=1e-12))
        run.wait_commit()
    for step in range(2, 8):
        for index in range(320):
            gradient = bf16(0.5) if step == 2 and index < 32 else 0x0000
            run.beat([pair(32 + index % 32, gradient), no_pair(), no_pair(), no_pair()],
                     last=index == 319)
    run.sync()
    run.halt_and_drain()
    run.check_steps()
    for row in list(range(0, 21)) + [32, 33, 47]:
        run.row_check(row)

    # Rows at both ends of every macro, written and read back
    macro_rows = [4 * (128 * macro + offset) + bank
                  for macro in range(4) for offset in (0, 1, 126, 127) for bank in range(4)]
    for row in macro_rows:
        run.row_write(row, 0)
        run.row_check(row)

    # Parameters that pass the merged gradient and the reciprocal square root through to the weight
    passing = [f32(1.0), 0, 0, f32(1.0), 0, f32(1.0)]
    scaled = [f32(2.0 ** -10), 0, 0, f32(1.0), f32(1.0), f32(2.0 ** -40)]
    run.commit(passing)
    run.commit(scaled)
    run.resume()
    run.sync()
    for number in range(2):
        step_rows = [row for row in macro_rows if (row >> 2) % 128 in ((0, 127), (1, 126))[number]]
        for index in range(48):
            pairs = []
            for _ in range(4):
                gradient = bf16(run.random.gauss(0.0, 1.0) * 2.0 ** run.random.randint(-12, 4))
                pairs.append(pair(run.random.choice(step_rows), gradient))
            run.beat(pairs, last=index == 47)
    run.sync()
    run.halt_and_drain()
    run.check_steps()
    for row in macro_rows:
        run.row_check(row)

    # Second moments that leave a sticky bit in v1, or make x a difference
    for index in range(16):
        run.row_write(64 + index, bf16(2.0 ** run.random.randint(-10, 10) * (1.0 + run.random.random())))
    for index in range(8):
        run.row_write(80 + index, bf16(-0.5 - run.random.random()))

    # Infinite first moments for a zero learning rate
    run.row_write(88, 0x7F80 << 16)
    run.row_write(89, 0xFF80 << 16)
    run.row_write(90, f32(1.0) << 32)
    run.row_write(91, 0)

    # Weight steps at the bottom of the normal range, with x taken from v alone
    for row, second in zip(range(92, 96), (0x3F80, 0x3F80, 0x4080, 0x4080)):
        run.row_write(row, second)
    run.commit([f32(1.0), 0, f32(1.0), f32(1.0), f32(1.0), 0])
    run.commit([f32(1.0), 0, f32(1.0), f32(1.0), f32(1.0), f32(4.0)])
    run.resume()
    run.sync()
    for index in range(4):
        pairs = []
        for row in range(64 + 4 * index, 68 + 4 * index):
            v_exponent = (((run.engine.rows[row] & 0xFFFF) >> 7) & 0xFF) - 127
            shift = run.random.randint(10, 14) * (1 if row % 2 else -1)
            gradient = bf16((1.0 + run.random.randrange(128) / 128.0) * 2.0 ** (v_exponent // 2 - shift))
            pairs.append(pair(row, gradient | (run.random.randrange(2) << 15)))
        run.beat(pairs, last=index == 3)
    for index in range(2):
        run.beat([pair(row, run.gradient()) for row in range(80 + 4 * index, 84 + 4 * index)], last=index == 1)
    run.beat([pair(88, run.gradient()), pair(89, run.gradient()), pair(90, 0x7F80), pair(91, 0xFF80)], last=True)
    run.beat([pair(92, 0x3EA0), pair(93, 0x3E9F), pair(94, 0x3F00), pair(95, 0xBF00)], last=True)
    run.commit([0, f32(1.0), 0, f32(1.0), 0, f32(1.0)])
    run.commit([0x014CCE00, 0, f32(1.0), f32(1.0), 0, 0])
    run.sync()
    run.halt_and_drain()
    run.check_steps()
    for row in range(64, 96):
        run.row_check(row)
    small_operand_steps(run)
    rsqrt_ties(run)
    run.write_files()


def exponent_field(bits):
    return (bits >> 23) & 0xFF


def step_shows_v1(gradient, v1):
    # With lr = 1, beta1 = 0, c1 = 1, eps = 0 and a zero weight, w1 = -(g * rsqrt(v1))
    steps = [wm.sub(0, wm.mul(gradient, wm.rsqrt(x)[0])) for x in (v1 - 1, v1, v1 + 1)]
    return steps[0] != steps[1] and steps[2] != steps[1]


def small_operand_steps(run):
    # Second moments far below the squared gradient, so that v is the smaller operand of v1
    moments = []

    # Pick v = -g * g exactly for an exact zero v1, each the first update of its bank after v1 > 0
    for index in range(4):
        gradient = bf16((1.0 + (index + 1) / 8.0) * 2.0 ** (index - 2))
        square = wm.mul(gradient << 16, gradient << 16)
        moments.append((0x8000 | (square >> 16), gradient))

    # Pick v at the guard bit of g * g, a rounding tie, and v inside the significand of g * g
    # for exact subtractions; keep gradients whose weight step shows one unit of v1
    for shift in [24] * 8 + list(range(16, 24)) * 2:
        while True:
            gradient = bf16((1.0 + run.random.randrange(1, 128) / 128.0) * 2.0 ** run.random.randint(-6, 6))
            square = wm.mul(gradient << 16, gradient << 16)
            second = (exponent_field(square) - shift) << 7
            if shift < 24:
                second |= 0x8000
            if step_shows_v1(gradient << 16, wm.add(second << 16, square)):
                break
        moments.append((second, gradient))

    # Weight steps at each exponent of the lowest 24, with significand products below and above two
    lr = f32(2.0 ** -100)
    steps = []
    for target in range(1, 25):
        for second, significand in ((0x3F80, 1.0), (0x3F80, 1.5), (0x3F00, 1.9921875)):
            root = wm.rsqrt(second << 16)[0]
            for power in range(-40, 20):
                gradient = bf16(significand * 2.0 ** power)
                if exponent_field(wm.mul(wm.mul(lr, gradient << 16), root)) == target:
                    steps.append((second, gradient))
                    break

    # Load both sets of rows with zero weights and moments v
    moment_rows = list(range(128, 128 + len(moments)))
    step_rows = list(range(moment_rows[-1] + 1, moment_rows[-1] + 1 + len(steps)))
    for row, (second, _) in zip(moment_rows + step_rows, moments + steps):
        run.row_write(row, second)
    run.commit([f32(1.0), 0, f32(1.0), f32(1.0), f32(1.0), 0])
    run.commit([lr, 0, f32(1.0), f32(1.0), 0, 0])
    run.resume()
    run.sync()
    for group in (list(zip(moment_rows, moments)), list(zip(step_rows, steps))):
        for index in range(0, len(group), 4):
            chunk = group[index:index + 4]
            run.beat([pair(row, gradient) for row, (_, gradient) in chunk] + [no_pair()] * (4 - len(chunk)),
                     last=index + 4 >= len(group))
    run.sync()
    run.halt_and_drain()
    run.check_steps()
    for row in moment_rows:
        run.row_check(row)


def newton_tie(x):
    # Check whether the Newton product t = ms * Ysq lies exactly halfway between two binary32 values
    fraction = x & 0x7FFFFF
    q = (exponent_field(x) - 127) % 2
    estimate = wm.RSQRT_TABLE[64 * q + (fraction >> 17)]
    product = ((1 << 23) | fraction) * estimate * estimate
    dropped = product.bit_length() - 24
    return product & ((1 << dropped) - 1) == 1 << (dropped - 1)


def rsqrt_ties(run):
    # Second moments in [1, 4) whose Newton product is a rounding tie; with g = 1 and w = 0,
    # w1 = -rsqrt(v), so a stray low bit in the product's carry-save tree shows in the weight
    ties = [field for field in range(0x3F80, 0x4080) if newton_tie(field << 16)]
    rows = []
    for index, field in enumerate(ties):
        for bank in range(4):
            power = run.random.randint(-30, 30)
            rows.append((4 * (264 + index) + bank, field + (power << 8)))

    # First moments that are NaN or become NaN under beta1 = 0, in every bank
    base = 264 + len(ties)
    nan_rows = [(4 * (base + offset) + bank, moment)
                for offset, moment in enumerate((0x7FC1, 0x7F80)) for bank in range(4)]
    for row, second in rows:
        run.row_write(row, second)
    for row, moment in nan_rows:
        run.row_write(row, (moment << 16) | 0x3FBD)

    # Pass v through to x and the gradient through to m1
    run.commit([f32(1.0), 0, f32(1.0), f32(1.0), 0, 0])
    run.resume()
    run.sync()
    pairs = [pair(row, bf16(1.0)) for row, _ in rows + nan_rows]
    for index in range(0, len(pairs), 4):
        run.beat(pairs[index:index + 4], last=index + 4 >= len(pairs))
    run.sync()
    run.halt_and_drain()
    run.check_steps()
    for row, _ in rows[::9] + nan_rows:
        run.row_check(row)


def backpressure_run():
    run = Run("backpressure", 8, ready_low=40, valid_gap=30)
    rows = range(128)
    start(run, rows)
    run.commit_step(0)
    run.commit_step(1)
    run.resume()
    run.sync()
    steps = 5
    for step in range(steps):
        length = run.random.randint(60, 160)
        for index in range(length):
            pairs = []
            for _ in range(4):
                if run.random.random() < 0.85:
                    pairs.append(pair(run.random.randrange(128), run.gradient()))
                else:
                    pairs.append(no_pair())
            run.beat(pairs, last=index == length - 1, gap=run.random.choice([0, 0, 0, 1, 5]))
    for step in range(2, steps):
        run.commit_step(step)
        run.wait_commit()
    run.sync()
    run.halt_and_drain()
    run.poll(STEP_COUNT, steps, 0xFFFF)

    # Steps that end on every beat around the one that fills the link, with the egress stopped
    # and the next beat already offered. With four new rows of one bank in every beat, the link
    # stays full from beat WINDOW_ENTRIES / 4 + 22 of the step on.
    run.gap_percent(0)
    run.resume()
    full_beat = wm.WINDOW_ENTRIES // 4 + 22
    for length in range(full_beat - 16, full_beat + 3):
        bank = length % 4
        run.commit_ahead()
        run.sync()
        run.link_ready(100)
        for index in range(length + 1):
            run.beat([pair(4 * ((4 * index + k) % 32) + bank, run.gradient()) for k in range(4)],
                     last=index >= length - 1)
        run.wait(80)
        run.ready_percent(0)
        run.sync()
    run.halt_and_drain()
    run.check_steps()
    for row in range(0, 128, 7):
        run.row_check(row)
    marker_follower_steps(run)
    run.write_files()


def marker_follower_steps(run):
    # Back up bank 3's queue behind the stopped egress. The second step's fourth update repeats
    # the first step's last row while it is in flight, with a marker four queue entries either side.
    fillers = [4 * j + 3 for j in range(24)]
    repeated, *others = [4 * j + 3 for j in range(24, 31)]
    g = run.gradient
    run.resume()
    for target in (4, 6):
        run.commit_ahead()
        run.sync()
        run.engine.flush()

        # Pick the filler count that puts the first step's marker in queue entry target
        items = len(run.engine.lanes[3])
        count = 96 + (target - items - 97) % 8
        rows = [fillers[index % len(fillers)] for index in range(count)] + [repeated]
        pairs = [no_pair()] * (-len(rows) % 4) + [pair(row, g()) for row in rows]
        run.link_ready(100)
        for index in range(0, len(pairs), 4):
            run.beat(pairs[index:index + 4], last=index + 4 == len(pairs))
        run.beat([pair(row, g()) for row in others[:3] + [repeated]])
        run.beat([pair(row, g()) for row in others[3:]] + [no_pair()], last=True)
        run.wait(100)
        run.ready_percent(0)
        run.sync()
    run.halt_and_drain()
    run.check_steps()
    for row in [repeated] + others:
        run.row_check(row)


def errors_run():
    run = Run("errors", 9)
    rows = range(16)
    start(run, rows)

    # Identity and reset values
    run.read(ID, 0x57554501)
    run.read(STEP_COUNT, 0, 0xFFFF)
    run.read(ERROR_COUNT, 0, 0xFFFF)
    run.read(IRQ_STATUS, 0, 0x7)

    # Unmapped addresses and read-only registers
    for address in [0x018, 0x01C, 0x03C, 0x050, 0x100, 0xFFC]:
        run.write(address, 0x12345678, error=True)
        run.read(address, 0, 0, error=True)
    for address in [ID, STATUS, STEP_COUNT, ERROR_COUNT]:
        run.write(address, 0xFFFFFFFF, error=True)
    run.read(ID, 0x57554501)
    run.read(CTRL, HALT)
    run.read(COMMIT, 0)
    run.read(ROW_CMD, 0)

    # Row command values other than read and write
    run.poll(STATUS, HALTED | DRAINED, HALTED | DRAINED | ROW_BUSY)
    for command in [0, 3, 0xFFFFFFFF]:
        run.write(ROW_INDEX, 2)
        run.write(ROW_CMD, command, error=True)
        run.read(STATUS, ROW_ERROR, ROW_ERROR | ROW_BUSY)
    run.row_check(2)
    run.read(STATUS, 0, ROW_ERROR)

    # Dropped pairs with the error interrupt
    run.set_ctrl(HALT | ERROR_IRQ_EN)
    run.commit_step(0)
    run.commit_step(1)
    run.resume()
    run.sync()
    g = run.gradient
    run.beat([pair(1, g(), reserved=1), pair(2, g()), pair(3, g(), reserved=8), pair(4, g(), enable=0, reserved=15)])
    run.beat([pair(5, g()), pair(6, g(), reserved=4), no_pair(), pair(7, g())], last=True)
    run.sync()
    run.poll(ERROR_COUNT, 3, 0xFFFF)
    run.poll(IRQ_STATUS, PAIR_ERROR, PAIR_ERROR)
    run.poll_irq(1)
    run.write(IRQ_STATUS, PAIR_ERROR)
    run.wait(4)
    run.read(IRQ_STATUS, 0, PAIR_ERROR)
    run.poll_irq(0)

    # Step done is set but gives no interrupt while its enable is low
    run.poll(IRQ_STATUS, STEP_DONE, STEP_DONE)
    run.poll_irq(0, timeout=20)
    run.set_ctrl(ERROR_IRQ_EN | STEP_IRQ_EN)
    run.poll_irq(1)
    run.write(IRQ_STATUS, STEP_DONE)
    run.poll_irq(0)

    # Parameter writes while a commit is pending
    run.commit_step(2)
    run.wait_commit()
    run.sync()
    run.beat([pair(8, g(), reserved=2)] + [no_pair()] * 3)
    run.sync()
    run.commit_step(3, wait=False)
    run.read(STATUS, COMMIT_PENDING, COMMIT_PENDING)
    for address in PARAMS:
        run.write(address, 0, error=True)
    run.write(COMMIT, 0, error=True)
    run.sync()
    run.beat([pair(9, g())] + [no_pair()] * 3, last=True)
    run.sync()
    run.wait_commit()
    run.poll(ERROR_COUNT, 4, 0xFFFF)
    run.sync()
    run.beat([pair(10, g(), reserved=15), pair(10, g())] + [no_pair()] * 2, last=True)
    run.sync()
    run.poll(ERROR_COUNT, 5, 0xFFFF)
    run.halt_and_drain()
    run.check_steps()
    for row in range(1, 11):
        run.row_check(row)
    run.write_files()


def resets_run():
    run = Run("resets", 10)
    rows = list(range(32))
    junk_rows = list(range(64, 96))
    start(run, rows)
    run.set_ctrl(HALT | RESET_IRQ_EN)

    def clean_traffic(steps, beats=12):
        for step in range(steps):
            for index in range(beats):
                pairs = [pair(run.random.choice(rows), run.gradient()) for _ in range(4)]
                run.beat(pairs, last=index == beats - 1)

    def junk_traffic(beats):
        for index in range(beats):
            pairs = [pair(run.random.choice(junk_rows), run.gradient()) for _ in range(4)]
            run.beat(pairs, last=index % 16 == 15, abortable=True, model=False)

    def core_reset_done(check_flag, model=True):
        if model:
            run.model_core_reset()
        run.poll(STATUS, CORE_READY, CORE_READY | COMMIT_PENDING | ROW_BUSY)
        if check_flag:
            run.poll(IRQ_STATUS, CORE_RESET, CORE_RESET)
            run.poll_irq(1)
        run.write(IRQ_STATUS, 0x7)
        run.poll(STEP_COUNT, 0, 0xFFFF)
        run.poll(ERROR_COUNT, 0, 0xFFFF)

    def clean_segment():
        # Run two short steps and check them bit-exact
        run.halt_and_drain()
        run.commit_ahead()
        run.resume()
        run.sync()
        clean_traffic(2)
        run.sync()
        run.halt_and_drain()
        run.check_steps()

    # First commit after the power-up reset, with a beat offered from the first cycle
    run.resume()
    run.sync()
    run.beat([pair(1, run.gradient()), pair(2, run.gradient()), no_pair(), no_pair()], last=True)
    run.wait(20)
    run.check_beats(0)
    run.commit_step(0)
    run.wait_beats(1)
    run.sync()
    clean_segment()

    # Core reset in the middle of a step with a commit pending, then a beat in the first cycle
    run.commit_ahead()
    run.resume()
    run.sync()
    run.skip_lanes_until_reset()
    for index in range(6):
        run.beat([pair(run.random.choice(rows), run.gradient()) for _ in range(4)], model=False)
    run.sync()
    run.commit(step_params(run.engine.step + 2), model=False, wait=False)
    run.read(STATUS, COMMIT_PENDING, COMMIT_PENDING)
    run.core_reset()
    run.wait_resets()
    run.model_core_reset()
    run.sync()
    run.beat([pair(3, run.gradient())] + [no_pair()] * 3, last=True)
    core_reset_done(check_flag=True, model=False)
    run.commit_ahead()
    run.wait_beats(1)
    run.sync()
    clean_segment()

    # Core reset alone while beats flow
    run.commit_ahead()
    run.skip_lanes_until_reset()
    run.resume()
    run.sync()
    junk_traffic(400)
    run.wait(6)
    run.core_reset()
    run.wait_resets()
    run.sync()
    core_reset_done(check_flag=False)
    clean_segment()

    # APB reset alone while beats flow, with no commit open
    run.commit_ahead()
    run.resume()
    run.sync()
    clean_traffic(3, beats=300)
    run.commit_step(run.engine.commits)
    run.wait_commit()
    run.wait(2)
    run.apb_reset()
    run.wait_resets()
    run.read(CTRL, 0)
    run.read(STATUS, 0, COMMIT_PENDING)
    run.commit_step(run.engine.commits)
    run.wait_commit()
    run.sync()
    run.halt_and_drain()
    run.check_steps()
    for row in rows[::4]:
        run.row_check(row)

    # An APB access in the first cycle after the APB reset
    run.apb_reset()
    run.read(ID, 0x57554501)
    run.wait_resets()
    run.set_ctrl(HALT | RESET_IRQ_EN)
    clean_segment()

    # Both resets together while beats flow
    run.commit_ahead()
    run.skip_lanes_until_reset()
    run.resume()
    run.sync()
    junk_traffic(300)
    run.wait(5)
    run.core_reset()
    run.apb_reset()
    run.wait_resets()
    run.sync()
    core_reset_done(check_flag=False)
    run.read(CTRL, 0)
    run.set_ctrl(HALT | RESET_IRQ_EN)
    clean_segment()

    # Core reset swept over the cycles of a commit
    for delay in range(0, 60, 5):
        run.skip_lanes_until_reset()
        for address, value in zip(PARAMS, step_params(0)):
            run.write(address, value, ignore=True)
        run.core_reset(delay=delay)
        run.write(COMMIT, 1, ignore=True)
        run.wait_resets()
        core_reset_done(check_flag=False)

    # Reset once more with nothing open, because a commit written while the core was in reset may be loaded or cancelled
    run.skip_lanes_until_reset()
    run.core_reset()
    run.wait_resets()
    core_reset_done(check_flag=False)
    clean_segment()

    # Core reset swept over the cycles of a row write
    for delay in range(0, 96, 8):
        row = rows[delay // 8]
        value = run.random_row_value()
        run.halt_and_drain()
        run.write(ROW_INDEX, row)
        run.write(ROW_WEIGHT, value >> 32)
        run.write(ROW_MOMENTS, value & 0xFFFFFFFF)
        run.skip_lanes_until_reset()
        run.core_reset(delay=delay)
        run.write(ROW_CMD, 2, ignore=True)
        run.wait_resets()
        core_reset_done(check_flag=False)
        run.halt_and_drain()
        run.row_write(row, value)
        run.row_check(row)
    clean_segment()

    # APB reset swept over the cycles of a commit; the commit is then repeated with the same values
    for delay in range(0, 60, 5):
        run.skip_lanes_until_reset()
        run.core_reset()
        run.wait_resets()
        core_reset_done(check_flag=False)
        for address, value in zip(PARAMS, step_params(0)):
            run.write(address, value)
        run.apb_reset(delay=delay)
        run.write(COMMIT, 1, ignore=True)
        run.wait_resets()
        run.poll(STATUS, CORE_READY, CORE_READY | COMMIT_PENDING)
        run.commit(step_params(0))
        run.wait_commit()
        run.sync()
        run.beat([pair(rows[delay // 5], run.gradient())] + [no_pair()] * 3, last=True)
        run.sync()
        run.set_ctrl(HALT | RESET_IRQ_EN)
        run.halt_and_drain()
        run.check_steps()

    # APB reset swept over the cycles of a row write
    for delay in range(0, 96, 8):
        row = rows[12 + delay // 8]
        value = run.random_row_value()
        run.set_ctrl(HALT | RESET_IRQ_EN)
        run.halt_and_drain()
        run.write(ROW_INDEX, row)
        run.write(ROW_WEIGHT, value >> 32)
        run.write(ROW_MOMENTS, value & 0xFFFFFFFF)
        run.apb_reset(delay=delay)
        run.write(ROW_CMD, 2, ignore=True)
        run.wait_resets()
        run.set_ctrl(HALT | RESET_IRQ_EN)
        run.halt_and_drain()
        run.row_write(row, value)
        run.row_check(row)
    run.skip_lanes_until_reset()
    run.core_reset()
    run.wait_resets()
    core_reset_done(check_flag=False)
    clean_segment()

    # Core reset of an idle block at an odd step with a set loaded, then a beat before the first commit.
    # HALT is clear during the reset, so that no change of it wakes the partitions' clock gates.
    run.commit_ahead()
    run.resume()
    run.sync()
    if run.engine.step % 2 == 0:
        run.beat([pair(rows[0], run.gradient())] + [no_pair()] * 3, last=True)
    run.sync()
    run.halt_and_drain()
    run.check_steps()
    run.resume()
    run.wait(20)
    run.core_reset()
    run.wait_resets()
    core_reset_done(check_flag=False)
    run.resume()
    run.sync()
    run.beat([pair(rows[1], run.gradient()), pair(rows[2], run.gradient()), no_pair(), no_pair()], last=True)
    run.wait(30)
    run.check_beats(0)
    run.commit_step(0)
    run.wait_beats(1)
    run.sync()
    clean_segment()
    for row in rows[::3]:
        run.row_check(row)

    # Leave both counts nonzero with three one-beat steps, two dropped pairs in each
    run.halt_and_drain()
    run.commit_ahead()
    run.resume()
    run.sync()
    run.commit_step(run.engine.commits, wait=False)
    for step in range(3):
        step_rows = run.random.sample(rows, 4)
        run.beat([pair(step_rows[0], run.gradient()), pair(step_rows[1], run.gradient(), reserved=1 + step),
                  pair(step_rows[2], run.gradient()), pair(step_rows[3], run.gradient(), reserved=8)], last=True)
    run.wait_commit()
    run.sync()
    run.halt_and_drain()
    run.check_steps()
    run.poll(ERROR_COUNT, run.engine.errors, 0xFFFF)
    assert run.engine.steps_done >= 3 and run.engine.errors == 6

    # Hold the core in reset for 800 clk cycles (89 pclk cycles), past the last read below
    run.core_reset(length=800)
    run.wait(18)
    for _ in range(4):
        run.read(STATUS, 0, HALTED | DRAINED | COMMIT_PENDING | ROW_BUSY | CORE_READY)
        run.read(STEP_COUNT, 0, 0xFFFF)
        run.read(ERROR_COUNT, 0, 0xFFFF)
        run.wait(6)

    # Read them again as the core leaves reset, before any step
    run.wait_resets()
    run.model_core_reset()
    run.read(STEP_COUNT, 0, 0xFFFF)
    run.read(ERROR_COUNT, 0, 0xFFFF)
    run.poll(STATUS, CORE_READY, CORE_READY | COMMIT_PENDING | ROW_BUSY)
    run.read(STEP_COUNT, 0, 0xFFFF)
    run.read(ERROR_COUNT, 0, 0xFFFF)
    run.write(IRQ_STATUS, 0x7)
    clean_segment()
    run.write_files()


def protocol_run():
    run = Run("protocol", 11)
    rows = list(range(64))
    start(run, rows)
    g = run.gradient

    def one_beat_step(step_rows, last=True):
        run.beat([pair(row, g()) for row in step_rows] + [no_pair()] * (4 - len(step_rows)), last=last)

    def settle():
        run.sync()
        run.halt_and_drain()
        run.check_steps()

    def ready_after_core_reset():
        run.model_core_reset()
        run.poll(STATUS, CORE_READY, CORE_READY | COMMIT_PENDING | ROW_BUSY)
        run.poll(STEP_COUNT, 0, 0xFFFF)
        run.write(IRQ_STATUS, 0x7)

    run.commit_step(0)
    run.commit_step(1)
    run.resume()
    run.sync()
    one_beat_step(run.random.sample(rows, 4))
    one_beat_step(run.random.sample(rows, 4))
    settle()

    # APB reset, then a core reset as the APB side leaves reset
    for number, delay in enumerate(range(30, 131, 10)):
        run.commit(step_params(5))
        run.commit(step_params(6))
        if number % 2:
            run.commit(step_params(7), wait=False)
        run.apb_reset()
        run.core_reset(delay=delay)
        run.wait_resets()
        run.ctrl = 0
        ready_after_core_reset()
        run.sync()
        step_rows = run.random.sample(rows, 4)
        one_beat_step(step_rows[:2], last=False)
        one_beat_step(step_rows[2:])
        run.wait(30)
        run.check_beats(0)
        run.commit_step(0)
        run.wait_beats(2)
        run.commit_step(1)
        run.sync()
        one_beat_step(step_rows)
        settle()

    # Full window of one step, then four new rows with grad_last
    run.commit_ahead()
    run.resume()
    run.sync()
    entries = wm.WINDOW_ENTRIES
    for number in range(2):
        base = (entries + 4) * number
        for index in range(entries // 4):
            run.beat([pair((base + 4 * index + k) % 64, g()) for k in range(4)])
        run.beat([pair((base + entries + k) % 64, g()) for k in range(4)], last=True)
    settle()

    # The same with single pairs and the egress stopped, so that ended steps stay in the window
    run.commit_ahead()
    run.resume()
    run.sync()
    run.link_ready(100)
    for number in range(3):
        base = (entries - 4) * number
        for index in range(entries):
            run.beat([no_pair(), pair((base + index) % 64, g()), no_pair(), no_pair()])
        run.beat([pair((base + entries + k) % 64, g()) for k in range(4)], last=True)
    run.commit_step(run.engine.commits, wait=False)
    run.wait(300)
    run.ready_percent(0)
    run.wait_commit()
    settle()

    # Core reset in every cycle from a commit write to the acknowledge
    run.resume()
    for delay in range(COMMIT_SWEEP):
        for address, value in zip(PARAMS, step_params(7)):
            run.write(address, value)
        run.core_reset(delay=delay)
        run.write(COMMIT, 1, ignore=True)
        run.wait_resets()
        run.model_core_reset()
        run.poll(STATUS, 0, COMMIT_PENDING)
        for address, value in zip(PARAMS, step_params(0)):
            run.write(address, value)
        run.poll(STATUS, CORE_READY, CORE_READY)
        run.write(COMMIT, 1)
        run.engine.commit(step_params(0))
        run.wait_commit()
        run.sync()
        one_beat_step(run.random.sample(rows, 1 + delay % 4))
        run.sync()
        run.check_steps()
        run.write(IRQ_STATUS, 0x7)

    # Commits 0, 1 and 2 back to back with step 0 a single beat
    for variant in range(10):
        run.core_reset()
        run.wait_resets()
        ready_after_core_reset()
        run.resume()
        run.commit_step(0)
        run.commit_step(1)
        step_rows = [1] if variant % 2 == 0 else [8, 1, 2, 3]
        if variant < 2:
            run.commit_step(2, wait=False)
            run.read(STATUS, COMMIT_PENDING, COMMIT_PENDING)
            run.wait(100)
            run.read(STATUS, COMMIT_PENDING, COMMIT_PENDING)
            run.write(COMMIT, 1, error=True)
            run.sync()
            one_beat_step(step_rows)
        else:
            for address, value in zip(PARAMS, step_params(2)):
                run.write(address, value)
            run.sync()
            run.write(COMMIT, 1)
            run.engine.commit(step_params(2))
            run.idle(1 + 4 * (variant - 2))
            one_beat_step(step_rows)
        run.wait_commit()
        run.sync()
        one_beat_step(step_rows)
        one_beat_step(step_rows)
        settle()

    # One row twice in a row on one bank, across a step boundary and after an eviction
    row = 22
    bank = row & 3
    run.commit_ahead()
    run.resume()
    run.sync()
    run.commit_step(run.engine.commits, wait=False)
    run.engine.flush()
    first = len(run.engine.lanes[bank])
    one_beat_step([row])
    one_beat_step([row])
    run.expect_stall(bank, first)
    first = len(run.engine.lanes[bank])
    one_beat_step([row], last=False)

    # Take new rows of other banks until the last beat evicts the row
    for index in range((wm.WINDOW_ENTRIES + 2) // 3):
        run.beat([pair(4 * index + other, g()) for other in (0, 1, 3)] + [no_pair()])
    one_beat_step([row])
    run.expect_stall(bank, first)
    run.wait_commit()
    settle()

    # One row again after every number of other updates of its bank, up to the bank latency
    run.load_rows(range(64, 128))
    for distance in range(24):
        bank = distance % 4
        run.commit_ahead()
        run.resume()
        run.sync()
        step_rows = [4 * index + bank for index in range(distance + 1)]
        for index in range(0, len(step_rows), 4):
            chunk = step_rows[index:index + 4]
            run.beat([pair(row, g()) for row in chunk] + [no_pair()] * (4 - len(chunk)),
                     last=index + 4 >= len(step_rows))
        one_beat_step([bank])
        settle()

    # One row again after every idle gap up to the bank latency, so that each tracked stage alone holds it
    run.resume()
    for gap in range(24):
        row = 4 * (5 + gap) + gap % 4
        run.commit_ahead()
        run.sync()
        run.engine.flush()
        first = len(run.engine.lanes[row & 3])
        one_beat_step([row])
        run.idle(gap)
        one_beat_step([row])
        run.expect_stall(row & 3, first)
    settle()
    for row in [1, 2, 3, 8, 22] + rows[::7]:
        run.row_check(row)
    row_access_with_commit(run, one_beat_step, settle)
    run.write_files()


def row_access_with_commit(run, one_beat_step, settle):
    loaded_rows = range(128)

    def access_and_commit(command, spacing, commit_first):
        # Each commit carries the next step's parameters, so that step's egress shows the loaded set
        step_rows = run.random.sample(loaded_rows, 4)
        row = step_rows[0]
        value = run.random_row_value()
        run.row_write(row, value)
        params = step_params(run.engine.commits)
        for address, word in zip(PARAMS, params):
            run.write(address, word)

        # Fill the row registers with words that a read must replace
        if command == 1:
            run.write(ROW_WEIGHT, 0x11111111)
            run.write(ROW_MOMENTS, 0x22222222)
        else:
            value = run.random_row_value()
            run.write(ROW_WEIGHT, value >> 32)
            run.write(ROW_MOMENTS, value & 0xFFFFFFFF)
        run.write(ROW_INDEX, row)

        # Send both requests with the given number of idle pclk cycles between them
        first, second = ((COMMIT, 1), (ROW_CMD, command)) if commit_first else ((ROW_CMD, command), (COMMIT, 1))
        run.write(*first)
        if spacing:
            run.wait(spacing)
        run.write(*second)
        run.engine.commit(params)
        if command == 2:
            run.engine.row_write(row, value)

        # Check the row registers, then the commit through the next step
        run.poll(STATUS, 0, ROW_BUSY, tries=20)
        run.read(STATUS, 0, ROW_ERROR)
        run.read(ROW_WEIGHT, value >> 32)
        run.read(ROW_MOMENTS, value & 0xFFFFFFFF)
        run.wait_commit()
        run.resume()
        run.sync()
        one_beat_step(step_rows)
        settle()
        run.row_check(row)

    # Use up the loaded sets, so that every commit below is loaded at once
    run.resume()
    run.sync()
    while run.engine.commits > run.engine.step:
        run.beat([no_pair()] * 4, last=True)
    settle()

    # Commit in every pclk cycle of a row read or write, up to the longest access
    for command in (1, 2):
        for spacing in range(9):
            access_and_commit(command, spacing, commit_first=False)

    # Repeat the first cycles of a read at other clock phases. Each pclk cycle moves the clk edges
    # against pclk by 1 ps, so a wait of up to 1,111 pclk cycles reaches any phase.
    for _ in range(7):
        run.wait(run.random.randrange(1111))
        for spacing in range(4):
            access_and_commit(1, spacing, commit_first=False)

    # Row command in the cycles after a commit that is loaded at once
    for command in (1, 2):
        for spacing in range(4):
            access_and_commit(command, spacing, commit_first=True)

    # Row read and write while a commit stays pending for a step that has not run
    run.commit_ahead()
    params = step_params(run.engine.commits)
    for address, word in zip(PARAMS, params):
        run.write(address, word)
    run.write(COMMIT, 1)
    run.engine.commit(params)
    run.read(STATUS, COMMIT_PENDING, COMMIT_PENDING)
    read_row, written_row = run.random.sample(loaded_rows, 2)
    value = run.engine.row_read(read_row)
    run.write(ROW_INDEX, read_row)
    run.write(ROW_CMD, 1)
    run.poll(STATUS, 0, ROW_BUSY, tries=20)
    run.read(STATUS, COMMIT_PENDING, COMMIT_PENDING | ROW_ERROR)
    run.read(ROW_WEIGHT, value >> 32)
    run.read(ROW_MOMENTS, value & 0xFFFFFFFF)
    value = run.random_row_value()
    run.write(ROW_INDEX, written_row)
    run.write(ROW_WEIGHT, value >> 32)
    run.write(ROW_MOMENTS, value & 0xFFFFFFFF)
    run.write(ROW_CMD, 2)
    run.engine.row_write(written_row, value)
    run.poll(STATUS, 0, ROW_BUSY, tries=20)
    run.read(STATUS, COMMIT_PENDING, COMMIT_PENDING | ROW_ERROR)
    run.row_check(written_row)

    # Run three steps over both rows, the last on the pending commit
    run.resume()
    run.sync()
    other_rows = [row for row in loaded_rows if row not in (read_row, written_row)]
    for _ in range(3):
        one_beat_step([read_row, written_row] + run.random.sample(other_rows, 2))
    run.wait_commit()
    settle()
    run.row_check(read_row)
    run.row_check(written_row)


def interrupts_run():
    run = Run("interrupts", 12)
    rows = list(range(32))
    start(run, rows)
    g = run.gradient
    run.commit_step(0)
    run.commit_step(1)
    run.resume()

    # Step done and a pair error at the same time, with the egress released against the beat
    for offset in range(-40, 41, 2):
        run.sync()
        run.link_ready(100)
        run.beat([pair(row, g()) for row in run.random.sample(rows, 4)], last=True)
        run.idle(80)
        bad = [pair(run.random.choice(rows), g(), reserved=1 + offset % 15), pair(run.random.choice(rows), g()),
               no_pair(), no_pair()]
        if offset >= 0:
            run.link_ready(0)
            if offset:
                run.idle(offset)
            run.beat(bad)
        else:
            run.beat(bad)
            run.idle(-offset)
            run.link_ready(0)
        run.sync()
        run.wait(40)
        run.read(IRQ_STATUS, STEP_DONE | PAIR_ERROR, STEP_DONE | PAIR_ERROR)
        run.write(IRQ_STATUS, STEP_DONE | PAIR_ERROR)
        run.read(IRQ_STATUS, 0, STEP_DONE | PAIR_ERROR)
        run.commit_step(run.engine.commits)
    run.sync()
    run.beat([no_pair()] * 4, last=True)
    run.sync()
    run.check_steps()
    run.poll(ERROR_COUNT, run.engine.errors, 0xFFFF)

    # Clear of STEP_DONE swept over the pclk cycle in which the step is done
    run.set_ctrl(STEP_IRQ_EN)
    run.write(IRQ_STATUS, 0x7)
    for wait_cycles in range(26):
        run.commit_step(run.engine.commits)
        run.sync()
        run.link_ready(100)
        run.beat([pair(row, g()) for row in run.random.sample(rows, 1 + wait_cycles % 4)], last=True)
        run.sync()
        run.wait(10)
        run.irq_seen()
        run.ready_percent(0)
        if wait_cycles:
            run.wait(wait_cycles)
        run.write(IRQ_STATUS, STEP_DONE)
        run.wait(40)
        run.irq_seen(True)
        run.write(IRQ_STATUS, STEP_DONE)
        run.read(IRQ_STATUS, 0, STEP_DONE)
    run.check_steps()

    # ERROR_COUNT counts up to 0xFFFF and stays there
    run.set_ctrl(ERROR_IRQ_EN)
    run.commit_step(run.engine.commits)
    bad = [pair(row, g(), reserved=reserved) for row, reserved in zip(rows, (1, 2, 4, 8))]
    for target in (0x8000, 0xFFFC, 0x10020):
        run.sync()
        run.repeat_beat((target - run.engine.errors) // 4, bad)
        run.sync()
        run.poll(ERROR_COUNT, run.engine.errors, 0xFFFF)
        run.poll_irq(1)
    run.sync()
    run.beat([pair(5, g())] + [no_pair()] * 3, last=True)
    run.sync()
    run.halt_and_drain()
    run.check_steps()
    run.read(ERROR_COUNT, 0xFFFF, 0xFFFF)
    run.core_reset()
    run.wait_resets()
    run.model_core_reset()
    run.poll(STATUS, CORE_READY, CORE_READY)
    run.poll(ERROR_COUNT, 0, 0xFFFF)
    for row in rows[::5]:
        run.row_check(row)
    run.write_files()


def main():
    workload()
    hot()
    random_rows()
    window()
    bursts_run()
    steps_run()
    special_run()
    backpressure_run()
    errors_run()
    resets_run()
    protocol_run()
    interrupts_run()


if __name__ == "__main__":
    main()

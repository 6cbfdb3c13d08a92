"""Write stimulus and expected dispatch items for the ingress smoke test."""

import os
import random
import sys

from merge_model import Window

WINDOW_ENTRIES = int(os.environ.get("WINDOW_ENTRIES", "16"))


def pair(row, gradient, enable=1, reserved=0):
    return (enable, reserved, row, gradient)


def idle():
    return (0, 0, 0, 0)


def pack(pairs):
    word = 0
    for index, (enable, reserved, row, gradient) in enumerate(pairs):
        field = (enable << 31) | (reserved << 27) | (row << 16) | gradient
        word |= field << (32 * index)
    return word


def bf16(value):
    import numpy as np
    import struct
    bits = struct.unpack("<I", np.float32(value).tobytes())[0]
    return bits >> 16


def write_case(directory, name, beats, config):
    """beats: list of (gap, last, pairs); no_bubbles is the number of leading beats held to full rate."""
    model = Window(WINDOW_ENTRIES)
    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "stim.hex"), "w") as stim:
        for gap, last, pairs in beats:
            model.beat(pairs, last)
            word = (gap << 136) | (last << 128) | pack(pairs)
            stim.write(f"{word:036x}\n")
        stim.write(f"{1 << 135:036x}\n")
    for bank in range(4):
        with open(os.path.join(path, f"expect{bank}.hex"), "w") as expect:
            for marker, parity, bank_row, value in model.banks[bank]:
                item = (marker << 42) | (parity << 41) | (bank_row << 32) | value
                expect.write(f"{item:012x}\n")
            expect.write(f"{1 << 44:012x}\n")
    settings = [config.get(key, 0) for key in
                ("credit_delay", "stop_start", "stop_length", "no_bubbles", "halt_start", "halt_length")]
    settings.append(model.dropped)
    settings.append(config.get("sets_ahead", 2))
    with open(os.path.join(path, "config.hex"), "w") as handle:
        for value in settings:
            handle.write(f"{value:08x}\n")
    items = sum(len(bank) for bank in model.banks)
    print(f"case {name}: {len(beats)} beats, {items} items, {model.step} steps, {model.dropped} dropped")
    return model


def review_pairs():
    one = bf16(1.0)
    beats = [
        (0, 0, [pair(300, bf16(0.5)), pair(301, one), pair(300, bf16(0.25)), pair(302, one)]),
        (0, 0, [pair(300, one), idle(), idle(), idle()]),
        (0, 1, [pair(300, bf16(3.0)), pair(300, one), pair(300, bf16(2.0)), pair(300, bf16(-4.0))]),
    ]
    return beats


def review_lru():
    beats = [(0, 0, [pair(100, bf16(1.0)), pair(200, bf16(2.0)), pair(201, bf16(3.0)), pair(202, bf16(4.0))])]
    row = 203
    for _ in range(5):
        beats.append((0, 0, [pair(row + k, bf16(0.5 * k + 1)) for k in range(4)]))
        row += 4
    beats.append((0, 0, [pair(7, bf16(5.0)), pair(100, bf16(6.0)), idle(), idle()]))
    beats.append((0, 1, [pair(100, bf16(7.0)), pair(7, bf16(8.0)), pair(9, bf16(1.5)), idle()]))
    return beats


def hot_rows(count):
    beats = []
    for index in range(count):
        last = 1 if index % 32 == 31 else 0
        beats.append((0, last, [pair(k, bf16(1.0 + 0.125 * ((index + k) % 7))) for k in range(4)]))
    return beats


def hot_with_new(count):
    beats = []
    row = 1000
    for index in range(count):
        last = 1 if index == count - 1 else 0
        members = [pair(5, bf16(0.75))]
        for _ in range(3):
            members.append(pair(row % 2048, bf16(1.0 + (row % 13) / 16)))
            row += 1
        random.Random(index).shuffle(members)
        beats.append((0, last, members))
    return beats


def spread_steps(lengths, seed):
    rng = random.Random(seed)
    beats = []
    base = 0
    for length in lengths:
        for index in range(length):
            members = []
            for bank in range(4):
                row = ((base + index) % 512) * 4 + bank
                members.append(pair(row, bf16(rng.uniform(-2, 2))))
            rng.shuffle(members)
            beats.append((0, 1 if index == length - 1 else 0, members))
        base += length + 7
    beats.append((0, 1, [idle(), idle(), idle(), idle()]))
    beats.append((0, 1, [pair(64, bf16(1.0)), idle(), idle(), idle()]))
    return beats


def short_steps(rounds, seed):
    rng = random.Random(seed)
    beats = []
    for _ in range(rounds):
        for index in range(8):
            members = [pair(rng.randrange(2048), bf16(rng.uniform(-4, 4))) for _ in range(4)]
            beats.append((0, 1 if index == 7 else 0, members))
        for _ in range(2):
            members = [pair(rng.randrange(8), bf16(rng.uniform(-4, 4))) for _ in range(4)]
            beats.append((0, 1, members))
    return beats


def random_traffic(count, seed, rows):
    rng = random.Random(seed)
    specials = [0x0000, 0x8000, 0x0001, 0x8040, 0x7F80, 0xFF80, 0x7FC1, 0x7F7F, 0xFF7F, 0x3F80, 0xBF80]
    beats = []
    for index in range(count):
        members = []
        for _ in range(4):
            roll = rng.random()
            gradient = rng.choice(specials) if roll < 0.05 else bf16(rng.uniform(-8, 8))
            members.append((1 if roll < 0.9 else 0, 1 if rng.random() < 0.03 else 0,
                            rng.randrange(rows), gradient))
        gap = 0 if rng.random() < 0.8 else rng.randrange(1, 6)
        last = 1 if rng.random() < 0.08 or index == count - 1 else 0
        beats.append((gap, last, members))
    return beats


def partitions(items):
    if not items:
        yield []
        return
    first, rest = items[0], items[1:]
    for part in partitions(rest):
        for index in range(len(part)):
            yield part[:index] + [[first] + part[index]] + part[index + 1:]
        yield [[first]] + part


def beat_groups(rounds, seed):
    """Every split of a beat into groups, with signed zeros and specials among the members."""
    rng = random.Random(seed)
    values = [0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC1, 0x3F80, 0xBF80, 0x4040, 0xC0A0]
    beats = []
    for round_index in range(rounds):
        for split in partitions([0, 1, 2, 3]):
            rows = [0] * 4
            for group in split:
                row = rng.randrange(48)
                for member in group:
                    rows[member] = row
            members = []
            for member in range(4):
                gradient = rng.choice(values) if rng.random() < 0.4 else bf16(rng.uniform(-4, 4))
                members.append(pair(rows[member], gradient))
            beats.append((0, 0, members))
        beats[-1] = (0, 1, beats[-1][2])
    return beats


def main():
    directory = sys.argv[1]
    random.seed(1)
    write_case(directory, "review_pairs", review_pairs(), {"credit_delay": 3})
    write_case(directory, "review_lru", review_lru(), {"credit_delay": 3})
    write_case(directory, "hot_rows", hot_rows(96), {"credit_delay": 3, "no_bubbles": 96})
    model = write_case(directory, "hot_lru", hot_with_new(60), {"credit_delay": 3, "no_bubbles": 60})
    hot = [item for item in model.banks[1] if item[0] == 0 and item[2] == 1]
    assert len(hot) == 1, "row 5 left the window early"
    lengths = [40, 33, 25, 50, 29]
    write_case(directory, "steps", spread_steps(lengths, 3), {"credit_delay": 4, "no_bubbles": sum(lengths)})
    write_case(directory, "credits", spread_steps([60, 45], 4),
               {"credit_delay": 2, "stop_start": 80, "stop_length": 150})
    write_case(directory, "short_steps", short_steps(12, 7), {"credit_delay": 3, "sets_ahead": 3})
    write_case(directory, "random", random_traffic(1500, 5, 96),
               {"credit_delay": 5, "stop_start": 700, "stop_length": 60, "halt_start": 1200, "halt_length": 40})
    write_case(directory, "random_wide", random_traffic(1500, 6, 2048), {"credit_delay": 9})
    write_case(directory, "groups", beat_groups(40, 8), {"credit_delay": 3})


if __name__ == "__main__":
    main()

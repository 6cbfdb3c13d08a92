#!/usr/bin/env python3
"""Write the bank smoke test's stimulus and expected results from the reference model."""

import os
import random
import struct
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import wue_model  # noqa: E402

# Expected latency checks in the testbench
ANY_LATENCY = 0
FULL_RATE = 1
REPEAT_GAP = 2


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16(value):
    return f32(value) >> 16


def update_item(marker, parity, row, gradient):
    return (marker << 42) | (parity << 41) | (row << 32) | gradient


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    rng = random.Random(7)

    params = [
        [f32(1e-3), f32(0.9), f32(0.999), f32(0.1), f32(0.001), f32(1e-8)],
        # Set 1 has a subnormal epsilon, which the datapath reads as zero
        [f32(2e-3), f32(0.8), f32(0.99), f32(0.2), f32(0.01), 0x00000001],
    ]

    rows = {}
    # Spread ordinary rows over the four macros
    ordinary = rng.sample(range(512), 48)
    for row in ordinary:
        weight = f32(rng.uniform(-2.0, 2.0))
        m = bf16(rng.uniform(-0.1, 0.1))
        v = bf16(rng.uniform(1e-6, 1.0) * (2.0 ** -rng.randrange(0, 30)))
        rows[row] = (weight << 32) | (m << 16) | v
    special = [r for r in range(512) if r not in rows][:6]
    zero_row, inf_row, negative_row, nan_row, big_row, tiny_row = special
    rows[zero_row] = (f32(0.5) << 32) | (bf16(1e-3) << 16) | 0x0000
    rows[inf_row] = (f32(-1.25) << 32) | (bf16(0.01) << 16) | 0x7F80
    rows[negative_row] = (f32(3.0) << 32) | (bf16(0.02) << 16) | 0xBF80
    rows[nan_row] = (f32(1.0) << 32) | (bf16(0.03) << 16) | bf16(0.5)
    rows[big_row] = (f32(7.0) << 32) | (bf16(1e30) << 16) | 0x7F00
    rows[tiny_row] = (f32(-0.75) << 32) | (bf16(-1e10) << 16) | 0x0080

    items = []
    # Step 0: forty distinct rows at full rate, then one row twice
    for row in ordinary[:40]:
        gradient = f32(rng.uniform(-1.0, 1.0))
        items.append((update_item(0, 0, row, gradient), FULL_RATE))
    repeat = ordinary[40]
    items.append((update_item(0, 0, repeat, f32(0.25)), ANY_LATENCY))
    items.append((update_item(0, 0, repeat, f32(-0.5)), REPEAT_GAP))
    items.append((update_item(1, 0, 0, 0), ANY_LATENCY))
    # Step 1: the special inputs, then rows from step 0 again
    items.append((update_item(0, 1, zero_row, 0), ANY_LATENCY))
    items.append((update_item(0, 1, inf_row, f32(0.5)), ANY_LATENCY))
    items.append((update_item(0, 1, negative_row, f32(1e-3)), ANY_LATENCY))
    items.append((update_item(0, 1, nan_row, 0x7FC00000), ANY_LATENCY))
    items.append((update_item(0, 1, big_row, f32(3e19)), ANY_LATENCY))
    items.append((update_item(0, 1, tiny_row, 0x00000005), ANY_LATENCY))
    for row in ordinary[:30] + ordinary[41:48]:
        gradient = f32(rng.uniform(-4.0, 4.0))
        items.append((update_item(0, 1, row, gradient), ANY_LATENCY))
    items.append((update_item(1, 1, 0, 0), ANY_LATENCY))

    # Apply the updates in order
    state = dict(rows)
    random_state = wue_model.LFSR_RESET
    count = 0
    lanes = []
    for item, _ in items:
        marker = (item >> 42) & 1
        parity = (item >> 41) & 1
        row = (item >> 32) & 0x1FF
        if marker:
            lanes.append(wue_model.lane_marker(count, parity) >> 1)
            count = 0
            continue
        new_row, w1, flags = wue_model.adam_update(state[row], item & 0xFFFFFFFF, params[parity], random_state)
        random_state = wue_model.lfsr_next(random_state)
        state[row] = new_row
        lanes.append(wue_model.lane_update(row, w1, parity, flags) >> 1)
        count += 1

    def write(name, values, width):
        with open(os.path.join(out_dir, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{width}X}\n")

    write("params.hex", params[0] + params[1], 8)
    write("rows.hex", [(row << 64) | bits for row, bits in sorted(rows.items())], 19)
    write("items.hex", [(kind << 43) | item for item, kind in items], 11)
    write("lanes.hex", lanes, 12)
    write("final.hex", [(row << 64) | bits for row, bits in sorted(state.items())], 19)
    write("counts.hex", [len(rows), len(items), len(lanes)], 8)
    clamps = sum((lane >> 43) & 1 for lane in lanes)
    nans = sum((lane >> 44) & 1 for lane in lanes)
    infs = sum((lane >> 45) & 1 for lane in lanes)
    overflows = sum((lane >> 46) & 1 for lane in lanes)
    print(f"make_vectors: {len(rows)} rows, {len(items)} items, {len(lanes)} lanes "
          f"(clamp {clamps}, nan {nans}, inf {infs}, ovf {overflows}) in {out_dir}")


if __name__ == "__main__":
    main()

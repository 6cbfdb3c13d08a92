#!/usr/bin/env python3
"""FP32 unit test runner"""

import argparse
import pathlib
import re
import struct
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import fp32_reference as reference  # noqa: E402
import gen_vectors  # noqa: E402

REPO = HERE.parents[2]
SOURCES = ["wue_fp32_add.v", "wue_fp32_mul.v", "wue_fp32_csa.v", "wue_fp32_prefix_add.v", "wue_fp32_leading_zeros.v"]


def as_float(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def as_word(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def check_reference(count):
    """Hold the reference against host arithmetic where a double is exact."""
    import random

    rng = random.Random(1)
    checked = 0
    failures = 0
    while checked < count:
        a = gen_vectors.random_normal(rng, 64, 190)
        b = gen_vectors.random_normal(rng, 64, 190)
        a_exponent = (a >> 23) & 0xFF
        b_exponent = (b >> 23) & 0xFF

        # The product of two significands fits a double exactly
        expected = as_word(as_float(a) * as_float(b))
        failures += reference.mul(a, b) != expected

        # A sum fits a double when the exponents are close
        if abs(a_exponent - b_exponent) <= 28:
            expected = as_word(as_float(a) + as_float(b))
            failures += reference.add(a, b) != expected
        checked += 1
    return failures


def run(command, log):
    print("+ " + " ".join(str(part) for part in command), flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        handle.write(result.stdout)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=250000, help="vectors per unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=pathlib.Path, default=REPO / "rtl", help="folder with the RTL")
    parser.add_argument("--build", type=pathlib.Path, default=REPO / "build" / "fp32" / "unit")
    args = parser.parse_args()
    args.build.mkdir(parents=True, exist_ok=True)

    # Check the reference
    failures = check_reference(20000)
    print(f"reference: 20000 operand pairs against host arithmetic, {failures} differ", flush=True)
    if failures:
        print("0 passed, 1 failed")
        return 1

    # Write the vectors
    vectors = {}
    for unit in ("add", "mul"):
        vectors[unit] = args.build / f"{unit}.vec"
        print(f"{unit}: writing {args.count} vectors to {vectors[unit]}", flush=True)
        gen_vectors.write(vectors[unit], unit, args.count, args.seed)

    # Build the testbench
    binary_dir = args.build / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "2", "--Mdir", binary_dir,
               "--top-module", "tb_fp32", "-o", "tb_fp32", HERE / "tb_fp32.sv"]
    command += [args.rtl / name for name in SOURCES]
    result = run(command, args.build / "verilator.log")
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print("verilator failed")
        print("0 passed, 1 failed")
        return 1

    # Stream each unit
    total_passed = 0
    total_failed = 0
    for unit in ("add", "mul"):
        command = [binary_dir / "tb_fp32", f"+vectors={vectors[unit]}", f"+unit={unit}"]
        print("+ " + " ".join(str(part) for part in command), flush=True)
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        summary = None
        for text in process.stdout:
            print(text, end="", flush=True)
            match = re.match(rf"{unit}: (\d+) passed, (\d+) failed", text)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
        process.wait()
        if summary is None or process.returncode != 0:
            print(f"{unit}: testbench ended without a summary (exit {process.returncode})")
            total_failed += 1
            continue
        if summary[0] + summary[1] < args.count:
            print(f"{unit}: only {summary[0] + summary[1]} of {args.count} vectors checked")
            total_failed += 1
        total_passed += summary[0]
        total_failed += summary[1]

    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed or total_passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())

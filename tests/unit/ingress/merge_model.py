"""Merge rule of the coalescing window, for the ingress smoke test."""

import struct

import numpy as np

NEGATIVE_ZERO = 0x80000000


def _float(word):
    return np.frombuffer(struct.pack("<I", word), dtype=np.float32)[0]


def _word(value):
    return struct.unpack("<I", np.float32(value).tobytes())[0]


def flush(word):
    if (word >> 23) & 0xFF == 0:
        return word & 0x80000000
    return word


def fp32_add(a, b):
    with np.errstate(all="ignore"):
        result = _word(_float(flush(a)) + _float(flush(b)))
    if (result >> 23) & 0xFF == 0xFF and result & 0x7FFFFF:
        return 0x7FC00000
    return flush(result)


def bf16_to_fp32(gradient):
    return flush(gradient << 16)


class Window:
    def __init__(self, entries):
        self.entries = entries
        self.window = []
        self.step = 0
        self.banks = [[] for _ in range(4)]
        self.dropped = 0

    def _leave(self, entry):
        value = fp32_add(entry["sums"][0], entry["sums"][1])
        self.banks[entry["row"] & 3].append((0, entry["step"] & 1, entry["row"] >> 2, value))

    def beat(self, pairs, last):
        """pairs: four (enable, reserved, row, bf16) tuples in pair order."""
        groups = {}
        for enable, reserved, row, gradient in pairs:
            if not enable:
                continue
            if reserved:
                self.dropped += 1
                continue
            groups.setdefault(row, []).append(bf16_to_fp32(gradient))
        ordered = []
        for row, members in groups.items():
            if len(members) == 1:
                total = members[0]
            elif len(members) == 2:
                total = fp32_add(members[0], members[1])
            elif len(members) == 3:
                total = fp32_add(fp32_add(members[0], members[1]), members[2])
            else:
                total = fp32_add(fp32_add(members[0], members[1]), fp32_add(members[2], members[3]))
            ordered.append((row, total))

        current = [e for e in self.window if e["step"] == self.step]
        by_row = {e["row"]: e for e in current}
        hit_entries = [by_row[row] for row, _ in ordered if row in by_row]
        misses = sum(1 for row, _ in ordered if row not in by_row)
        excess = max(0, len(current) + misses - self.entries)
        victims = [e for e in current if all(e is not h for h in hit_entries)][:excess]
        for victim in victims:
            self._leave(victim)
            self.window.remove(victim)
        for row, total in ordered:
            entry = by_row.get(row)
            if entry is None:
                entry = {"row": row, "step": self.step, "sums": [total, NEGATIVE_ZERO], "hits": 1}
            else:
                parity = entry["hits"] & 1
                entry["sums"][parity] = fp32_add(entry["sums"][parity], total)
                entry["hits"] += 1
                self.window.remove(entry)
            self.window.append(entry)
        if last:
            for entry in [e for e in self.window if e["step"] == self.step]:
                self._leave(entry)
                self.window.remove(entry)
            for bank in self.banks:
                bank.append((1, self.step & 1, 0, 0))
            self.step += 1

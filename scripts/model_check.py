#!/usr/bin/env python3
# ============================================================================
# model_check.py    Cross-check of the reference model's numeric values
# ============================================================================

"""Recompute the sine table, code words and derotated samples of the
reference model and compare them with the self-test values that the model
package carries. Exits 1 on any difference, or when no value is found."""

import math
import re
import sys
from pathlib import Path

MODEL = Path(__file__).resolve().parent.parent / "model" / "pce_model_pkg.sv"


# Sine table

def sine_table():
    table = []
    for i in range(256):
        value = 32767.0 * math.sin(2.0 * math.pi * (i + 0.5) / 1024.0)
        fraction = value - math.floor(value)
        if abs(fraction - 0.5) < 1e-6:
            raise ValueError(f"table entry {i} lies on a rounding tie")
        table.append(int(math.floor(value + 0.5)))
    return table


TABLE = sine_table()


# Error correction

def data_positions():
    positions = []
    position = 1
    while len(positions) < 32:
        if position & (position - 1):
            positions.append(position)
        position += 1
    return positions


POSITIONS = data_positions()


def ecc_encode(data):
    checks = 0
    for j in range(6):
        parity = 0
        for n, position in enumerate(POSITIONS):
            if position >> j & 1:
                parity ^= data >> n & 1
        checks |= parity << j
    overall = bin(data).count("1") + bin(checks).count("1")
    checks |= (overall & 1) << 6
    return checks << 32 | data


def ecc_decode(code):
    data = code & 0xFFFFFFFF
    syndrome = (ecc_encode(data) >> 32 ^ code >> 32) & 0x3F
    overall = bin(code).count("1") & 1
    corrected = 0
    uncorrectable = 0
    if overall:
        if syndrome > 38:
            uncorrectable = 1
        else:
            corrected = 1
            if syndrome in POSITIONS:
                data ^= 1 << POSITIONS.index(syndrome)
    elif syndrome:
        uncorrectable = 1
    return data, corrected, uncorrectable


# Derotation

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def sine_cosine(angle):
    quadrant = angle >> 8 & 3
    i = angle & 0xFF
    if quadrant == 0:
        return TABLE[i], TABLE[255 - i]
    if quadrant == 1:
        return TABLE[255 - i], -TABLE[i]
    if quadrant == 2:
        return -TABLE[i], -TABLE[255 - i]
    return -TABLE[255 - i], TABLE[i]


def derotate(sample, angle):
    xi = signed16(sample)
    xq = signed16(sample >> 16)
    s, c = sine_cosine(angle)
    yi = sat16((xi * c + xq * s + (1 << 14)) >> 15)
    yq = sat16((xq * c - xi * s + (1 << 14)) >> 15)
    return (yq & 0xFFFF) << 16 | (yi & 0xFFFF)


def phase_at(phase, freq, distance):
    return (phase + freq * distance) & 0xFFFFFF


# Comparison with the model's self-test values

def main():
    text = MODEL.read_text()
    failures = 0
    checked = 0

    for match in re.finditer(r"check_sine\(\s*(\d+)\s*,\s*(-?\d+)\s*\)", text):
        index, value = int(match.group(1)), int(match.group(2))
        checked += 1
        if TABLE[index] != value:
            failures += 1
            print(f"sine {index}: model {value}, expected {TABLE[index]}")

    for match in re.finditer(r"check_sine_sum\(\s*(-?\d+)\s*\)", text):
        checked += 1
        if sum(TABLE) != int(match.group(1)):
            failures += 1
            print(f"sine sum: model {match.group(1)}, expected {sum(TABLE)}")

    for match in re.finditer(r"check_encode\(\s*32'h([0-9a-fA-F_]+)\s*,\s*39'h([0-9a-fA-F_]+)\s*\)", text):
        data = int(match.group(1).replace("_", ""), 16)
        code = int(match.group(2).replace("_", ""), 16)
        checked += 1
        if ecc_encode(data) != code:
            failures += 1
            print(f"encode {data:08x}: model {code:010x}, expected {ecc_encode(data):010x}")

    pattern = r"check_decode\(\s*39'h([0-9a-fA-F_]+)\s*,\s*32'h([0-9a-fA-F_]+)\s*,\s*1'b([01])\s*,\s*1'b([01])\s*\)"
    for match in re.finditer(pattern, text):
        code = int(match.group(1).replace("_", ""), 16)
        expected = (int(match.group(2).replace("_", ""), 16), int(match.group(3)), int(match.group(4)))
        checked += 1
        if ecc_decode(code) != expected:
            failures += 1
            print(f"decode {code:010x}: model {expected}, expected {ecc_decode(code)}")

    pattern = r"check_derotate\(\s*32'h([0-9a-fA-F_]+)\s*,\s*10'd(\d+)\s*,\s*32'h([0-9a-fA-F_]+)\s*\)"
    for match in re.finditer(pattern, text):
        sample = int(match.group(1).replace("_", ""), 16)
        angle = int(match.group(2))
        result = int(match.group(3).replace("_", ""), 16)
        checked += 1
        if derotate(sample, angle) != result:
            failures += 1
            print(f"derotate {sample:08x} at {angle}: model {result:08x}, expected {derotate(sample, angle):08x}")

    pattern = r"check_phase\(\s*24'h([0-9a-fA-F_]+)\s*,\s*24'h([0-9a-fA-F_]+)\s*,\s*(\d+)\s*,\s*24'h([0-9a-fA-F_]+)\s*\)"
    for match in re.finditer(pattern, text):
        phase = int(match.group(1).replace("_", ""), 16)
        freq = int(match.group(2).replace("_", ""), 16)
        distance = int(match.group(3))
        result = int(match.group(4).replace("_", ""), 16)
        checked += 1
        if phase_at(phase, freq, distance) != result:
            failures += 1
            print(f"phase {phase:06x} {freq:06x} {distance}: model {result:06x}, expected {phase_at(phase, freq, distance):06x}")

    if checked == 0:
        print("no self-test values found in the model")
        return 1
    print(f"{checked} values checked, {failures} differ")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--print":
        data = [0x00000000, 0xFFFFFFFF, 0x12345678, 0x80007FFF, 0xDEADBEEF]
        print("sine", [TABLE[i] for i in (0, 1, 64, 127, 128, 200, 255)], "sum", sum(TABLE))
        for word in data:
            print(f"encode {word:08x} {ecc_encode(word):010x}")
        sys.exit(0)
    sys.exit(main())

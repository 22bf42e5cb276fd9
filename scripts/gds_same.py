#!/usr/bin/env python3
"""Two GDS files hold the same records, apart from the dates of BGNLIB and BGNSTR."""
import sys
DATED = {0x01, 0x05}  # BGNLIB, BGNSTR

def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            raise SystemExit(f"{path}: bad record length {length} at {offset}")
        kind = data[offset + 2]
        yield offset, kind, data[offset + 4:offset + length]
        offset += length

count = 0
for (o1, k1, b1), (o2, k2, b2) in zip(records(sys.argv[1]), records(sys.argv[2])):
    count += 1
    if k1 != k2 or (k1 not in DATED and b1 != b2):
        raise SystemExit(f"gds differ: record {count} at {o1}/{o2}, kind {k1:#x}/{k2:#x}")
n1 = sum(1 for _ in records(sys.argv[1])); n2 = sum(1 for _ in records(sys.argv[2]))
if n1 != n2:
    raise SystemExit(f"gds differ: {n1} against {n2} records")
print(f"gds same: {n1} records, only BGNLIB and BGNSTR dates may differ")

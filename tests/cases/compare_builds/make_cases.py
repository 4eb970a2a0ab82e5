#!/usr/bin/env python3
# ======================================================================
# make_cases.py
# Bad inputs of compare_builds.py, differing beyond their dates
# ======================================================================

import struct
from pathlib import Path

HERE = Path(__file__).parent


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


# One library, one cell, one box; the stamp and the box's width vary
def layout(hour, width):
    stamps = struct.pack(">12h", *([2026, 12, 23, hour, 0, 0] * 2))
    return (record(0x00, 2, struct.pack(">h", 600)) + record(0x01, 2, stamps) + record(0x02, 6, b"LIB\0")
            + record(0x03, 5, bytes.fromhex("3e4189374bc6a7ef3944b82fa09b5a54"))
            + record(0x05, 2, stamps) + record(0x06, 6, b"TOP\0") + record(0x08, 0)
            + record(0x0d, 2, struct.pack(">h", 1)) + record(0x0e, 2, struct.pack(">h", 0))
            + record(0x10, 3, struct.pack(">10i", 0, 0, width, 0, width, 100, 0, 100, 0, 0))
            + record(0x11, 0) + record(0x07, 0) + record(0x04, 0))


def parasitics(time, cap):
    return (f'*SPEF "IEEE 1481-1998"\n*DESIGN "top"\n*DATE "{time} Wednesday December 23, 2026"\n'
            f"*D_NET n1 {cap}\n*END\n")


for folder, hour, width, time, cap in (("before", 6, 100, "06:41:22", "1.5"), ("after", 18, 101, "18:27:10", "1.6")):
    (HERE / folder).mkdir(exist_ok=True)
    (HERE / folder / "layout.gds").write_bytes(layout(hour, width))
    (HERE / folder / "parasitics.spef").write_text(parasitics(time, cap))

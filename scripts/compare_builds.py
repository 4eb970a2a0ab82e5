#!/usr/bin/env python3
# ======================================================================
# compare_builds.py
# Stage outputs of two run folders compared byte by byte
# ======================================================================
"""Compares each named file of two run folders. A file is 'same' when
its bytes are equal, 'same but dates' when only the SPEF header's *DATE
line, the written SDC's date comment or the GDS library and cell time
stamps differ, and 'differs' otherwise. Fails when any file differs or is missing.

    compare_builds.py BEFORE_FOLDER AFTER_FOLDER FILE ...

A run folder that will not be kept can be written down as digests: two
SHA-256 values a file, of its bytes and of its bytes without the dates
above. A later run is then compared with the digest file in the same
terms.

    compare_builds.py --digest FOLDER FILE ...      (to standard output)
    compare_builds.py --against DIGEST_FILE FOLDER"""

import hashlib
import re
import struct
import sys
from pathlib import Path

# GDS records whose data begin with two time stamps of six words each
TIME_STAMPED = {0x01, 0x05}  # BGNLIB, BGNSTR


def gds_without_dates(data):
    out = bytearray()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"GDS record header cut at byte {offset}")
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"GDS record of length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in TIME_STAMPED:
            record[4:28] = bytes(24)
        out += record
        offset += length
        if length == 4 and kind == 0x04:  # ENDLIB, then padding only
            if any(data[offset:]):
                raise ValueError("bytes other than padding after ENDLIB")
            break
    return bytes(out)


def spef_without_date(data):
    return b"\n".join(line for line in data.split(b"\n") if not line.startswith(b"*DATE "))


SDC_DATE = re.compile(rb"^# \w{3} \w{3} +\d+ \d\d:\d\d:\d\d \d{4}$")


def sdc_without_date(data):
    return b"\n".join(line for line in data.split(b"\n") if not SDC_DATE.match(line))


def without_dates(path, data):
    if path.suffix == ".gds":
        return gds_without_dates(data)
    if path.suffix == ".spef":
        return spef_without_date(data)
    if path.suffix == ".sdc":
        return sdc_without_date(data)
    return data


def digests(path):
    data = path.read_bytes()
    return hashlib.sha256(data).hexdigest(), hashlib.sha256(without_dates(path, data)).hexdigest()


def write_digests(folder, names):
    print(f"# scripts/compare_builds.py --digest {folder}")
    print("# file, SHA-256 of its bytes, SHA-256 without dates")
    faults = 0
    for name in names:
        path = folder / name
        if not path.is_file():
            print(f"{name}  missing")
            faults += 1
            continue
        try:
            print(f"{name}  {'  '.join(digests(path))}")
        except ValueError as error:
            print(f"{name}  unreadable ({error})")
            faults += 1
    if faults:
        sys.exit(f"compare_builds: {faults} file(s) missing or unreadable")


def compare_digests(digest_file, folder):
    faults = 0
    entries = 0
    for number, line in enumerate(Path(digest_file).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not all(re.fullmatch(r"[0-9a-f]{64}", field) for field in fields[1:]):
            sys.exit(f"compare_builds: {digest_file} line {number} is not 'file sha256 sha256': {line!r}")
        entries += 1
        name, whole, dateless = fields
        path = folder / name
        if not path.is_file():
            result = "missing"
        else:
            try:
                now_whole, now_dateless = digests(path)
            except ValueError as error:
                now_whole = now_dateless = None
                result = f"unreadable ({error})"
            else:
                result = ("same" if now_whole == whole else
                          "same but dates" if now_dateless == dateless else "differs")
        faults += not result.startswith("same")
        print(f"{name:<34} {result}")
    if not entries:
        sys.exit(f"compare_builds: {digest_file} holds no digests")
    if faults:
        sys.exit(f"compare_builds: {faults} file(s) differ or are missing")


def verdict(before, after):
    if not before.is_file() or not after.is_file():
        return "missing"
    left, right = before.read_bytes(), after.read_bytes()
    if left == right:
        return "same"
    try:
        if before.suffix == ".gds" and gds_without_dates(left) == gds_without_dates(right):
            return "same but dates"
    except ValueError as error:
        return f"unreadable ({error})"
    if before.suffix == ".spef" and spef_without_date(left) == spef_without_date(right):
        return "same but dates"
    if before.suffix == ".sdc" and sdc_without_date(left) == sdc_without_date(right):
        return "same but dates"
    return "differs"


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "--digest":
        return write_digests(Path(sys.argv[2]), sys.argv[3:])
    if len(sys.argv) == 4 and sys.argv[1] == "--against":
        return compare_digests(sys.argv[2], Path(sys.argv[3]))
    if len(sys.argv) < 4 or sys.argv[1].startswith("--"):
        sys.exit(__doc__)
    before, after = Path(sys.argv[1]), Path(sys.argv[2])
    faults = 0
    for name in sys.argv[3:]:
        result = verdict(before / name, after / name)
        faults += not result.startswith("same")
        print(f"{name:<34} {result}")
    if faults:
        sys.exit(f"compare_builds: {faults} file(s) differ or are missing")


if __name__ == "__main__":
    main()

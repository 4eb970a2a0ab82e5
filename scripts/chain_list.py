# ======================================================================
# chain_list.py
# Reader of the scan chain list that stitching writes
# ======================================================================

import os
import re

from check_run import CannotRun

HEADER = re.compile(
    r"^chain (\d+) (\S+) (rise|fall) (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]"
    r"( -?[0-9.]+){4}$")


def read_chain_list(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no chain list {path}")
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("chain"):
                match = HEADER.match(line)
                if not match:
                    raise CannotRun(f"{path}:{number}: unparsed chain header: {line}")
                index, clock, edge, length, inversions, port_in, port_out = match.groups()[:7]
                chains.append({"index": int(index), "clock": clock, "edge": edge, "length": int(length),
                               "inversions": int(inversions), "scan_in": int(port_in),
                               "scan_out": int(port_out), "flops": [], "line": number})
            elif chains and " " not in line.strip():
                chains[-1]["flops"].append(line.strip())
            else:
                raise CannotRun(f"{path}:{number}: unparsed line: {line}")
    return chains

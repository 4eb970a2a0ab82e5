# ======================================================================
# b0_rule_spacing.py
# B0 spacing check stops on a wire beside a clock trunk
# ======================================================================

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")

# net_b keeps its distance and net_c passes a tapered end, so only net_a
# may be named
EXPECTED = "b0_hold: FAIL net_a runs 5.024 um beside clknet_0_ref_clk on M4, 24 apart where its rule asks 48"


def main():
    command = [sys.executable, os.path.join(ROOT, "flow", "b0_hold.py"), "spacing",
               "--design", os.path.join(CASES, "b0_rule_spacing.def"),
               "--touched", os.path.join(CASES, "b0_rule_spacing_touched.txt"),
               "--tech-lef", TECH_LEF]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"b0_rule_spacing: FAIL check did not finish: {error}")
        return 1

    output = result.stdout + result.stderr
    print(output, end="")
    failures = [line for line in output.splitlines() if line.startswith("b0_hold: FAIL")]
    if result.returncode == 1 and failures == [EXPECTED]:
        print("b0_rule_spacing: PASS, the check refused the wire beside the trunk")
        return 0
    print(f"b0_rule_spacing: FAIL check returned {result.returncode} with {len(failures)} faults")
    return 1


if __name__ == "__main__":
    sys.exit(main())

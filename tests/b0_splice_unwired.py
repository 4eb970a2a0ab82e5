# ======================================================================
# b0_splice_unwired.py
# B0 splice stops on a touched net left unwired
# ======================================================================

import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# net_a is routed and net_c has one pin, so only net_b may be named
EXPECTED = "b0_hold: FAIL touched nets left without wiring: net_b"


def main():
    with tempfile.TemporaryDirectory() as work:
        command = [sys.executable, os.path.join(ROOT, "flow", "b0_hold.py"), "splice",
                   "--design", os.path.join(CASES, "b0_splice_design.def"),
                   "--routed", os.path.join(CASES, "b0_splice_routed.def"),
                   "--touched", os.path.join(CASES, "b0_splice_unwired.txt"),
                   "--out", os.path.join(work, "spliced.def")]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"b0_splice_unwired: FAIL splice did not finish: {error}")
            return 1
        written = os.path.exists(os.path.join(work, "spliced.def"))

    output = result.stdout + result.stderr
    print(output, end="")
    if result.returncode == 1 and EXPECTED in output.splitlines() and not written:
        print("b0_splice_unwired: PASS, splice refused the unwired net")
        return 0
    print(f"b0_splice_unwired: FAIL splice returned {result.returncode} "
          f"{'and wrote a design' if written else 'without the expected line'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

# ======================================================================
# check_run.py
# Tool runs shared by the own check scripts
# ======================================================================

import os
import signal
import subprocess
import time


class CannotRun(Exception):
    pass


def run(command, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not on PATH")
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Verilator's make and compilers run below it, so the whole
            # group is stopped.
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if returncode != 0:
        raise CannotRun(f"{command[0]} exited with {returncode}, see {log_path}")
    return time.time() - start

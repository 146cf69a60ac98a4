# ----------------------------------------------------------------------------
# simulator.py  Icarus Verilog compile and run steps
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import time


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def compile_bench(work, top, sources, timeout, include_dirs=()):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed (Debian package iverilog)")
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    image = os.path.abspath(os.path.join(work, "sim.vvp"))
    log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + [f"-I{path}" for path in include_dirs] + sources
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog did not finish in {timeout} s")
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)

    # The kit's clock-gate models use ifnone on an edge path, which Icarus
    # reports and skips; timing paths play no part in a zero-delay run.
    errors = [line for line in result.stdout.splitlines()
              if line.strip() and "sorry: ifnone with an edge-sensitive path" not in line]
    if result.returncode != 0 or not os.path.isfile(image):
        print("\n".join(errors[:20]))
        fail(f"iverilog exit {result.returncode}, see {log}")
    if errors:
        print("\n".join(errors[:20]))
        fail(f"iverilog reported {len(errors)} lines, see {log}")
    print(f"compiled in {time.time() - start:.0f} s")
    return image


def run_bench(work, image, timeout):
    log = os.path.join(work, "run.log")
    start = time.time()
    try:
        result = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not finish in {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        print("\n".join(result.stdout.splitlines()[-20:]))
        fail(f"vvp exit {result.returncode}, see {log}")
    print(f"simulated in {time.time() - start:.0f} s")
    return result.stdout.splitlines()

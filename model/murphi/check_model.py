#!/usr/bin/env python3
# ============================================================================
# check_model.py : build and run one Murphi model with rumur
# ============================================================================

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("model", type=Path)
parser.add_argument("--build", type=Path, required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=300)
parser.add_argument("--set", action="append", default=[], metavar="CONSTANT=VALUE")
parser.add_argument("--expect", default=None)
parser.add_argument("--deadlock", default="off")
arguments = parser.parse_args()

arguments.build.mkdir(parents=True, exist_ok=True)
name = arguments.model.stem
source = arguments.model.read_text()

# Failing runs change constants, a design switch first
if arguments.set:
    name = name + "-" + arguments.set[0].split("=")[0].lower()
for setting in arguments.set:
    constant, value = setting.split("=")
    pattern = re.compile(rf"^(\s*{constant}\s*:\s*)[^;]+;", re.M)
    source, replaced = pattern.subn(rf"\g<1>{value};", source)
    if replaced != 1:
        sys.exit(f"MODEL FAIL {name}: constant {constant} not found once")

model = arguments.build / f"{name}.m"
generated = arguments.build / f"{name}.c"
verifier = (arguments.build / name).resolve()
log = arguments.build / f"{name}.log"
model.write_text(source)

# Generate and compile
commands = [
    ["rumur", "--threads", str(arguments.threads),
     "--deadlock-detection", arguments.deadlock,
     "--colour", "off", "--output", str(generated), str(model)],
    ["cc", "-std=c11", "-O2", "-mcx16", "-pthread", "-o", str(verifier), str(generated)],
]
for command in commands:
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit(f"MODEL FAIL {name}: {command[0]} exited with {result.returncode}")

# Run the verifier
start = time.monotonic()
try:
    result = subprocess.run([str(verifier)], capture_output=True, text=True,
                            timeout=arguments.timeout)
    output = result.stdout + result.stderr
    code = result.returncode
except subprocess.TimeoutExpired as expired:
    output = (expired.stdout or b"").decode(errors="replace")
    code = None
seconds = time.monotonic() - start
log.write_text(output)

if code is None:
    sys.exit(f"MODEL FAIL {name}: no result within {arguments.timeout} s, see {log}")

explored = re.search(r"(\d+) states, (\d+) rules fired", output)
states = explored.group(1) if explored else "?"
finding = re.search(r"^\s*(Assertion failed: .*|invariant .* failed|deadlock|"
                    r"liveness property .* violated|.*read of undefined value.*)$",
                    output, re.M)
finding = finding.group(1).strip() if finding else ""

# Judge the outcome
if arguments.expect is None:
    if code == 0 and "No error found." in output:
        print(f"MODEL PASS {name}: {states} states in {seconds:.0f} s")
        sys.exit(0)
    sys.exit(f"MODEL FAIL {name}: {finding or 'exit code ' + str(code)}, see {log}")

if code != 0 and arguments.expect in finding:
    print(f"MODEL PASS {name}: counterexample as expected ({finding}) "
          f"after {states} states in {seconds:.0f} s")
    sys.exit(0)
sys.exit(f"MODEL FAIL {name}: expected '{arguments.expect}', got "
         f"'{finding or 'no error'}', see {log}")

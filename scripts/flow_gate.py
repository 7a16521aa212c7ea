#!/usr/bin/env python3
"""Flow gate after global placement"""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift"]


def run_mode(odb, mode, openroad):
    print(f"flow_gate: {mode} on {odb}", flush=True)
    env = dict(os.environ, GATE_ODB=str(odb), GATE_MODE=mode)
    env.pop("FLOW_TEST_CONTROLS_FREE", None)
    command = [openroad, "-no_init", "-no_splash", "-exit", str(ROOT / "scripts" / "flow_gate.tcl")]
    result = subprocess.run(command, cwd=ROOT, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=1800)
    lines = result.stdout.splitlines()
    failures = [line for line in lines if line.startswith("GATE FAIL")]
    for line in lines:
        if line.startswith("GATE") or "[ERROR" in line:
            print(f"  {line}")
    verdict = [line for line in lines if line.startswith(f"GATE RESULT {mode} ")]
    if not verdict:
        print(f"flow_gate: FAIL, the {mode} session did not finish (exit {result.returncode})")
        print("\n".join(lines[-20:]))
        return False
    return result.returncode == 0 and not failures and verdict[-1] == f"GATE RESULT {mode} 0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=Path)
    args = parser.parse_args()
    openroad = shutil.which("openroad")
    if openroad is None:
        print("flow_gate: FAIL, openroad is not on PATH")
        return 1
    if not args.odb.is_file():
        print(f"flow_gate: FAIL, no database at {args.odb}")
        return 1
    passed = [run_mode(args.odb.resolve(), mode, openroad) for mode in MODES]
    if all(passed):
        print("flow_gate: PASS")
        return 0
    print("flow_gate: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())

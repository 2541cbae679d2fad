#!/usr/bin/env python3
"""The bench's pass cycle count from a sign-off report, against the model's at the RTL's LANES."""

import argparse
import json
import pathlib
import re
import subprocess
import sys


class Failure(Exception):
    pass


def rtl_lanes(path):
    found = re.findall(r"\bparameter\s+int\s+LANES\s*=\s*(\d+)", path.read_text())
    if len(found) != 1:
        raise Failure(f"{path}: {len(found)} LANES parameters, expected one")
    return int(found[0])


def model_cycles(model, lanes, python):
    try:
        result = subprocess.run([python, str(model), "--lanes", str(lanes)], capture_output=True, text=True,
                                timeout=300)
    except subprocess.TimeoutExpired:
        raise Failure(f"{model} timed out")
    if result.returncode != 0:
        raise Failure(f"{model} exited with {result.returncode}: {result.stderr.strip()}")
    found = re.findall(r"^FIGURE pass_cycles (\d+)$", result.stdout, re.MULTILINE)
    if len(found) != 1:
        raise Failure(f"{model} printed {len(found)} pass_cycles figures")
    return int(found[0])


def bench_cycles(report):
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{report} cannot be read: {error}")
    bench = data.get("checks", {}).get("bench")
    if bench is None:
        raise Failure(f"{report} has no bench check")
    if bench.get("status") != "pass":
        raise Failure(f"the bench in {report} did not pass ({bench.get('status')})")
    figures = data.get("figures", {})
    if "bench_pass_cycles" not in figures:
        raise Failure(f"{report} has no bench_pass_cycles")
    names = ("bench_pass_cycles", "bench_min_pass_cycles", "bench_max_pass_cycles")
    return {name: figures[name] for name in names if name in figures}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl/rime_acq.sv"))
    parser.add_argument("--model", type=pathlib.Path, default=pathlib.Path("model/rime_model.py"))
    args = parser.parse_args()

    try:
        for path in (args.report, args.rtl, args.model):
            if not path.is_file():
                raise Failure(f"{path} does not exist")
        lanes = rtl_lanes(args.rtl)
        expected = model_cycles(args.model, lanes, sys.executable)
        measured = bench_cycles(args.report)
    except Failure as failure:
        print(f"pass_cycles: FAIL, {failure}", file=sys.stderr)
        return 1

    shown = ", ".join(f"{name} {value:g}" for name, value in measured.items())
    print(f"pass_cycles: model {expected} at {lanes} lanes; {shown}")
    wrong = [name for name, value in measured.items() if value != expected]
    if wrong:
        print(f"pass_cycles: FAIL, {', '.join(wrong)} differ from the model's {expected}", file=sys.stderr)
        return 1
    print("pass_cycles: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

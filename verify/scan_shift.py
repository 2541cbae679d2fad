#!/usr/bin/env python3
"""Scan shift of a layout netlist through every chain, in Verilator with cell models from Liberty."""

import argparse
import pathlib
import re
import subprocess
import sys

CHAINS = 17


class Failure(Exception):
    pass


def read_chains(path):
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line.strip())
            if header:
                chains.append({"index": int(header[1]), "clock": header[2], "length": int(header[3]), "flops": []})
            elif line.startswith("  ") and chains and len(line.split()) == 1:
                chains[-1]["flops"].append(line.strip())
            else:
                raise Failure(f"{path}:{number}: unexpected line {line.rstrip()!r}")

    if [chain["index"] for chain in chains] != list(range(CHAINS)):
        raise Failure(f"{path}: chains {[chain['index'] for chain in chains]}, expected 0 to {CHAINS - 1}")
    for chain in chains:
        clock = "ring_clk" if chain["index"] == CHAINS - 1 else "clk"
        if chain["clock"] != clock:
            raise Failure(f"{path}: chain {chain['index']} is on {chain['clock']}, expected {clock}")
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            raise Failure(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops "
                          f"under a length of {chain['length']}")
    return chains


def run(command, log, timeout, cwd=None):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise Failure(f"{command[0]} did not start: {error}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--lib-dir", type=pathlib.Path, required=True)
    parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True,
                        help="clock gate, SRAM and physical cell models")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    here = pathlib.Path(__file__).resolve().parent
    args.out.mkdir(parents=True, exist_ok=True)
    try:
        for path in [args.netlist, args.chains, *args.models]:
            if not path.is_file():
                raise Failure(f"{path} does not exist")
        chains = read_chains(args.chains)

        # SDFH has only QN, so a chain of odd length inverts
        with open(args.out / "chains.svh", "w") as stream:
            stream.write(f"// Written by verify/scan_shift.py from {args.chains}\n")
            stream.write("localparam int LENGTH [17] = '{%s};\n" % ", ".join(str(c["length"]) for c in chains))
            stream.write("localparam bit INVERTED [17] = '{%s};\n" % ", ".join(str(c["length"] % 2) for c in chains))

        # cell models at the corner the flow maps to
        libraries = []
        for flavour in ("LVT", "SLVT"):
            found = sorted(args.lib_dir.glob(f"asap7sc7p5t_*_{flavour}_SS_nldm_2*.lib*"))
            if not found:
                raise Failure(f"no {flavour} SS Liberty in {args.lib_dir}")
            libraries += found
        script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
        cells = args.out / "cells.v"
        run([args.yosys, "-q", "-p", f"{script} write_verilog -noattr {cells}"], args.out / "yosys.log", args.timeout)

        # build
        run([args.verilator, "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "-I" + str(args.out), "--Mdir", str(args.out / "obj"), "-o", "scan_shift",
             str(here / "scan_shift_tb.sv"), str(args.netlist), str(cells), *map(str, args.models)],
            args.out / "verilator.log", args.timeout)

        # shift
        log = args.out / "scan_shift.log"
        run([str(args.out / "obj" / "scan_shift")], log, args.timeout)
        lines = log.read_text().splitlines()
        print("\n".join(lines))
        results = {}
        for line in lines:
            result = re.fullmatch(r"chain (\d+): (\d+) flops, (\d+) bits checked, (\d+) wrong", line)
            if result:
                results[int(result[1])] = [int(value) for value in result.groups()[1:]]
        for chain in chains:
            length, checked, wrong = results.get(chain["index"], (0, 0, 0))
            if length != chain["length"] or checked <= length or wrong:
                raise Failure(f"chain {chain['index']} of {chain['length']} flops on {chain['clock']}: "
                              f"{checked} bits checked, {wrong} wrong")
        if "SCAN PASS" not in lines or "SCAN FAIL" in lines:
            raise Failure("the simulation did not print SCAN PASS")
    except Failure as failure:
        print(f"scan_shift: FAIL, {failure}", file=sys.stderr)
        return 1

    lengths = "/".join(str(chain["length"]) for chain in chains)
    total = sum(results[chain["index"]][1] for chain in chains)
    print(f"scan_shift: PASS, {CHAINS} chains of {lengths} flops, {total} bits checked at scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())

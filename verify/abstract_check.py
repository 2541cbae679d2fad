"""Port slacks of the rime_acq timing views in a wrapper against flat timing of the final netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# The top times the clock port's driver into the view's lumped pin capacitance, while flat timing
# drives the block's RC clock net, and the view's arcs assume an ideal clock edge at the pin. Port
# slacks of correct views came within 6.9 ps of flat timing at SS and 3.3 ps at FF. A view written
# with the driving cell counts the driver twice, which moved them by about 17 ps at SS (to 11 to
# 13 ps from flat) and 8 ps at FF, and a view of another corner is out by far more.
TOLERANCE_PS = 10.0

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;\s*$")
DELAY = re.compile(r"^set_(input|output)_delay -?[\d.]+((?: -[a-z_]+(?: \[get_clocks \{\w+\}\])?)+)"
                   r" \[get_ports \{([^{}]+)\}\]$")
SLACK = re.compile(r"^(\S+) (input|output) (max|min) (-?\d+\.\d+|none)$")
CHECKS = {("input", "max"): "setup", ("input", "min"): "hold",
          ("output", "max"): "clock-to-output", ("output", "min"): "output hold"}
HELD = re.compile(r"^set_case_analysis [01] \[get_ports \{?([^{}\]]+)\}?\]$")

# With scan_en held at 1, OpenSTA stops the clock at every clock gate, so the shift views are written
# with scan_en free (flow/views.tcl) and both sides are timed that way here.
FREE_PORTS = {"func": [], "shift": ["scan_en"]}


class CheckError(Exception):
    pass


def require(path):
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


def write_wrapper(netlist, path):
    ports = []
    with open(netlist) as stream:
        header = False
        for line in stream:
            if line.startswith("module rime_acq "):
                header = True
            elif header:
                match = DECLARATION.match(line)
                if match:
                    ports.append((match.group(1), match.group(2) or "", match.group(3)))
                elif line.strip() and not line.startswith("    "):
                    break
    if not ports:
        raise CheckError(f"no ports in the header of {netlist}")
    lines = [f"module rime_acq_wrapper ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append("  rime_acq u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def commands(sdc):
    """Each command of an SDC with the number of its first line, continued lines joined."""
    start, parts = 1, []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if not parts:
            start = number
        if line.endswith("\\"):
            parts.append(line[:-1])
            continue
        yield start, "".join(parts) + line
        parts = []
    if parts:
        raise CheckError(f"{sdc} ends in a continued line")


def read_budgets(sdc, wrapper_sdc):
    """Ports with a budget in the views' SDC, those held by case analysis, those bounded without clock latency,
    and a copy of it for the wrapper."""
    ports = set()
    held = set()
    bounded = set()
    kept = []
    for number, line in commands(sdc):
        if line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match or "-clock [get_clocks" not in match.group(2):
                raise CheckError(f"unparsed line {sdc}:{number}: {line}")
            ports.add(match.group(3))
        elif line.startswith("set_case_analysis"):
            match = HELD.match(line)
            if not match:
                raise CheckError(f"unparsed line {sdc}:{number}: {line}")
            held.update(match.group(1).split())
        elif line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            sources = line.partition(" -from ")[2].partition(" -to ")[0]
            bounded.update(re.findall(r"get_ports \{?([^{}\]\s]+)\}?", sources))
        # The views carry the block's derates, and current_design names the block
        if line.startswith(("set_timing_derate", "current_design")):
            continue
        kept.append(line)
    if not ports:
        raise CheckError(f"no port budgets in {sdc}")
    wrapper_sdc.write_text("\n".join(kept) + "\n")
    return ports, held, bounded


def liberty(views, mode, corner, suffix):
    name = f"rime_acq_{corner}{suffix}" if mode == "func" else f"rime_acq_{mode}_{corner}{suffix}"
    return require(views / name)


def run_sta(args, mode, corner, target, sdc, wrapper):
    table = args.out / f"{target}_{mode}_{corner}.txt"
    log = args.out / f"{target}_{mode}_{corner}.log"
    table.unlink(missing_ok=True)
    settings = {"CORNER": corner, "TARGET": target, "VIEWS_DIR": str(args.views), "SDC": str(sdc),
                "WRAPPER": str(wrapper), "SLACKS": str(table), "FREE_PORTS": " ".join(FREE_PORTS[mode])}
    if target == "model":
        settings["LATE_LIBERTY"] = str(liberty(args.views, mode, corner, ".lib"))
        settings["EARLY_LIBERTY"] = str(liberty(args.views, mode, corner, "_early.lib"))
    command = [args.sta, "-no_init", "-no_splash", "-exit", "verify/abstract_check.tcl"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    env={**os.environ, **settings})
    except subprocess.TimeoutExpired:
        raise CheckError(f"{target} timing of {mode} at {corner} ran past {args.timeout} s, see {log}")
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    if result.returncode or errors or not table.is_file():
        reason = errors[0] if errors else f"exit {result.returncode}, no slack table"
        raise CheckError(f"{target} timing of {mode} at {corner} failed: {reason}, see {log}")

    slacks = {}
    lines = table.read_text().splitlines()
    if not lines or lines[-1] != f"end {len(lines) - 1}":
        raise CheckError(f"{table} is cut short")
    for number, line in enumerate(lines[:-1], 1):
        match = SLACK.match(line)
        if not match:
            raise CheckError(f"unparsed line {table}:{number}: {line}")
        name, direction, side, value = match.groups()
        slacks[name, side] = (direction, None if value == "none" else float(value))
    return slacks


def compare(corner, ports, flat, model, table):
    failures = []
    worst = {}
    rows = [f"{'port':24} {'check':16} {'flat':>10} {'model':>10} {'difference':>10}"]
    for name in sorted(ports):
        for side in ("max", "min"):
            for target, slacks in (("flat", flat), ("model", model)):
                if (name, side) not in slacks:
                    raise CheckError(f"{corner}: {name} is missing from the {target} timing")
        # A budget on a port that no path reaches leaves the top with nothing to time
        if all(flat[name, side][1] is None for side in ("max", "min")):
            failures.append(f"{corner} {name}: a budget but no path in flat timing")
        for side in ("max", "min"):
            direction, reference = flat[name, side]
            value = model[name, side][1]
            check = CHECKS[direction, side]
            if reference is None or value is None:
                rows.append(f"{name:24} {check:16} {str(reference):>10} {str(value):>10}")
                if reference is not None or value is not None:
                    failures.append(f"{corner} {name} {check}: flat {reference}, model {value}")
                continue
            difference = value - reference
            rows.append(f"{name:24} {check:16} {reference:10.1f} {value:10.1f} {difference:10.1f}")
            if check not in worst or abs(difference) > abs(worst[check]):
                worst[check] = difference
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{corner} {name} {check}: model {value:.1f} ps, flat {reference:.1f} ps, "
                                f"{difference:+.1f} ps, more than {TOLERANCE_PS:.0f} ps")
    table.write_text("\n".join(rows) + "\n")
    if not worst:
        failures.append(f"{corner}: no port had a path to compare")
    for check, difference in worst.items():
        print(f"{corner}: {check:16} largest difference {difference:+.1f} ps")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode and its sign-off SDC, once for each mode")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failures = []
    try:
        wrapper = args.out / "wrapper.v"
        write_wrapper(require(args.views / "rime_acq.v"), wrapper)
        for mode, sdc in args.mode:
            if mode not in FREE_PORTS:
                raise CheckError(f"unknown mode {mode}")
            require(Path(sdc))
            for corner in args.corners:
                label = f"{mode} {corner}"
                liberty(args.views, mode, corner, ".lib")
                liberty(args.views, mode, corner, "_early.lib")
                require(args.views / f"rime_acq_{corner}.spef")
                wrapper_sdc = args.out / f"wrapper_{mode}_{corner}.sdc"
                views_sdc = require(args.views / f"rime_acq_{mode}_{corner}.sdc")
                ports, held, bounded = read_budgets(views_sdc, wrapper_sdc)
                free = set(FREE_PORTS[mode])
                flat = run_sta(args, mode, corner, "flat", sdc, wrapper)
                model = run_sta(args, mode, corner, "model", wrapper_sdc, wrapper)
                # The model's arcs hold the clock's insertion delay, which a bound without clock latency leaves out
                compared = ports - bounded - free - held
                found = compare(label, compared, flat, model, args.out / f"compare_{mode}_{corner}.txt")
                unbudgeted = sorted({name.split("[")[0] for name, _ in flat} - {port.split("[")[0] for port in ports})
                skipped = [f"{' '.join(sorted(names))} ({reason})" for names, reason in (
                    (unbudgeted, "no budget"), (ports & (held - free), "held by case analysis"),
                    (ports & bounded, "set_max_delay without clock latency"), (ports & free, "left free")) if names]
                problems = f"{len(found)} {'problem' if len(found) == 1 else 'problems'}"
                print(f"{label}: {len(compared)} ports compared, {problems}; not compared: {', '.join(skipped)}")
                failures += found
    except CheckError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"ABSTRACT FAIL: {len(failures)} {'problem' if len(failures) == 1 else 'problems'}, see {args.out}")
        sys.exit(1)
    modes = " and ".join(mode for mode, _ in args.mode)
    print(f"ABSTRACT PASS: every port slack within {TOLERANCE_PS:.0f} ps of flat timing in {modes} "
          f"at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cells in the input cones of chosen flops of two synthesized netlists, and their difference."""

import argparse
import collections
import gzip
import hashlib
import pathlib
import re
import sys

CELL_PATTERN = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
PIN_PATTERN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def output_pins(lib_dir):
    """Output pin names of every cell in the Liberty files of lib_dir."""
    outputs = collections.defaultdict(set)
    files = sorted(lib_dir.glob("*.lib")) + sorted(lib_dir.glob("*.lib.gz"))
    if not files:
        raise SystemExit(f"cone_cells: no Liberty files in {lib_dir}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path, outputs):
    """Instances as name -> (type, {pin: net}), and net -> driving instance."""
    instances = {}
    drivers = {}
    text = pathlib.Path(path).read_text()
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        found = CELL_PATTERN.match(lines[index])
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            index += 1
            continue
        cell_type, name = found.group(1), found.group(2).strip()
        body = []
        index += 1
        while index < len(lines) and not lines[index].strip().startswith(");"):
            body.append(lines[index])
            index += 1
        pins = {pin: net.strip() for pin, net in PIN_PATTERN.findall(" ".join(body) + " ")}
        instances[name] = (cell_type, pins)
        if cell_type not in outputs:
            raise SystemExit(f"cone_cells: {path}: cell type {cell_type} of {name} is in no Liberty file")
        for pin in outputs[cell_type]:
            if pin in pins:
                drivers[pins[pin]] = name
    if not instances:
        raise SystemExit(f"cone_cells: no cell instances read from {path}")
    return instances, drivers


def is_stop(cell_type):
    return cell_type.startswith(("DFF", "SDF", "ICG", "fakeram"))


def matches(name, pattern):
    """Instance name against a pattern whose only wildcard is *."""
    expression = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(expression, name.lstrip("\\")) is not None


def cone(instances, drivers, outputs, patterns):
    """Combinational cells that feed the data pins of the flops whose names match patterns."""
    endpoints = [name for name, (cell_type, _) in instances.items()
                 if is_stop(cell_type) and any(matches(name, p) for p in patterns)]
    missing = [p for p in patterns if not any(matches(n, p) for n in endpoints)]
    if missing:
        raise SystemExit(f"cone_cells: no flop matches {', '.join(missing)}")
    seen = set()
    work = []
    for name in endpoints:
        cell_type, pins = instances[name]
        work.extend(net for pin, net in pins.items() if pin not in outputs[cell_type] and pin != "CLK")
    while work:
        net = work.pop()
        driver = drivers.get(net)
        if driver is None or driver in seen:
            continue
        cell_type, pins = instances[driver]
        if is_stop(cell_type):
            continue
        seen.add(driver)
        work.extend(net for pin, net in pins.items() if pin not in outputs[cell_type])
    return endpoints, seen


def kind(cell_type):
    """Cell type without drive strength and threshold flavour, for example NAND2."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell_type)
    return re.sub(r"x\w*$", "", base)


def signatures(instances, drivers, outputs):
    """A hash of each logic cell's kind and inputs, traced back to flops, ports and ties; buffers are
    transparent, so equal hashes mean equal logic built the same way."""
    memo = {}

    def net_signature(net):
        driver = drivers.get(net)
        if driver is None:
            return "port " + net
        cell_type, pins = instances[driver]
        if is_stop(cell_type) or cell_type.startswith("TIE"):
            pin = next(pin for pin, name in pins.items() if name == net and pin in outputs[cell_type])
            return f"{driver.lstrip(chr(92))} {pin}"
        return cell_signature(driver)

    def cell_signature(name):
        if name in memo:
            return memo[name]
        memo[name] = "loop " + name
        cell_type, pins = instances[name]
        if kind(cell_type) == "BUF":
            value = net_signature(pins["A"])
        else:
            inputs = sorted((pin, net_signature(net)) for pin, net in pins.items() if pin not in outputs[cell_type])
            value = hashlib.sha1(repr((kind(cell_type), inputs)).encode()).hexdigest()
        memo[name] = value
        return value

    return collections.Counter(cell_signature(name) for name, (cell_type, _) in instances.items()
                               if not is_stop(cell_type) and not cell_type.startswith("TIE")
                               and kind(cell_type) != "BUF")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", type=pathlib.Path, required=True)
    parser.add_argument("--base", required=True, help="netlist before the change")
    parser.add_argument("--changed", required=True, help="netlist after the change")
    parser.add_argument("--flops", nargs="+", required=True, help="flop instance names, * allowed")
    args = parser.parse_args(argv)

    sys.setrecursionlimit(200000)
    outputs = output_pins(args.lib_dir)
    counts = {}
    logic = {}
    for label, path in (("base", args.base), ("changed", args.changed)):
        instances, drivers = read_netlist(path, outputs)
        logic[label] = signatures(instances, drivers, outputs)
        endpoints, cells = cone(instances, drivers, outputs, args.flops)
        counts[label] = collections.Counter(kind(instances[name][0]) for name in cells)
        flops = sum(1 for cell_type, _ in instances.values() if cell_type.startswith(("DFF", "SDF")))
        print(f"{label}: {path}: {len(instances)} cells, {flops} flops, {len(endpoints)} endpoint flops, "
              f"{len(cells)} cells in their cones")

    print(f"{'kind':<12} {'base':>6} {'changed':>8} {'added':>6}")
    for name in sorted(set(counts["base"]) | set(counts["changed"])):
        base, changed = counts["base"][name], counts["changed"][name]
        print(f"{name:<12} {base:>6} {changed:>8} {changed - base:>+6}")
    total_base = sum(counts["base"].values())
    total_changed = sum(counts["changed"].values())
    print(f"{'total':<12} {total_base:>6} {total_changed:>8} {total_changed - total_base:>+6}")

    twins = sum((logic["changed"] & logic["base"]).values())
    print(f"structural twins: {twins} of {sum(logic['changed'].values())} logic cells of the changed netlist "
          f"(buffers aside) are built as in the base netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())

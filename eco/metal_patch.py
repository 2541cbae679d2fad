#!/usr/bin/env python3
"""Metal-only patch from spare gates: the registers whose next state the new RTL changes, each
rebuilt on nets of the final database."""

import argparse
import json
import pathlib
import random
import subprocess
import sys
import tempfile
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402

# kind: cell, inputs, output (the kinds of spare_cNN_KIND)
KINDS = {
    "inv": ("INVx2", ["A"], "Y", "!A"),
    "buf": ("BUFx2", ["A"], "Y", "A"),
    "nand2": ("NAND2x1", ["A", "B"], "Y", "!(A*B)"),
    "nor2": ("NOR2x1", ["A", "B"], "Y", "!(A+B)"),
    "aoi21": ("AOI21x1", ["A1", "A2", "B"], "Y", "!(A1*A2+B)"),
    "aoi22": ("AOI22x1", ["A1", "A2", "B1", "B2"], "Y", "!(A1*A2+B1*B2)"),
    "oai21": ("OAI21x1", ["A1", "A2", "B"], "Y", "!((A1+A2)*B)"),
    "oai22": ("OAI22x1", ["A1", "A2", "B1", "B2"], "Y", "!((A1+A2)*(B1+B2))"),
    "xor2": ("XOR2x1", ["A", "B"], "Y", "A^B"),
    "xnor2": ("XNOR2x1", ["A", "B"], "Y", "!(A^B)"),
    "mux": ("AO22x1", ["A1", "A2", "B1", "B2"], "Y", "A1*A2+B1*B2"),
    "tiehi": ("TIEHIx1", [], "H", "1"),
    "tielo": ("TIELOx1", [], "L", "0"),
}
GENLIB_KINDS = {"zero": "tielo", "one": "tiehi"}

EXHAUSTIVE_LIMIT = 22
RANDOM_WIDTH = 1 << 16
BEAM = 12
MAX_SUPPORT = 8
ABC_SCRIPTS = [
    "strash; map -a",
    "strash; dch; map -a",
    "strash; balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; refactor -z; rewrite -z; balance; dch -f; map -a",
    "collapse; strash; dch -f; map -a",
    "strash; dc2; dch -f; map -a; mfs2; map -a",
]


STARTED = time.time()


def log(message):
    print(f"metal_patch: {time.time() - STARTED:4.0f} s: {message}", flush=True)


# Pattern sets

def exhaustive_patterns(count):
    width = 1 << count
    full = (1 << width) - 1
    patterns = []
    for index in range(count):
        half = 1 << index
        period = half << 1
        block = ((1 << half) - 1) << half
        patterns.append(block * (full // ((1 << period) - 1)))
    return patterns, full


def popcount(value):
    return value.bit_count()


# Truth-table helpers over k variables (the support of a patch)

def variable_masks(count):
    return exhaustive_patterns(count)


def isop(lower, upper, count, masks, full):
    """Irredundant cover between lower and upper: cubes as {variable: value}."""
    if lower == 0:
        return [], 0
    if upper == full:
        return [{}], full
    for index in reversed(range(count)):
        mask = masks[index]
        shift = 1 << index

        def cofactor(value, positive):
            if positive:
                part = value & mask
                return part | (part >> shift)
            part = value & ~mask & full
            return part | (part << shift)

        lower0, lower1 = cofactor(lower, False), cofactor(lower, True)
        upper0, upper1 = cofactor(upper, False), cofactor(upper, True)
        if lower0 != lower1 or upper0 != upper1:
            break
    cubes0, cover0 = isop(lower0 & ~upper1 & full, upper0, count, masks, full)
    cubes1, cover1 = isop(lower1 & ~upper0 & full, upper1, count, masks, full)
    rest = (lower0 & ~cover0 & full) | (lower1 & ~cover1 & full)
    cubes2, cover2 = isop(rest, upper0 & upper1, count, masks, full)
    cubes = [{**cube, index: 0} for cube in cubes0] + [{**cube, index: 1} for cube in cubes1] + cubes2
    cover = (cover0 & ~mask & full) | (cover1 & mask) | cover2
    return cubes, cover


COVERS = {}


def map_cover(on, off, count, work, abc, genlib, tag):
    """ABC's smallest mapping of either irredundant cover (of the on-set or of the off-set)."""
    if (on, off, count) in COVERS:
        return COVERS[(on, off, count)]
    masks, full = variable_masks(count)
    best = None
    for phase, lower, upper in (("1", on, full & ~off), ("0", off, full & ~on)):
        cubes, _ = isop(lower, upper, count, masks, full)
        blif = work / f"function_{tag}_{phase}.blif"
        lines = [".model patch", ".inputs " + " ".join(f"x{index}" for index in range(count)), ".outputs y",
                 ".names " + " ".join(f"x{index}" for index in range(count)) + " y"]
        for cube in cubes:
            lines.append("".join(str(cube[index]) if index in cube else "-" for index in range(count)) + " " + phase)
        if not cubes and phase == "0":
            lines.append("-" * count + " 1" if count else "1")
        lines.append(".end")
        blif.write_text("\n".join(lines) + "\n")
        for script_number, script in enumerate(ABC_SCRIPTS):
            mapped = work / f"mapped_{tag}_{phase}_{script_number}.blif"
            command = f"read_genlib {genlib}; read_blif {blif}; {script}; write_blif {mapped}"
            result = subprocess.run([abc, "-q", command], capture_output=True, text=True)
            if result.returncode != 0 or not mapped.exists():
                raise SystemExit(f"metal_patch: ABC failed on {blif}: {result.stdout}{result.stderr}")
            gates = read_mapped(mapped)
            if not check_mapped(gates, on, off, count, masks, full):
                raise SystemExit(f"metal_patch: ABC's mapping {mapped} does not implement the function")
            cost = sum(1 for gate in gates if gate[0] not in ("zero", "one"))
            if best is None or cost < best[0]:
                best = (cost, gates)
    COVERS[(on, off, count)] = best
    return best


def map_function(on, off, count, work, abc, genlib):
    """Smallest spare-gate network for a function of count inputs with don't cares.

    Besides the function itself, each input XOR the function is mapped and the input put back
    with an XOR2 (XNOR2 where that saves an inverter). A new term that never meets the old
    value (a status bit set where it read 0 before) is then an XOR2 of the old value and the
    term, which the don't cares allow and a plain cover does not find."""
    masks, full = variable_masks(count)
    best = map_cover(on, off, count, work, abc, genlib, "plain")
    for index in range(count):
        mask = masks[index]
        inner_on = (on & ~mask) | (off & mask)
        inner_off = (off & ~mask) | (on & mask)
        if not inner_on or not inner_off:
            continue
        cost, inner = map_cover(inner_on, inner_off, count, work, abc, genlib, f"xor{index}")
        gates = [(kind, pins, "y_inner" if output == "y" else output) for kind, pins, output in inner]
        last = gates[-1] if gates and gates[-1][2] == "y_inner" else None
        readers = sum(1 for _, pins, _ in gates for net in pins.values() if net == "y_inner")
        if last is not None and last[0] == "inv" and not readers:
            gates = gates[:-1] + [("xnor2", {"A": f"x{index}", "B": last[1]["A"]}, "y")]
        else:
            gates = gates + [("xor2", {"A": f"x{index}", "B": "y_inner"}, "y")]
        if not check_mapped(gates, on, off, count, masks, full):
            raise SystemExit("metal_patch: an XOR2 mapping does not implement the function")
        cost = sum(1 for gate in gates if gate[0] not in ("zero", "one"))
        if cost < best[0]:
            best = (cost, gates)
    return best[1]


def read_mapped(path):
    """Gates of a mapped BLIF as (kind, {pin: net}, output net), in file order."""
    gates = []
    for line in path.read_text().replace("\\\n", " ").splitlines():
        fields = line.split()
        if fields and fields[0] == ".gate":
            pins = dict(field.split("=", 1) for field in fields[2:])
            output = pins.pop("Y")
            gates.append((fields[1], pins, output))
        elif fields and fields[0] == ".names":
            if len(fields) == 3:
                gates.append(("buf", {"A": fields[1]}, fields[2]))
            elif len(fields) != 2:
                raise SystemExit(f"metal_patch: unmapped logic in {path}: {line}")
    # a .names with no inputs is a constant; read its single row
    text = path.read_text().replace("\\\n", " ").splitlines()
    for index, line in enumerate(text):
        fields = line.split()
        if fields and fields[0] == ".names" and len(fields) == 2:
            row = text[index + 1].strip() if index + 1 < len(text) else ""
            gates.append(("one" if row == "1" else "zero", {}, fields[1]))
    return order_gates(gates)


def order_gates(gates):
    produced = {gate[2]: gate for gate in gates}
    ordered = []
    done = set()

    def visit(net):
        if net in done or net not in produced:
            return
        done.add(net)
        for input_net in produced[net][1].values():
            visit(input_net)
        ordered.append(produced[net])

    for gate in gates:
        visit(gate[2])
    return ordered


def gate_function(kind):
    if kind in GENLIB_KINDS:
        kind = GENLIB_KINDS[kind]
    return nl.parse_function(KINDS[kind][3])


def check_mapped(gates, on, off, count, masks, full):
    values = {f"x{index}": masks[index] for index in range(count)}
    for kind, pins, output in gates:
        values[output] = nl.evaluate(gate_function(kind), {pin: values[net] for pin, net in pins.items()}, full)
    result = values.get("y")
    if result is None:
        return False
    return (result & on) == on and (result & off) == 0


# The search for the nets that a patch reads

def support_search(target_on, target_off, divisors):
    """Sets of divisors on which the target depends, smallest first (a beam over pair counts)."""
    states = [((), [(target_on, target_off)])]
    feasible = []
    for size in range(1, MAX_SUPPORT + 1):
        scored = []
        seen = set()
        for chosen, cubes in states:
            for index, (_, table) in enumerate(divisors):
                if index in chosen:
                    continue
                key = tuple(sorted(chosen + (index,)))
                if key in seen:
                    continue
                seen.add(key)
                score = 0
                for on, off in cubes:
                    on_true, off_true = popcount(on & table), popcount(off & table)
                    score += on_true * off_true + (popcount(on) - on_true) * (popcount(off) - off_true)
                scored.append((score, key))
        scored.sort()
        states = []
        for score, key in scored[:BEAM]:
            cubes = [(target_on, target_off)]
            for index in key:
                table = divisors[index][1]
                split = []
                for on, off in cubes:
                    for part_on, part_off in ((on & table, off & table), (on & ~table, off & ~table)):
                        if part_on and part_off:
                            split.append((part_on, part_off))
                cubes = split
            if score == 0:
                feasible.append(key)
            else:
                states.append((key, cubes))
        if feasible and (size >= len(feasible[0]) + 1 or not states):
            break
        if not states:
            break
    return feasible


def restrict(target_on, target_off, divisors, key):
    """The function of the chosen divisors: its on-set and off-set over their 2^k values."""
    count = len(key)
    on = 0
    off = 0
    for minterm in range(1 << count):
        region = -1
        for position, index in enumerate(key):
            table = divisors[index][1]
            region &= table if (minterm >> position) & 1 else ~table
        if target_on & region:
            on |= 1 << minterm
        if target_off & region:
            off |= 1 << minterm
    if on & off:
        raise SystemExit("metal_patch: a chosen support does not determine the target")
    return on, off


# Graph helpers

def inside_nets(graph, sources):
    """Nets of the graph that depend on the given sources only, in topological order."""
    pending = {}
    ready = []
    for net, entry in graph.driver.items():
        if entry[0] == "const":
            ready.append(net)
        elif entry[0] == "source" and entry[1] in sources:
            ready.append(net)
    order = []
    inside = set()
    while ready:
        net = ready.pop()
        if net in inside:
            continue
        inside.add(net)
        order.append(net)
        for load in graph.loads.get(net, []):
            entry = graph.driver[load]
            inputs = [input_net for input_net in graph.inputs_of(entry) if input_net not in ("1'b0", "1'b1")]
            if load not in pending:
                pending[load] = len(set(inputs))
            if net in inputs:
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    return order


def pin_loads(netlist):
    loads = {}
    for name, (cell_type, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    return loads


def wanted_data(expression, pins, values, new_next, full, register):
    """On-set and off-set of the D pin that give the new next state, the other pins as they are."""
    other = {}
    for pin, pin_net in pins.items():
        if pin == "D":
            continue
        if pin_net in ("1'b0", "1'b1"):
            other[pin] = [full if pin_net == "1'b1" else 0]
        elif pin_net in values:
            other[pin] = [values[pin_net]]
        else:
            other[pin] = [0, full]
    wanted_one = full
    wanted_zero = full
    for combination in range(1 << len(other)):
        fixed = {}
        for position, (pin, choices) in enumerate(other.items()):
            fixed[pin] = choices[(combination >> position) & 1] if len(choices) == 2 else choices[0]
        wanted_one &= ~(nl.evaluate(expression, dict(fixed, D=full), full) ^ new_next) & full
        wanted_zero &= ~(nl.evaluate(expression, dict(fixed, D=0), full) ^ new_next) & full
    if (wanted_one | wanted_zero) != full:
        raise SystemExit(f"metal_patch: {register}: no D value gives the new next state")
    return wanted_one & ~wanted_zero & full, wanted_zero & ~wanted_one & full


def reuse_nets(mapped, inputs, tables, existing, full):
    """Drop the gates whose output the database already has as a net (an inverter of a
    register's QN where the register also drives an inverter, say), and the gates left unread."""
    inputs = dict(inputs)
    values = dict(tables)
    kept = []
    for kind, pins, output in mapped:
        table = nl.evaluate(gate_function(kind), {pin: values[net] for pin, net in pins.items()}, full)
        values[output] = table
        if table in existing and kind not in ("zero", "one"):
            inputs[output] = existing[table]
        else:
            kept.append((kind, pins, output))
    used = {"y"}
    live = []
    for kind, pins, output in reversed(kept):
        if output in used and output not in inputs:
            live.append((kind, pins, output))
            used.update(pins.values())
    return list(reversed(live)), {name: net for name, net in inputs.items() if name in used}


def reconnect_point(database, loads, register, net):
    """The pin to reconnect: the D pin, or the input of the buffers that feed only it."""
    owner, pin = register, "D"
    chain = []
    while True:
        entry = database.driver.get(net)
        if entry is None or entry[0] != "function" or entry[1][0] != "var" or len(loads.get(net, [])) != 1:
            return owner, pin, chain, net
        chain.append(net)
        owner, pin = entry[3], entry[1][1]
        net = entry[2][pin]


def build_gates(mapped, inputs, structure, gates, pin_owner, pin_name, register):
    """Add the mapped gates to the patch, sharing any gate of the same kind on the same nets."""
    names = dict(inputs)
    added = []
    for kind, gate_pins, output in mapped:
        kind = GENLIB_KINDS.get(kind, kind)
        connected = tuple((pin, names[net]) for pin, net in sorted(gate_pins.items()))
        signature = (kind, connected)
        if signature not in structure:
            structure[signature] = f"eco_done_net_{len(gates) + 1}"
            gate = {"kind": kind, "cell": KINDS[kind][0], "inputs": dict(connected),
                    "output_pin": KINDS[kind][2], "output": structure[signature]}
            gates.append(gate)
            added.append(gate)
        names[output] = structure[signature]
    if "y" not in names:
        raise SystemExit(f"metal_patch: {register}: the mapped patch has no output")
    return added, {"instance": pin_owner, "pin": pin_name, "net": names["y"], "register": register}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--original", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--database", required=True, help="netlist written from the final database")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--genlib", default=str(pathlib.Path(__file__).resolve().parent / "spares.genlib"))
    parser.add_argument("--hold", default="scan_en=0", help="input ports held in functional mode")
    parser.add_argument("--out", required=True, help="patch description (Tcl lines)")
    arguments = parser.parse_args()

    started = time.time()
    held = {}
    for item in arguments.hold.split(","):
        if item:
            port, value = item.split("=")
            held[port] = int(value)
    cells = nl.read_liberty(nl.library_files(arguments.lib_dir, arguments.macros))
    original = nl.Graph(nl.Netlist(arguments.original), cells, held)
    patched = nl.Graph(nl.Netlist(arguments.patched), cells, held)
    database_netlist = nl.Netlist(arguments.database)
    database = nl.Graph(database_netlist, cells, held)
    log(f"netlists read in {time.time() - started:.0f} s")

    # changed targets: random simulation of both syntheses, register states shared by name
    patched, names, changed = nl.pair_registers(original, patched)
    if names:
        log("unnamed flops paired: " + ", ".join(f"{new} is {old}" for new, old in names.items()))
    width = 4096
    mask = (1 << width) - 1
    log(f"{len(original.targets)} targets compared, {len(changed)} changed: {', '.join(changed)}")

    # The rest must be equal: ABC proves it on the two syntheses. A change that random patterns
    # miss (a decode of many bits) comes back as a counterexample, and every target that differs
    # under that pattern joins the changed ones.
    work = pathlib.Path(arguments.out).parent / "metal_work"
    work.mkdir(parents=True, exist_ok=True)
    sources = sorted(original.sources)
    changed = set(changed)
    generator = random.Random(3)
    for _ in range(100):
        unchanged = [key for key in sorted(original.targets) if key not in changed]
        nl.write_blif(original, unchanged, sources, work / "original.blif")
        nl.write_blif(patched, unchanged, sources, work / "patched.blif")
        verdict, example = nl.abc_cec(arguments.abc, work / "original.blif", work / "patched.blif")
        if verdict == "equivalent":
            break
        output, pattern = example
        values = {key: (mask if pattern[key] else 0) if key in pattern else generator.getrandbits(width)
                  for key in sources}
        original_values = original.simulate(original.cone([net for key in original.targets
                                                           for net in original.target_nets(key)])[0], values, mask)
        patched_values = patched.simulate(patched.cone([net for key in patched.targets
                                                         for net in patched.target_nets(key)])[0], values, mask)
        found = {key for key in original.targets
                 if original.target_value(key, original_values, mask) != patched.target_value(key, patched_values, mask)}
        changed |= found | {output}
        log(f"counterexample for {output}: {len(found)} targets differ under it")
    else:
        raise SystemExit("metal_patch: no end to the counterexamples")
    changed = sorted(changed)
    log(f"{len(original.targets) - len(changed)} unchanged targets proven equal by ABC; changed: {', '.join(changed)}")

    loads = pin_loads(database_netlist)
    gates = []
    structure = {}
    connections = []
    records = []
    # Nets whose wires go anyway: the D nets that the changed registers leave, and then every
    # database net that a patch reads. Among patches of equal size, the one that reads fewest
    # other nets is taken, since each one more is a net routed again.
    # A buffer chain's nets change function when its input is reconnected, so no patch reads them
    rerouted = set()
    chains = set()
    for key in changed:
        if key in database.targets and isinstance(database.targets[key], tuple) and "D" in database.targets[key][2]:
            _, _, chain, old_net = reconnect_point(database, loads, key[4:], database.targets[key][2]["D"])
            chains.update(chain)
            rerouted.add(old_net)
    for key in changed:
        if not key.startswith("reg:") or "/" in key:
            raise SystemExit(f"metal_patch: {key} changed; only register next states can be patched")
        register = key[4:]
        if key not in database.targets:
            raise SystemExit(f"metal_patch: register {register} is not in the database")
        expression, pins = database.targets[key][1], database.targets[key][2]
        if "D" not in pins:
            raise SystemExit(f"metal_patch: register {register} has no D pin in the database")

        pin_owner, pin_name, chain, old_net = reconnect_point(database, loads, register, pins["D"])

        # the variables: sources of the new function and of the present D pin
        new_order, new_sources = patched.cone(patched.target_nets(key))
        _, old_sources = database.cone([pins["D"]])
        variables = sorted(new_sources | old_sources)
        missing = [name for name in variables if name not in database.sources or name not in patched.sources]
        if missing:
            raise SystemExit(f"metal_patch: {register}: sources {missing[:5]} are not in both netlists")
        inside = inside_nets(database, set(variables))
        if len(variables) <= EXHAUSTIVE_LIMIT:
            patterns, full = exhaustive_patterns(len(variables))
            exhaustive = True
        else:
            generator = random.Random(2)
            full = (1 << RANDOM_WIDTH) - 1
            patterns = [generator.getrandbits(RANDOM_WIDTH) for _ in variables]
            exhaustive = False
        width = full.bit_length()

        # Random patterns can miss a rare case, so each patch is proven by ABC, and a
        # counterexample joins the patterns for another round.
        for attempt in range(20):
            assignment = dict(zip(variables, patterns))
            new_values = patched.simulate(new_order, assignment, full)
            new_next = patched.target_value(key, new_values, full)
            database_values = database.simulate(inside, assignment, full)
            target_on, target_off = wanted_data(expression, pins, database_values, new_next, full, register)

            # divisors: nets of the database on these variables, none behind the reconnected pin
            divisors = []
            seen = {}
            existing = {}

            # Outputs of gates that earlier patches added come first, since their nets are new anyway
            for gate in gates:
                if any(net not in database_values for net in gate["inputs"].values()):
                    continue
                table = nl.evaluate(gate_function(gate["kind"]),
                                    {pin: database_values[net] for pin, net in gate["inputs"].items()}, full)
                database_values[gate["output"]] = table
                if table in (0, full):
                    continue
                existing.setdefault(table, gate["output"])
                canonical = min(table, table ^ full)
                if canonical not in seen:
                    seen[canonical] = gate["output"]
                    divisors.append((gate["output"], table))
            for net in inside:
                if net in chains or net in ("1'b0", "1'b1"):
                    continue
                table = database_values[net]
                if table in (0, full):
                    continue
                existing.setdefault(table, net)
                canonical = min(table, table ^ full)
                if canonical in seen:
                    continue
                seen[canonical] = net
                divisors.append((net, table))
            log(f"{register}: {len(variables)} variables ({'all' if exhaustive else width} patterns), "
                f"{len(divisors)} database nets as divisors, pin {pin_owner}/{pin_name}")

            keys = [()] if target_on == 0 or target_off == 0 else support_search(target_on, target_off, divisors)
            if not keys:
                raise SystemExit(f"metal_patch: {register}: no support of at most {MAX_SUPPORT} database nets found")
            best = None
            with tempfile.TemporaryDirectory(dir=work) as scratch:
                for chosen in keys:
                    on, off = restrict(target_on, target_off, divisors, chosen)
                    mapped = map_function(on, off, len(chosen), pathlib.Path(scratch), arguments.abc, arguments.genlib)
                    inputs = {f"x{position}": divisors[index][0] for position, index in enumerate(chosen)}
                    tables = {f"x{position}": divisors[index][1] for position, index in enumerate(chosen)}
                    mapped, inputs = reuse_nets(mapped, inputs, tables, existing, full)
                    cost = (len(mapped), len(set(inputs.values()) - rerouted))
                    if best is None or cost < best[0]:
                        best = (cost, chosen, mapped, inputs)
            _, chosen, mapped, inputs = best
            trial_gates, trial_connection = build_gates(mapped, inputs, dict(structure), list(gates),
                                                        pin_owner, pin_name, register)
            trial = nl.apply_patch(database, gates + trial_gates, [trial_connection], KINDS)
            sources = sorted(nl.cone_sources(trial, [key]) | nl.cone_sources(patched, [key]))
            nl.write_blif(trial, [key], sources, work / "trial.blif")
            nl.write_blif(patched, [key], sources, work / "wanted.blif")
            verdict, example = nl.abc_cec(arguments.abc, work / "trial.blif", work / "wanted.blif")
            if verdict == "equivalent":
                break
            if exhaustive:
                raise SystemExit(f"metal_patch: {register}: the patch fails on all patterns, which cannot be")
            _, pattern = example
            lanes = 64
            patterns = [(value << lanes) | ((1 << lanes) - 1 if pattern.get(name) else 0)
                        if name in pattern else (value << lanes) | generator.getrandbits(lanes)
                        for name, value in zip(variables, patterns)]
            full = (1 << (width + lanes)) - 1
            width += lanes
            log(f"{register}: the patch misses a case; {lanes} patterns of it added")
        else:
            raise SystemExit(f"metal_patch: {register}: no patch proven after 20 rounds")

        # gates of the patch, shared where kind and inputs are the same
        added, connection = build_gates(mapped, inputs, structure, gates, pin_owner, pin_name, register)
        rerouted.update(inputs.values())
        rerouted.update(gate["output"] for gate in added)
        connections.append(connection)
        log(f"{register}: {len(mapped)} gates on {len(chosen)} nets ({', '.join(inputs.values())}), "
            f"{len(added)} of them new")
        records.append({"register": register, "variables": len(variables), "exhaustive": exhaustive,
                        "divisors": len(divisors), "support": list(inputs.values()),
                        "gates": [gate[0] for gate in mapped], "pin": f"{pin_owner}/{pin_name}", "old_net": old_net})

    # the patch on the database's netlist must give the new next state of every changed register
    patched_database = nl.apply_patch(database, gates, connections, KINDS)
    sources = sorted(nl.cone_sources(patched_database, changed) | nl.cone_sources(patched, changed))
    nl.write_blif(patched_database, changed, sources, work / "database_patched.blif")
    nl.write_blif(patched, changed, sources, work / "patched_changed.blif")
    verdict, example = nl.abc_cec(arguments.abc, work / "database_patched.blif", work / "patched_changed.blif")
    if verdict != "equivalent":
        raise SystemExit(f"metal_patch: the patched database differs from the new synthesis at {example[0]}")
    log(f"the patched database gives the new next state of all {len(changed)} changed registers (ABC)")

    # patch description
    new_nets = sorted({gate["output"] for gate in gates})
    lines = [f"# Written by eco/metal_patch.py from {arguments.original}, {arguments.patched} and {arguments.database}",
             "# gate NUMBER KIND CELL {PIN NET ...} OUTPUT_PIN NET; connect INSTANCE PIN NET (new nets: eco_done_net_*)"]
    for number, gate in enumerate(gates, 1):
        inputs = " ".join(f"{pin} {{{net}}}" for pin, net in gate["inputs"].items())
        lines.append(f"gate {number} {gate['kind']} {gate['cell']} {{{inputs}}} {gate['output_pin']} {gate['output']}")
    for connection in connections:
        lines.append(f"connect {{{connection['instance']}}} {connection['pin']} {{{connection['net']}}}")
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    summary = {"changed": changed, "registers": records, "gates": gates, "connections": connections,
               "new_nets": new_nets}
    pathlib.Path(arguments.out).with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    kinds = {}
    for gate in gates:
        kinds[gate["kind"]] = kinds.get(gate["kind"], 0) + 1
    log(f"{len(gates)} gates ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
        f"{len(connections)} pins reconnected, written to {arguments.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()

"""Gate-level netlists as combinational graphs between register states, for the metal ECO."""

import gzip
import pathlib
import random
import re


# Liberty functions

def parse_function(text):
    """A Liberty function as a nested tuple: ('var', name), ('not', x), ('and'|'or'|'xor', x, y), ('const', v)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in function {text!r}")
    return node


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return evaluate(node[1], values, mask) ^ mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.register = None
        self.opaque = False


def read_liberty(paths):
    """Cells of the Liberty files: pin directions, output functions, and flops' next state."""
    cells = {}
    for path in paths:
        path = pathlib.Path(path)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r"\s*\"?([\w]+)\"?\s*\)", block).group(1)
            cell = Cell(name)
            pins = re.findall(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\n\s*(?:ff|latch|statetable|bus|test_cell)\s*\(|\Z)",
                              block, re.S)
            for pin, body in pins:
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                direction = direction.group(1) if direction else ""
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", body)
                    cell.outputs[pin] = parse_function(function.group(1)) if function else None
            for bus, direction in re.findall(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*\"?(\w+)",
                                             block, re.S):
                cell.opaque = True
                if direction == "output":
                    cell.outputs[bus] = None
                elif direction == "input":
                    cell.inputs.append(bus)
            flop = re.search(r"\n\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", block, re.S)
            if re.search(r"\n\s*(latch|statetable)\s*\(", block) or "clock_gating_integrated_cell" in block:
                cell.opaque = True
            elif flop:
                state, inverse, body = flop.groups()
                fields = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", body))
                if len(cell.outputs) != 1:
                    raise ValueError(f"{name}: a flop with {len(cell.outputs)} outputs")
                pin, function = next(iter(cell.outputs.items()))
                if function == ("var", state):
                    polarity = 0
                elif function == ("var", inverse):
                    polarity = 1
                else:
                    raise ValueError(f"{name}: output {pin} is neither state variable")
                asynchronous = set()
                for field in ("clear", "preset"):
                    if field in fields:
                        asynchronous |= variables(parse_function(fields[field]))
                cell.register = {
                    "pin": pin,
                    "next": parse_function(fields["next_state"]),
                    "polarity": polarity,
                    "asynchronous": sorted(asynchronous),
                    "clock": sorted(variables(parse_function(fields["clocked_on"]))),
                }
            elif any(function is None for function in cell.outputs.values()):
                cell.opaque = True
            cells[name] = cell
    return cells


def library_files(lib_dir, macros):
    lib_dir = pathlib.Path(lib_dir)
    files = sorted(lib_dir.glob("asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")) + sorted(lib_dir.glob("asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*"))
    files = [path for path in files if "SRAM" not in path.name]
    if not files:
        raise SystemExit(f"no cell Liberty files in {lib_dir}")
    for line in pathlib.Path(macros).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and not line.startswith("#"):
            files.append(pathlib.Path(fields[2]))
    return files


# Structural Verilog

TOKEN = re.compile(r"\\(\S+)\s|(/\*.*?\*/)|(//[^\n]*)|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)", re.S)


def tokenize(text):
    for match in TOKEN.finditer(text):
        escaped, block, line, word, constant, number, symbol = match.groups()
        if block or line:
            continue
        if escaped is not None:
            yield ("id", escaped.replace("\\", ""))
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    """One flat module: ports, instances (type, {pin: [nets, msb first]}) and assigns."""

    def __init__(self, path):
        tokens = list(tokenize(pathlib.Path(path).read_text()))
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        position = 0

        def bits(name):
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]

        def expression():
            nonlocal position
            kind, value = tokens[position]
            if value == "{":
                position += 1
                result = []
                while tokens[position][1] != "}":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    result += expression()
                position += 1
                return result
            position += 1
            if kind == "const":
                return constant_bits(value)
            if kind == "num":
                return constant_bits(f"32'd{value}")
            if position < len(tokens) and tokens[position][1] == "[":
                msb = int(tokens[position + 1][1])
                if tokens[position + 2][1] == ":":
                    lsb = int(tokens[position + 3][1])
                    position += 5
                    step = -1 if msb >= lsb else 1
                    return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                position += 3
                return [f"{value}[{msb}]"]
            return bits(value)

        while position < len(tokens):
            kind, value = tokens[position]
            if value in ("module",):
                while tokens[position][1] != ";":
                    position += 1
                position += 1
            elif value in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if tokens[position][1] == "[":
                    width = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                while tokens[position][1] != ";":
                    if tokens[position][1] != ",":
                        name = tokens[position][1]
                        if width:
                            self.widths[name] = width
                        if value != "wire":
                            self.ports[name] = value
                    position += 1
                position += 1
            elif value == "assign":
                position += 1
                left = expression()
                position += 1
                right = expression()
                position += 1
                self.assigns += list(zip(left, right))
            elif value == "endmodule":
                position += 1
            elif kind == "id":
                cell_type = value
                name = tokens[position + 1][1]
                position += 3
                pins = {}
                while tokens[position][1] != ")":
                    if tokens[position][1] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1][1]
                    position += 3
                    pins[pin] = [] if tokens[position][1] == ")" else expression()
                    position += 1
                position += 2
                self.instances[name] = (cell_type, pins)
            else:
                raise ValueError(f"{path}: unexpected {value!r}")

    def port_bits(self, direction):
        result = []
        for name, kind in self.ports.items():
            if kind == direction:
                if name in self.widths:
                    msb, lsb = self.widths[name]
                    step = -1 if msb >= lsb else 1
                    result += [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
                else:
                    result.append(name)
        return result


class Graph:
    """Combinational view of a netlist.

    Sources are input ports, register states and macro outputs; targets are output ports,
    register next states (also their asynchronous pins) and macro inputs. Register states and
    next states are those of the register's output pin, so QN and Q flops compare by name."""

    def __init__(self, netlist, cells, held=None):
        self.netlist = netlist
        self.driver = {}
        self.sources = {}
        self.targets = {}
        self.loads = {}
        self.register_pin = {}
        held = held or {}
        alias = {}
        for left, right in netlist.assigns:
            alias[left] = right
        self.alias = alias

        for port in netlist.port_bits("input"):
            if port in held:
                self.driver[port] = ("const", held[port])
            else:
                self.sources[f"port:{port}"] = port
                self.driver[port] = ("source", f"port:{port}")
        for left, right in netlist.assigns:
            self.driver[left] = ("buf", right)
        for name, (cell_type, pins) in netlist.instances.items():
            cell = cells.get(cell_type)
            flat = {pin: nets[0] for pin, nets in pins.items() if len(nets) == 1}
            if cell is None or cell.opaque or (cell.register is None and len(flat) != sum(len(nets) for nets in pins.values())):
                if cell is None and not any(pins.values()):
                    continue
                if cell is None:
                    raise ValueError(f"{name}: no Liberty cell {cell_type}")
                outputs = set(cell.outputs)
                for pin, nets in pins.items():
                    for index, net in enumerate(nets):
                        key = f"macro:{name}/{pin}" + (f"[{len(nets) - 1 - index}]" if len(nets) > 1 else "")
                        if pin in outputs:
                            self.sources[key] = net
                            self.driver[net] = ("source", key)
                        else:
                            self.targets[key] = net
                continue
            if cell.register:
                register = cell.register
                net = flat.get(register["pin"])
                key = f"reg:{name}"
                self.sources[key] = net
                self.register_pin[name] = register["pin"]
                if net is not None:
                    self.driver[net] = ("source", key)
                used = {pin: flat.get(pin, "1'b0") for pin in variables(register["next"])}
                self.targets[key] = ("function", register["next"], used)
                for pin in register["asynchronous"]:
                    self.targets[f"{key}/{pin}"] = flat.get(pin, "1'b0")
                continue
            for pin, function in cell.outputs.items():
                if pin not in flat:
                    continue
                used = {variable: flat.get(variable, "1'b0") for variable in variables(function)}
                self.driver[flat[pin]] = ("function", function, used, name)
        for port in netlist.port_bits("output"):
            self.targets[f"port:{port}"] = port
        for net, entry in self.driver.items():
            for input_net in self.inputs_of(entry):
                self.loads.setdefault(input_net, []).append(net)

    def rename_registers(self, names):
        """Give registers other names: {old: new}, all at once."""
        keys = {f"reg:{old}": f"reg:{new}" for old, new in names.items()}
        sources = {}
        for key, net in self.sources.items():
            sources[keys.get(key, key)] = net
            if key in keys and net is not None:
                self.driver[net] = ("source", keys[key])
        self.sources = sources
        targets = {}
        for key, target in self.targets.items():
            base, _, pin = key.partition("/")
            if base in keys:
                key = keys[base] + (f"/{pin}" if pin else "")
            targets[key] = target
        self.targets = targets

    @staticmethod
    def inputs_of(entry):
        if entry[0] == "function":
            return list(entry[2].values())
        if entry[0] == "buf":
            return [entry[1]]
        return []

    def target_nets(self, key):
        target = self.targets[key]
        return list(target[2].values()) if isinstance(target, tuple) else [target]

    def cone(self, nets, stop=None):
        """Nets in the fan-in of nets, in topological order, and the sources reached."""
        order = []
        seen = set()
        sources = set()
        stack = [(net, False) for net in nets]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            entry = self.driver.get(net)
            if entry is None or entry[0] == "const":
                order.append(net)
                continue
            if entry[0] == "source":
                sources.add(entry[1])
                order.append(net)
                continue
            if stop is not None and net in stop:
                order.append(net)
                continue
            stack.append((net, True))
            for input_net in self.inputs_of(entry):
                if input_net not in seen:
                    stack.append((input_net, False))
        return order, sources

    def simulate(self, order, source_values, mask, values=None):
        """Bit-parallel values of the nets in order (a topological order)."""
        values = {} if values is None else values
        for net in order:
            if net in values:
                continue
            if net in ("1'b0", "1'b1"):
                values[net] = mask if net == "1'b1" else 0
                continue
            entry = self.driver.get(net)
            if entry is None:
                values[net] = 0
            elif entry[0] == "const":
                values[net] = mask if entry[1] else 0
            elif entry[0] == "source":
                values[net] = source_values[entry[1]]
            elif entry[0] == "buf":
                values[net] = values[entry[1]]
            else:
                values[net] = evaluate(entry[1], {pin: values[input_net] if input_net not in ("1'b0", "1'b1")
                                                  else (mask if input_net == "1'b1" else 0)
                                                  for pin, input_net in entry[2].items()}, mask)
        return values

    def target_value(self, key, values, mask):
        target = self.targets[key]
        if isinstance(target, tuple):
            return evaluate(target[1], {pin: values.get(net, mask if net == "1'b1" else 0)
                                        for pin, net in target[2].items()}, mask)
        if target in ("1'b0", "1'b1"):
            return mask if target == "1'b1" else 0
        return values[target]


def all_target_values(graph, values, mask):
    order = graph.cone([net for key in graph.targets for net in graph.target_nets(key)])[0]
    simulated = graph.simulate(order, values, mask)
    return {key: graph.target_value(key, simulated, mask) for key in graph.targets}


def pair_registers(reference, other, ignore=()):
    """Registers without a name of their own (a number from synthesis) paired across two netlists.

    Synthesis numbers a few flops that it adds after the renaming, and the numbers can differ. Every
    order of the unmatched ones is tried, and the one with the fewest differing targets is kept.
    Returns a renamed copy of other, the names given ({old: new}) and the differing targets."""
    import copy
    import itertools
    reference_only = sorted(key for key in set(reference.sources) - set(other.sources)
                            if not any(fnmatch(key, pattern) for pattern in ignore))
    other_only = sorted(key for key in set(other.sources) - set(reference.sources)
                        if not any(fnmatch(key, pattern) for pattern in ignore))
    if len(reference_only) != len(other_only) or len(reference_only) > 6 \
            or any(not key.startswith("reg:") for key in reference_only + other_only):
        raise SystemExit(f"registers or ports differ: {reference_only[:5]} against {other_only[:5]}")
    width = 4096
    mask = (1 << width) - 1
    values = random_sources(set(reference.sources) | set(other.sources), width, 1)
    reference_next = all_target_values(reference, values, mask)
    compared = [key for key in reference.targets if not any(fnmatch(key, pattern) for pattern in ignore)]
    best = None
    for order in itertools.permutations(reference_only):
        names = {old[4:]: new[4:] for old, new in zip(other_only, order)}
        renamed = copy.copy(other)
        renamed.driver = dict(other.driver)
        renamed.rename_registers(names)
        if any(key not in renamed.targets for key in compared):
            continue
        renamed_next = all_target_values(renamed, values, mask)
        differ = sorted(key for key in compared if reference_next[key] != renamed_next[key])
        if best is None or len(differ) < len(best[2]):
            best = (renamed, names, differ)
    if best is None:
        raise SystemExit("the two netlists differ in their registers")
    return best


def fnmatch(name, pattern):
    import fnmatch as matcher
    return matcher.fnmatchcase(name, pattern)


def random_sources(keys, width, seed):
    generator = random.Random(seed)
    return {key: generator.getrandbits(width) for key in sorted(keys)}


# BLIF for ABC

def blif_name(graph, net):
    entry = graph.driver.get(net)
    if entry is not None and entry[0] == "source":
        return entry[1]
    return f"n:{net}"


def truth_rows(function, pins):
    rows = []
    for minterm in range(1 << len(pins)):
        values = {pin: (minterm >> (len(pins) - 1 - position)) & 1 for position, pin in enumerate(pins)}
        if evaluate(function, values, 1):
            rows.append("".join(str(values[pin]) for pin in pins) + " 1")
    return rows


def write_blif(graph, targets, sources, path):
    """Targets of the graph as a combinational BLIF model over the named sources."""
    nets = [net for key in targets for net in graph.target_nets(key)]
    order, reached = graph.cone(nets)
    extra = sorted(reached - set(sources))
    if extra:
        raise ValueError(f"{path}: sources {extra[:5]} outside the list")
    lines = [".model cone", ".inputs " + " ".join(sources), ".outputs " + " ".join(f"next:{key}" for key in targets)]
    for net in order:
        entry = graph.driver.get(net)
        name = blif_name(graph, net)
        if net == "1'b1" or (entry is not None and entry[0] == "const" and entry[1]):
            lines += [f".names {name}", "1"]
        elif net == "1'b0" or entry is None or entry[0] == "const":
            lines.append(f".names {name}")
        elif entry[0] == "buf":
            lines += [f".names {blif_name(graph, entry[1])} {name}", "1 1"]
        elif entry[0] == "function":
            pins = sorted(entry[2])
            lines.append(".names " + " ".join(blif_name(graph, entry[2][pin]) for pin in pins) + f" {name}")
            lines += truth_rows(entry[1], pins)
    for key in targets:
        target = graph.targets[key]
        if isinstance(target, tuple):
            pins = sorted(target[2])
            lines.append(".names " + " ".join(blif_name(graph, target[2][pin]) for pin in pins) + f" next:{key}")
            lines += truth_rows(target[1], pins)
        else:
            lines += [f".names {blif_name(graph, target)} next:{key}", "1 1"]
    lines.append(".end")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def cone_sources(graph, targets):
    return graph.cone([net for key in targets for net in graph.target_nets(key)])[1]


def abc_cec(abc, first, second):
    """ABC's verdict on two BLIF models: ("equivalent", None), or ("differ", (output, {input: value})).
    Anything else (undecided, a crash) is an error."""
    import subprocess
    result = subprocess.run([abc, "-c", f"cec -T 900 -C 1000000 {first} {second}"], capture_output=True, text=True)
    text = result.stdout + result.stderr
    if result.returncode == 0 and "Networks are equivalent" in text:
        return "equivalent", None
    failed = re.search(r"Verification failed for at least \d+ outputs:\s+next:(\S+)", text)
    pattern = re.search(r"Input pattern:\s*([^\n]*)", text)
    if result.returncode == 0 and "NOT EQUIVALENT" in text and failed and pattern:
        values = dict(item.split("=") for item in pattern.group(1).split())
        return "differ", (failed.group(1), {key: int(value) for key, value in values.items()})
    tail = [line for line in text.splitlines() if not line.startswith("INPUT:")][-10:]
    raise SystemExit(f"ABC cec of {first} and {second} gave no verdict: " + " | ".join(tail))


def apply_patch(graph, gates, connections, kinds):
    """A copy of the graph with the patch's gates added and its pins reconnected."""
    import copy
    result = copy.copy(graph)
    result.driver = dict(graph.driver)
    result.targets = dict(graph.targets)
    outputs = {}
    for net, entry in graph.driver.items():
        if entry[0] == "function":
            outputs[entry[3]] = net
    for number, gate in enumerate(gates, 1):
        function = parse_function(kinds[gate["kind"]][3])
        result.driver[gate["output"]] = ("function", function, dict(gate["inputs"]), f"eco_gate_{number}")
    for connection in connections:
        key = f"reg:{connection['instance']}"
        if key in result.targets and isinstance(result.targets[key], tuple):
            kind, function, pins = result.targets[key]
            if connection["pin"] not in pins:
                raise ValueError(f"{connection['instance']} has no pin {connection['pin']}")
            result.targets[key] = (kind, function, dict(pins, **{connection["pin"]: connection["net"]}))
            continue
        net = outputs.get(connection["instance"])
        if net is None:
            raise ValueError(f"no cell {connection['instance']} to reconnect")
        kind, function, pins, name = result.driver[net]
        result.driver[net] = (kind, function, dict(pins, **{connection["pin"]: connection["net"]}), name)
    return result

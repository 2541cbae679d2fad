#!/usr/bin/env python3
"""Next state of every register, every output and every macro input of a layout's netlist against
a synthesized netlist, with registers matched by name (ABC's combinational equivalence)."""

import argparse
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist as nl  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="synthesized netlist")
    parser.add_argument("--netlist", required=True, help="netlist written from the layout")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--hold", default="scan_en=0", help="input ports held in functional mode")
    parser.add_argument("--ignore", nargs="*", default=["port:scan_out*", "reg:spare_*"],
                        help="targets and sources that the layout adds (scan, spare flops)")
    parser.add_argument("--work", required=True, help="folder for the BLIF models")
    arguments = parser.parse_args()

    started = time.time()
    held = {}
    for item in arguments.hold.split(","):
        if item:
            port, value = item.split("=")
            held[port] = int(value)
    cells = nl.read_liberty(nl.library_files(arguments.lib_dir, arguments.macros))
    reference = nl.Graph(nl.Netlist(arguments.reference), cells, held)
    layout = nl.Graph(nl.Netlist(arguments.netlist), cells, held)
    layout, names, differ = nl.pair_registers(reference, layout, arguments.ignore)
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "pairs.txt").write_text(" ".join(f"{layout_name}={reference_name}" for layout_name, reference_name in names.items()) + "\n")
    if names:
        print("metal_check: unnamed flops paired: " + ", ".join(f"{layout_name} is {reference_name}" for layout_name, reference_name in names.items()))

    compared = sorted(key for key in reference.targets if not any(nl.fnmatch(key, pattern) for pattern in arguments.ignore))
    missing = [key for key in compared if key not in layout.targets]
    extra = sorted(key for key in layout.targets if key not in reference.targets
                   and not any(nl.fnmatch(key, pattern) for pattern in arguments.ignore))
    if missing or extra:
        print(f"metal_check: FAIL, targets only in the reference: {missing[:10]}, only in the layout: {extra[:10]}")
        return 1
    sources = sorted(nl.cone_sources(reference, compared) | nl.cone_sources(layout, compared))
    foreign = [key for key in sources if any(nl.fnmatch(key, pattern) for pattern in arguments.ignore)]
    if foreign:
        print(f"metal_check: FAIL, compared logic reads {foreign[:10]}")
        return 1

    # Every differing target is listed: those that random patterns show, then each that ABC finds
    # among the rest, until the rest is proven equal
    differ = set(differ)
    for _ in range(50):
        rest = [key for key in compared if key not in differ]
        nl.write_blif(reference, rest, sources, work / "reference.blif")
        nl.write_blif(layout, rest, sources, work / "layout.blif")
        verdict, example = nl.abc_cec(arguments.abc, work / "reference.blif", work / "layout.blif")
        if verdict == "equivalent":
            break
        differ.add(example[0])
    else:
        differ.add("(more not searched)")
    if differ:
        print(f"metal_check: FAIL, {len(differ)} targets differ: {', '.join(sorted(differ))}")
        return 1
    print(f"metal_check: PASS, {len(compared)} targets ({sum(key.startswith('reg:') for key in compared)} register "
          f"next states and pins, the rest outputs and macro inputs) equal over {len(sources)} sources, "
          f"with {', '.join(f'{port}={value}' for port, value in held.items())}, in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

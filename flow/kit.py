#!/usr/bin/env python3
"""SRAM list of the installed memory release, and the build's guard against the withdrawn shape."""

import argparse
import os
import pathlib
import sys

# Spelled in parts so that this file passes its own scan
WITHDRAWN = "fakeram_" + "x".join(("256", "128"))
SHAPE = WITHDRAWN.removeprefix("fakeram_").encode()

REPOSITORY_PARTS = ("rtl", "tb", "flow", "constraints", "signoff", "Makefile")


def release_macros(platform):
    lefs = {path.stem: path for path in (platform / "lef").glob("fakeram*.lef")}
    lib_dir = pathlib.Path(os.environ.get("LIB_DIR", platform / "lib" / "NLDM"))
    libs = {path.stem: path for path in lib_dir.glob("fakeram*.lib")}
    names = sorted(set(lefs) & set(libs))
    if WITHDRAWN not in names:
        print(f"kit: note that {WITHDRAWN} is not installed", file=sys.stderr)
    return [(name, lefs[name], libs[name]) for name in names if name != WITHDRAWN]


def files_under(root, parts):
    for part in parts:
        path = root / part
        if path.is_file():
            yield path
        elif path.is_dir():
            yield from sorted(item for item in path.rglob("*") if item.is_file())


def references(path):
    found = []
    with open(path, "rb") as stream:
        for number, line in enumerate(stream, 1):
            if SHAPE in line.lower():
                found.append(number)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    parser.add_argument("--out", type=pathlib.Path, help="macro list to write")
    parser.add_argument("--check", nargs="*", type=pathlib.Path, default=[],
                        help="built netlists, DEF, GDS or databases to scan as well")
    args = parser.parse_args()

    scanned = list(files_under(args.root, REPOSITORY_PARTS)) + args.check
    missing = [path for path in args.check if not path.is_file()]
    for path in missing:
        print(f"kit: {path} does not exist", file=sys.stderr)

    bad = 0
    for path in scanned:
        if path in missing:
            continue
        lines = references(path)
        if lines:
            bad += 1
            shown = ", ".join(str(number) for number in lines[:5])
            print(f"kit: {path} references the withdrawn {WITHDRAWN} (line {shown})", file=sys.stderr)
    if bad or missing:
        print(f"kit: FAIL, {bad} file(s) reference the withdrawn shape", file=sys.stderr)
        return 1

    if args.out:
        macros = release_macros(args.platform)
        args.out.parent.mkdir(parents=True, exist_ok=True)
        with open(args.out, "w") as stream:
            stream.write("# Written by flow/kit.py from the installed platform: name, LEF, Liberty\n")
            for name, lef, lib in macros:
                stream.write(f"{name} {lef} {lib}\n")
        print(f"kit: {len(macros)} macros written to {args.out}")
    print(f"kit: {len(scanned)} files scanned, none references the withdrawn shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())

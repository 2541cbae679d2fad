#!/usr/bin/env python3
"""Structure names of a GDS, held against the withdrawn SRAM shape; run with KLayout's Python."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from kit import SHAPE, WITHDRAWN  # noqa: E402


def main():
    if len(sys.argv) != 2:
        print("usage: withdrawn_gds.py GDS", file=sys.stderr)
        return 2
    path = pathlib.Path(sys.argv[1])
    if not path.is_file():
        print(f"withdrawn_gds: FAIL, {path} does not exist", file=sys.stderr)
        return 1

    import klayout.db

    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        print(f"withdrawn_gds: FAIL, {path} cannot be read: {error}", file=sys.stderr)
        return 1

    # A reference to a missing structure still comes back as a cell of that name
    names = [cell.name for cell in layout.each_cell()]
    if not names:
        print(f"withdrawn_gds: FAIL, {path} has no structures", file=sys.stderr)
        return 1
    bad = [name for name in names if SHAPE.decode() in name.lower()]
    srams = sorted({name for name in names if name.lower().startswith("fakeram")})
    for name in bad:
        placed = sum(1 for _ in layout.cell(name).each_parent_inst())
        print(f"withdrawn_gds: {path} has structure {name} ({placed} references)", file=sys.stderr)
    if bad:
        print(f"withdrawn_gds: FAIL, {path} contains the withdrawn {WITHDRAWN}", file=sys.stderr)
        return 1
    print(f"withdrawn_gds: PASS, {len(names)} structures in {path}, SRAMs {', '.join(srams) or 'none'}, "
          f"no {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

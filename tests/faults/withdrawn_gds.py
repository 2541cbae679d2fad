#!/usr/bin/env python3
"""Deliberate test bug: the final GDS takes the withdrawn SRAM shape's structure; run with KLayout's Python."""

import klayout.db

WITHDRAWN = "fakeram_" + "x".join(("256", "128"))
PATH = "build/final/rime_acq.gds"

layout = klayout.db.Layout()
layout.read(PATH)
cell = layout.cell("fakeram_256x64")
if cell is None:
    raise SystemExit(f"{PATH}: no fakeram_256x64 structure")
cell.name = WITHDRAWN
layout.write(PATH)
print(f"{PATH}: structure fakeram_256x64 renamed {WITHDRAWN}")

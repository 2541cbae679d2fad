#!/usr/bin/env python3
"""Deliberate test bug: the final netlist instantiates the withdrawn SRAM shape for one snapshot bank."""

import pathlib
import re

WITHDRAWN = "fakeram_" + "x".join(("256", "128"))

path = pathlib.Path("build/final/rime_acq.v")
text, count = re.subn(r"\bfakeram_256x64\b", WITHDRAWN, path.read_text(), count=1)
if count != 1:
    raise SystemExit(f"{path}: no fakeram_256x64 instance")
path.write_text(text)
print(f"{path}: one fakeram_256x64 instance now names {WITHDRAWN}")

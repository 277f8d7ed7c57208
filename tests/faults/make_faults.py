#!/usr/bin/env python3
"""Write the macro clock gate faults that sign-off plants (python3 tests/faults/make_faults.py)."""
import difflib
from pathlib import Path

SOURCE = Path("rtl/tnr_buffers.sv")
MACROS = {"EVEN": "win_even", "ODD": "win_odd", "CHROMA": "win_chroma", "CUR": "cur"}
KINDS = {
    "closed": ("1'b0", "the gate enable held low"),
    "no_read": ("write_now[{macro}]", "the read term dropped from the gate enable"),
    "no_write": ("read_now[{macro}]", "the write term dropped from the gate enable"),
}

lines = SOURCE.read_text().splitlines(keepends=True)
for macro, name in MACROS.items():
    line = f"    .clock_enable (macro_request[{macro}]),\n"
    if lines.count(line) != 1:
        raise SystemExit(f"{SOURCE}: no single gate enable of u_{name}")
    for kind, (enable, text) in KINDS.items():
        changed = [f"    .clock_enable ({enable.format(macro=macro)}),\n" if entry == line else entry
                   for entry in lines]
        diff = "".join(difflib.unified_diff(lines, changed, f"a/{SOURCE}", f"b/{SOURCE}"))
        header = (f"deliberate test bug: u_{name}'s clock gate with {text}, so the macro\n"
                  f"misses accesses while its chip enable is high. Written by tests/faults/make_faults.py.\n")
        Path(f"tests/faults/{name}_{kind}.patch").write_text(header + diff)

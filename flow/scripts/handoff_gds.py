#!/usr/bin/env python3
"""Calabar-ORS GDS fill check"""

import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: handoff_gds.py GDS FILL_REPORT")
    gds, report = sys.argv[1:]

    # read the database's fill figures
    text = open(report).read()
    fillers = re.search(r"^Fillers: (\d+) of", text, re.M)
    gaps = re.search(r"^Rows with a gap: (\d+),", text, re.M)
    if not fillers or not gaps:
        fail(f"no filler count or row gaps in {report}")
    if int(gaps.group(1)):
        fail(f"{gaps.group(1)} rows of the database are not filled, see {report}")

    # count the fillers placed in the GDS
    print(f"handoff: reading {gds}")
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "calabar_ors":
        fail(f"{gds} has top cells {[cell.name for cell in tops]}, not calabar_ors alone")
    placed = 0
    for instance in tops[0].each_inst():
        if instance.cell.name.startswith("FILLER"):
            placed += 1
    if placed != int(fillers.group(1)):
        fail(f"{gds} places {placed} fillers and the database {fillers.group(1)}: stream the GDS again")

    # note the metal fill
    # Metal fill would be drawn on a datatype of its own beside the wires.
    datatypes = sorted({(info.layer, info.datatype) for info in layout.layer_infos()})
    print(f"handoff: {gds}: {placed} fillers, as in the database; every row filled")
    print(f"handoff: layers and datatypes in the GDS: {' '.join(f'{layer}/{datatype}' for layer, datatype in datatypes)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Merge extracted and estimated parasitics into one SPEF.

Usage: spef_merge.py EXTRACTED ESTIMATED NETS OUT

EXTRACTED is the routed design's extraction, ESTIMATED the resizer's
placement estimate of the changed netlist (estimate_parasitics -spef_file),
and NETS lists one net a line, as the database names them. Each listed net
takes its estimated parasitics; every other net keeps its extracted ones.
The output has the extracted file's header, units and name map, and the
estimated nets are written by name in those units.

The merge stops with an error if a listed net is missing from the estimate,
if a unit line can't be read, or if an estimated block isn't closed.
"""

import re
import sys

SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    """Compare names without SPEF escapes, which the two writers place differently."""
    return name.replace("\\", "")


def unit(line):
    parts = line.split()
    if len(parts) != 3 or parts[2] not in SCALE:
        sys.exit(f"spef_merge: unreadable unit line: {line.strip()}")
    return float(parts[1]) * SCALE[parts[2]]


def read_units(path):
    units = {}
    with open(path) as f:
        for line in f:
            if line.startswith("*C_UNIT"):
                units["C"] = unit(line)
            elif line.startswith("*R_UNIT"):
                units["R"] = unit(line)
            elif line.startswith("*D_NET"):
                break
    if set(units) != {"C", "R"}:
        sys.exit(f"spef_merge: {path} has no C_UNIT or R_UNIT line")
    return units


def estimated_blocks(path, wanted, cscale, rscale):
    """Return the estimated D_NET blocks of the wanted nets, in the output's units."""
    blocks = {}
    block = None
    section = None
    with open(path) as f:
        for line in f:
            if line.startswith("*D_NET"):
                _, name, total = line.split()
                if plain(name) in wanted:
                    block = [f"*D_NET {name} {float(total) * cscale:.6g}\n"]
                    section = None
                    current = plain(name)
                continue
            if block is None:
                continue
            if line.startswith("*END"):
                block.append(line)
                blocks[current] = "".join(block) + "\n"
                block = None
                continue
            if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                section = line.strip()
                block.append(line)
                continue
            parts = line.split()
            if section in ("*CAP", "*RES") and len(parts) >= 3:
                scale = cscale if section == "*CAP" else rscale
                parts[-1] = f"{float(parts[-1]) * scale:.6g}"
                block.append(" ".join(parts) + "\n")
            else:
                block.append(line)
    if block is not None:
        sys.exit(f"spef_merge: the estimate's block of {current} has no *END")
    return blocks


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    extracted, estimated, nets_path, out_path = sys.argv[1:]
    with open(nets_path) as f:
        wanted = {plain(line.strip()) for line in f if line.strip()}
    ext_units = read_units(extracted)
    est_units = read_units(estimated)
    cscale = est_units["C"] / ext_units["C"]
    rscale = est_units["R"] / ext_units["R"]
    blocks = estimated_blocks(estimated, wanted, cscale, rscale)
    missing = wanted - set(blocks)
    if missing:
        sys.exit(f"spef_merge: {len(missing)} listed nets are not in the estimate, "
                 f"such as {sorted(missing)[0]}")

    names = {}
    kept = dropped = 0
    skip = False
    in_map = False
    index = re.compile(r"^\*(\d+)\s+(\S+)")
    with open(extracted) as f, open(out_path, "w") as out:
        for line in f:
            if line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                name = names.get(key, plain(key))
                skip = name in wanted
                if skip:
                    dropped += 1
                else:
                    kept += 1
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                match = index.match(line)
                if match:
                    names["*" + match.group(1)] = plain(match.group(2))
                elif line.startswith("*"):
                    in_map = False
            if not skip:
                out.write(line)
            elif line.startswith("*END"):
                skip = False
        for block in blocks.values():
            out.write(block)
    print(f"spef_merge: {kept} extracted nets kept, {dropped} replaced, "
          f"{len(blocks)} estimated nets written")


if __name__ == "__main__":
    main()

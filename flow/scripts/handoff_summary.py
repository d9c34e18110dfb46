#!/usr/bin/env python3
"""Calabar-ORS hand-off summary"""

import argparse
import re
import sys
from pathlib import Path

# The SDC's output load, at which clock-to-output delays are quoted (fF).
OUTPUT_LOAD = 4.0


def fail(message):
    print(f"handoff: {message}")
    sys.exit(1)


def interpolate(index, values, point):
    """Return a one-dimensional table's value at point, extrapolated linearly at the ends."""
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            span = index[low + 1] - index[low]
            return values[low] + (values[low + 1] - values[low]) * (point - index[low]) / span
    return values[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip().strip('"')) if value]


def read_model(path):
    """Return the model's clock-to-output delays, input constraints and clock insertion delays."""
    text = path.read_text()
    outputs = {}
    constraints = {}
    insertion = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for arc in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", arc).group(1)
            related = re.search(r'related_pin : "([^"]+)";', arc)
            clock = related.group(1) if related else pin
            if kind in ("rising_edge", "falling_edge"):
                for table in ("cell_rise", "cell_fall"):
                    found = re.search(table + r"\(\w+\) \{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\)", arc)
                    if not found:
                        continue
                    delay = interpolate(numbers(found.group(1)), numbers(found.group(2)), OUTPUT_LOAD)
                    outputs.setdefault(clock, []).append((delay, pin))
            elif kind.startswith(("setup", "hold")):
                for table in ("rise_constraint", "fall_constraint"):
                    found = re.search(table + r"\(\w+\) \{.*?values\(([^)]*)\)", arc, re.S)
                    if found:
                        worst = max(numbers(found.group(1).replace('"', " ")))
                        key = (kind.split("_")[0], clock)
                        constraints.setdefault(key, []).append((worst, pin))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in ("cell_rise", "cell_fall"):
                    found = re.search(table + r"\(\w+\) \{.*?values\(([^)]*)\)", arc, re.S)
                    if found:
                        insertion.setdefault((pin, kind[:3]), []).extend(numbers(found.group(1).replace('"', " ")))
    if not outputs:
        fail(f"no clock-to-output arc in {path}")
    return outputs, constraints, insertion


def read_timing(path):
    """Return the summary lines and the worst path's ends and slack of a timing report."""
    text = path.read_text()
    summary = re.search(r"^\S+ \S+ (setup|hold): WNS .*$", text, re.M)
    macros = re.search(r"^Port paths at the \d+ macros: (.*)$", text, re.M)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = re.search(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not (summary and macros and start and end and slack):
        fail(f"{path} has no summary or worst path")
    return summary.group(0), macros.group(1), start.group(1), end.group(1), slack.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--timing", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = []

    # summarize the timing reports
    lines.append("Worst path of each report (ps)")
    for name in arguments.timing:
        summary, macros, start, end, slack = read_timing(Path(name))
        lines.append(f"  {summary}")
        lines.append(f"    worst {slack} from {start} to {end}")
        lines.append(f"    port paths at the macros: {macros}")
    lines.append("")

    # summarize the models
    for name in arguments.models:
        outputs, constraints, insertion = read_model(Path(name))
        lines.append(f"{Path(name).name} (ps, outputs at {OUTPUT_LOAD:g} fF)")
        for clock, delays in sorted(outputs.items()):
            low = min(delays)
            high = max(delays)
            lines.append(f"  {clock} to output: {low[0]:.1f} ({low[1]}) to {high[0]:.1f} ({high[1]})")
        for (kind, clock), values in sorted(constraints.items()):
            high = max(values)
            lines.append(f"  {kind} to {clock}: worst {high[0]:.1f} ({high[1]}), {len(values) // 2} arcs")
        for (pin, side), values in sorted(insertion.items()):
            lines.append(f"  {pin} insertion, {side}: {min(values):.1f} to {max(values):.1f}")
        lines.append("")

    Path(arguments.output).write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"handoff: wrote {arguments.output}")


if __name__ == "__main__":
    main()

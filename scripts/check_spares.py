#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

from check_floorplan import def_units, read_lefs, sections, statements, unescape

SPARE = re.compile(r"^spare_(g\d+)_([a-z0-9]+)$")
PHYSICAL = ("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap",
            "sky130_ef_sc_hd__decap")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}


# Cells as (master, status, x, y, orient), and each cell's pins with their nets
def read_def(path):
    parts = sections(path)
    units = def_units(parts)
    cells = {}
    for words in statements(parts.get("COMPONENTS", "")):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                cells[unescape(words[0])] = (words[1], word, int(words[index + 2]) / units,
                                             int(words[index + 3]) / units, words[index + 5])
                break
    pins = defaultdict(list)
    for statement in parts.get("NETS", "").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net = unescape(match.group(1))
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
            pins[unescape(inst)].append((pin, net))
    return cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", default="", help="spares that a metal change has joined to logic, comma-separated")
    parser.add_argument("--reach", type=float, default=115.0)
    parser.add_argument("--min-groups", type=int, default=50)
    args = parser.parse_args()

    masters, _ = read_lefs(args.lef)
    sizes = {name: master["size"] for name, master in masters.items()}
    placed, _ = read_def(args.placed)
    final, pins = read_def(args.final)
    used = {name for name in args.used.split(",") if name}
    failures = []

    spares = {name: cell for name, cell in placed.items() if SPARE.match(name)}
    groups = defaultdict(list)
    for name in spares:
        groups[SPARE.match(name).group(1)].append(name)
    if len(groups) < args.min_groups:
        failures.append(f"{len(groups)} spare groups, fewer than {args.min_groups}")

    # Kept as placed
    for name, cell in sorted(spares.items()):
        if name not in final:
            failures.append(f"{name} removed")
        elif final[name][0] != cell[0]:
            failures.append(f"{name} resized from {cell[0]} to {final[name][0]}")
        elif final[name][2:] != cell[2:]:
            failures.append(f"{name} moved")
        elif cell[1] != "FIXED" or final[name][1] != "FIXED":
            failures.append(f"{name} not fixed")
    for name in final:
        if SPARE.match(name) and name not in spares:
            failures.append(f"{name} is in the final design only")

    # Ties and open outputs
    for name in sorted(spares):
        group, kind = SPARE.match(name).groups()
        if kind == "tie" or name in used or name not in final:
            continue
        for pin, net in pins.get(name, []):
            if pin in OUTPUT_PINS:
                failures.append(f"{name}/{pin} drives {net}")
            elif kind.startswith("diode"):
                failures.append(f"{name}/{pin} joins {net}")
            elif net != f"spare_{group}_tie_low":
                failures.append(f"{name}/{pin} on {net}, not its group's tie")

    # Size with and without spares
    def area(names):
        return sum(sizes[final[n][0]][0] * sizes[final[n][0]][1] for n in names)
    logic = [n for n, c in final.items() if not c[0].startswith(PHYSICAL) and c[0] in sizes
             and not c[0].startswith("sky130_sram")]
    without = [n for n in logic if not SPARE.match(n)]
    print(f"cells {len(logic)} with spares, {len(without)} without")
    print(f"cell area {area(logic):.0f} um2 with spares, {area(without):.0f} um2 without "
          f"(spares {area(logic) - area(without):.0f} um2)")

    # Groups, pitch and reach
    centres = {}
    for group, names in groups.items():
        xs = [spares[n][2] + sizes[spares[n][0]][0] / 2 for n in names]
        ys = [spares[n][3] + sizes[spares[n][0]][1] / 2 for n in names]
        centres[group] = (sum(xs) / len(xs), sum(ys) / len(ys))
    flops = sum(1 for names in groups.values() if any(n.endswith("_flop") for n in names))
    nearest = []
    for group, (x, y) in centres.items():
        others = [math.hypot(x - u, y - v) for g, (u, v) in centres.items() if g != group]
        nearest.append(min(others))
    nearest.sort()
    print(f"groups {len(groups)}, {flops} with a scan flop; distance to the nearest group "
          f"{nearest[0]:.0f} to {nearest[-1]:.0f} um, median {nearest[len(nearest) // 2]:.0f} um")
    points = list(centres.values())
    reach = []
    for name in without:
        master, _, x, y, _ = final[name]
        reach.append(min(math.hypot(x - u, y - v) for u, v in points))
    within = sum(1 for d in reach if d <= args.reach)
    print(f"logic cells within {args.reach:.0f} um of a group: {within} of {len(reach)} "
          f"({100.0 * within / len(reach):.1f}%), farthest {max(reach):.0f} um")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS  {len(spares)} spare cells in {len(groups)} groups kept as placed")


if __name__ == "__main__":
    main()

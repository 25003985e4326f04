#!/usr/bin/env python3
"""List the router's li1-to-met1 vias whose contact cut overlaps a cell's own contact.

A sky130hd cell may carry a contact (mcon) that its LEF does not give, such
as the one that joins the li1 and met1 parts of the SET_B pin of
sky130_fd_sc_hd__sdfstp_1, so the router does not see it. A routed via whose
cut overlaps such a contact without matching it merges with it in the GDS
into one cut longer than the kit's 0.17 um (rule ct.1_b). This script reads
a routed DEF, the LEFs (cell sizes and via cuts) and the cells' GDS (their
contacts), and prints one line for each such via: the net, the via's point in
database units, the cell and its master. It fails on a file that it cannot
read.
"""

import argparse
import bisect
import sys
from collections import defaultdict


def read_gds_cuts(path, masters):
    """Contact boxes of each named cell of a GDS library, in microns."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    layer = layout.find_layer(67, 44)
    if layer is None:
        sys.exit(f'{path}: no mcon layer (67/44)')
    cuts = {}
    for master in masters:
        cell = layout.cell(master)
        if cell is None:
            continue
        region = db.Region(cell.begin_shapes_rec(layer)).merged()
        cuts[master] = [(box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
                        for box in (polygon.bbox() for polygon in region.each())]
    return cuts


def read_lefs(paths):
    """Cut boxes on mcon of each macro, its size, and the mcon cut boxes of each via."""
    macro_cuts = defaultdict(list)
    sizes = {}
    via_cuts = {}
    for path in paths:
        macro = via = None
        layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro, via, layer = words[1], None, None
                elif words[0] == 'VIA' and len(words) > 1 and macro is None:
                    via, layer = words[1], None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro, layer = None, None
                elif words[0] == 'END' and len(words) > 1 and words[1] == via:
                    via, layer = None, None
                elif words[0] == 'SIZE' and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'LAYER':
                    layer = words[1]
                elif words[0] == 'RECT' and layer == 'mcon':
                    box = tuple(float(value) for value in words[1:5])
                    if macro:
                        macro_cuts[macro].append(box)
                    elif via:
                        via_cuts.setdefault(via, []).append(box)
    return macro_cuts, sizes, via_cuts


def transform(box, x, y, orient, size):
    """A master's box placed at (x, y) um in one of the row orientations."""
    width, height = size
    x0, y0, x1, y1 = box
    if orient == 'N':
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == 'FS':
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == 'S':
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    if orient == 'FN':
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    raise ValueError(f'orientation {orient}')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--gds', required=True, help="the cells' GDS library")
    args = parser.parse_args()

    lef_cuts, sizes, via_cuts = read_lefs(args.lef)
    if not via_cuts:
        sys.exit('no via with an mcon cut in the LEFs')
    macro_cuts = read_gds_cuts(args.gds, [name for name in sizes if name.startswith('sky130_fd_sc_hd__')])
    if not macro_cuts:
        sys.exit(f'{args.gds}: holds none of the cells of the LEFs')

    units = None
    cells = defaultdict(list)
    vias = []
    section = None
    net = None
    statement = []
    with open(args.def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == 'UNITS':
                    units = int(words[3])
                elif words[0] in ('COMPONENTS', 'NETS') and len(words) > 2:
                    section = words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if words[-1] != ';':
                continue
            if section == 'COMPONENTS':
                name, master = statement[1], statement[2]
                if master in macro_cuts and master in sizes:
                    at = [index for index, word in enumerate(statement) if word in ('PLACED', 'FIXED')]
                    if not at:
                        sys.exit(f'component {name} is not placed')
                    index = at[0]
                    x, y = int(statement[index + 2]) / units, int(statement[index + 3]) / units
                    cells[round(y, 2)].append((x, name, master, statement[index + 5]))
            else:
                net = statement[1]
                x = y = None
                routed = False
                skip_group = False
                layer_next = False
                index = 0
                while index < len(statement):
                    word = statement[index]
                    if word in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD'):
                        routed = True
                        layer_next = True
                    elif not routed or word == '+' and statement[index + 1] not in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                        if routed:
                            routed = False
                    elif layer_next:
                        layer_next = False
                    elif word == 'RECT':
                        index = statement.index(')', index)
                    elif word == '(':
                        new_x, new_y = statement[index + 1], statement[index + 2]
                        x = x if new_x == '*' else int(new_x)
                        y = y if new_y == '*' else int(new_y)
                        index = statement.index(')', index)
                    elif word in via_cuts and x is not None:
                        vias.append((net, x, y, word))
                    index += 1
            statement = []
    if units is None:
        sys.exit('no UNITS in the DEF')

    row_ys = sorted(cells)
    widest = max(size[0] for size in sizes.values())
    for row in cells.values():
        row.sort()
    starts = {row_y: [cell[0] for cell in cells[row_y]] for row_y in row_ys}
    found = 0
    for net, x, y, via in vias:
        ux, uy = x / units, y / units
        cut_boxes = [(ux + a, uy + b, ux + c, uy + d) for a, b, c, d in via_cuts[via]]
        low = bisect.bisect_left(row_ys, uy - 2.73)
        for row_y in row_ys[low:]:
            if row_y > uy + 0.01:
                break
            first = bisect.bisect_left(starts[row_y], ux - widest - 0.2)
            last = bisect.bisect_right(starts[row_y], ux + 0.2)
            for cell_x, name, master, orient in cells[row_y][first:last]:
                width = sizes[master][0]
                if cell_x > ux + 0.2 or cell_x + width < ux - 0.2:
                    continue
                for box in macro_cuts[master]:
                    placed = transform(box, cell_x, row_y, orient, sizes[master])
                    for cut in cut_boxes:
                        overlap_x = min(placed[2], cut[2]) - max(placed[0], cut[0])
                        overlap_y = min(placed[3], cut[3]) - max(placed[1], cut[1])
                        same = all(abs(a - b) < 0.0005 for a, b in zip(placed, cut))
                        if overlap_x > 0.0005 and overlap_y > 0.0005 and not same:
                            print(f'{net} {x} {y} {name} {master}')
                            found += 1
    print(f'mcon overlaps: {found} of {len(vias)} vias', file=sys.stderr)
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SRAM = 'sky130_sram_2kbyte_1rw1r_32x512_8'
KEEPOUT_LAYERS = {'li1', 'met1', 'met2', 'met3', 'met4'}
LAYER_ORDER = ['li1', 'met1', 'met2', 'met3', 'met4', 'met5']
HALO = 10.0
SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MET5_PITCH = 27.2

# BANK FIELD
# Columns from the west: DEF orientation, nominal x, banks from the south.
BANK_COLUMNS = [
    ('E', 40.02, (0, 1)),
    ('W', 496.34, (3, 4)),
    ('E', 952.66, (9, 2)),
    ('W', 1408.98, (6, 5)),
    ('E', 1865.30, (10, 11)),
    ('W', 2321.62, (7, 8)),
]
ROWS_Y = (29.92, 737.12)
# Vertical channels 0 to 6 from the west, planned width in um.
CHANNEL_WIDTH = 40.0
CHANNEL_TOLERANCE = 6.0

# PINS
WEST = ('fkey_', 'fres_', 'prx_', 'ptx_')
EAST = ('tdm_',)
SOUTH = ('apb_', 'rst_n', 'presetn', 'pclk', 'scan_en', 'test_mode', 'scan_in', 'scan_out')
CLOCK_BELOW_KEEPOUT = 20.0

BUFFERS = re.compile(r'sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)\w*')


class Report:
    def __init__(self, pending, prefix='check_floorplan'):
        self.failures = 0
        self.pending = pending
        self.prefix = prefix

    def check(self, name, passed, detail):
        # A listed miss is reported as open, and a listed check that passes is a stale row
        listed = f'{self.prefix}.{name}' in self.pending
        if passed and listed:
            print(f'FAIL  {name}: passes but is still listed as pending: {detail}')
            self.failures += 1
        elif listed:
            print(f'OPEN  {name}: {detail}')
        else:
            print(f'{"PASS" if passed else "FAIL"}  {name}: {detail}')
            if not passed:
                self.failures += 1


def read_pending(path):
    keys = set()
    if path:
        with open(path) as text:
            for line in text:
                words = line.split()
                if words and not words[0].startswith('#'):
                    keys.add(words[0])
    return keys


def read_config(paths):
    # A later file overrides an earlier one, as make includes do.
    settings = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                found = re.match(r'\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$', line)
                if found:
                    settings[found.group(1)] = found.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    vias = {}
    for path in paths:
        name = None
        via = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    name = words[1]
                    masters[name] = {'class': '', 'size': (0.0, 0.0), 'pins': set()}
                elif words[0] == 'VIA' and len(words) >= 2 and name is None:
                    via = words[1]
                    vias[via] = set()
                elif via and words[0] == 'LAYER':
                    vias[via].add(words[1])
                elif via and words[0] == 'END' and len(words) > 1 and words[1] == via:
                    via = None
                elif name and words[0] == 'CLASS':
                    masters[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
                elif name and words[0] == 'SIZE':
                    masters[name]['size'] = (float(words[1]), float(words[3]))
                elif name and words[0] == 'PIN':
                    masters[name]['pins'].add(words[1])
                elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
                    name = None
    return masters, vias


def sections(path):
    found = {}
    current = None
    lines = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS', 'VIAS', 'BLOCKAGES') and len(words) > 1:
                    current = words[0]
                    lines = []
                else:
                    found.setdefault('HEADER', []).append(line)
            elif words[0] == 'END' and len(words) > 1 and words[1] == current:
                found[current] = ' '.join(lines)
                current = None
            else:
                lines.append(line.strip())
    return found


def def_units(parts):
    header = ' '.join(parts.get('HEADER', []))
    return int(re.search(r'UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', header).group(1))


def die_area(parts, units):
    header = ' '.join(parts.get('HEADER', []))
    found = re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', header)
    return tuple(int(value) / units for value in found.groups())


def frozen_items(parts, units):
    """Macro places, blockages and signal pins of a DEF, for comparison with another."""
    macros = {}
    for words in statements(parts.get('COMPONENTS', '')):
        if words[1] == SRAM:
            placed = [index for index, word in enumerate(words) if word in ('PLACED', 'FIXED')]
            at = placed[0] if placed else None
            macros[unescape(words[0])] = (tuple(words[at:at + 6]) if at is not None else None)
    blockages = sorted(' '.join(words) for words in statements(parts.get('BLOCKAGES', '')))
    pins = {}
    for words in statements(parts.get('PINS', '')):
        text = ' '.join(words)
        if not re.search(r'\+\s*SPECIAL', text) and not re.search(r'USE\s+(POWER|GROUND)', text):
            # A pin fixed in place counts as the same as a placed one.
            shape = re.sub(r'^.*?(\+\s*(PORT|LAYER))', r'\1', text)
            pins[unescape(words[0])] = re.sub(r'\bFIXED\b', 'PLACED', shape)
    return macros, blockages, pins


def statements(text):
    for statement in text.split(';'):
        statement = statement.strip()
        if statement.startswith('-'):
            yield statement[1:].split()


def unescape(name):
    return name.replace('\\', '')


def box_of(x, y, orient, size):
    width, height = size
    if orient in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if any(box[0] <= middle[0] <= box[2] and box[1] <= middle[1] <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def wire_shapes(text, units):
    """Yield (net, layer, box or None, via name, point) for each wire and via of a net section."""
    for words in statements(text):
        net = unescape(words[0])
        layer = None
        width = 0.0
        previous = None
        index = 1
        while index < len(words):
            word = words[index]
            if word in ('ROUTED', 'NEW', 'FIXED', 'COVER', 'NOSHIELD'):
                layer = words[index + 1]
                index += 2
                width = 0.0
                previous = None
                if index < len(words) and re.fullmatch(r'\d+', words[index]):
                    width = int(words[index]) / units
                    index += 1
                continue
            if word == '(' and layer:
                closing = words.index(')', index)
                values = words[index + 1:closing]
                x = previous[0] if values[0] == '*' else int(values[0]) / units
                y = previous[1] if values[1] == '*' else int(values[1]) / units
                if previous is not None:
                    half = width / 2
                    box = (min(previous[0], x) - half, min(previous[1], y) - half,
                           max(previous[0], x) + half, max(previous[1], y) + half)
                    yield net, layer, box, None, None
                previous = (x, y)
                index = closing + 1
                continue
            if word == 'RECT' and layer:
                values = [int(value) / units for value in words[index + 2:index + 6]]
                if previous is not None:
                    yield net, layer, (previous[0] + values[0], previous[1] + values[1],
                                       previous[0] + values[2], previous[1] + values[3]), None, None
                index += 7
                continue
            if layer and previous is not None and word not in ('+', 'SHAPE', 'STYLE', 'MASK', 'VIRTUAL') \
                    and not word.isupper() and not re.fullmatch(r'-?\d+', word):
                yield net, layer, None, word, previous
            index += 1


def main():
    parser = argparse.ArgumentParser(description='Hold a placed DEF and the flow settings to the floorplan and scan targets.')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--config', action='append', required=True, help='flow settings; later files override')
    parser.add_argument('--base', help='DEF of the base revision, whose banks, keep-out, outline and pins must recur')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--utilization', type=float, default=53.0, help='target in percent')
    parser.add_argument('--tolerance', type=float, default=3.0, help='allowed distance from the target, in points')
    parser.add_argument('--pending', help='list of open items; its PREFIX.NAME rows are reported as open')
    parser.add_argument('--name', default='check_floorplan', help='key prefix of the items, as the pending list names them')
    args = parser.parse_args()

    report = Report(read_pending(args.pending), args.name)
    settings = read_config(args.config)
    masters, lef_vias = read_lefs(args.lef)
    parts = sections(args.def_file)
    units = def_units(parts)
    die = die_area(parts, units)
    keepout = tuple(float(value) for value in settings['PWB_KEEPOUT'].split())
    halo = [float(value) for value in settings.get('MACRO_PLACE_HALO', '10 10').split()]
    chain_count = int(settings.get('PWB_SCAN_CHAINS', '0'))

    # SETTINGS
    report.check('die', die == tuple(float(value) for value in settings['DIE_AREA'].split()),
                 f'DEF {die}, flow {settings["DIE_AREA"]}')
    report.check('halo', halo == [HALO, HALO], f'MACRO_PLACE_HALO {settings.get("MACRO_PLACE_HALO")}')
    report.check('routing layers', settings.get('MIN_ROUTING_LAYER') == 'met1' and settings.get('MAX_ROUTING_LAYER') == 'met4',
                 f'signals on {settings.get("MIN_ROUTING_LAYER")} to {settings.get("MAX_ROUTING_LAYER")}')
    report.check('scan chain setting', chain_count == 8, f'PWB_SCAN_CHAINS {chain_count}')

    # COMPONENTS
    components = {}
    for words in statements(parts.get('COMPONENTS', '')):
        name, master = unescape(words[0]), words[1]
        placed = [index for index, word in enumerate(words) if word in ('PLACED', 'FIXED')]
        if not placed:
            components[name] = (master, None, None, None)
            continue
        at = placed[0]
        x, y = int(words[at + 2]) / units, int(words[at + 3]) / units
        components[name] = (master, (x, y), words[at + 5], words[at])
    unknown = sorted({master for master, *_ in components.values() if master not in masters})
    report.check('masters', not unknown, f'{len(unknown)} masters without LEF {unknown[:5]}')
    unplaced = [name for name, (master, at, orient, status) in components.items() if at is None]
    report.check('placement', not unplaced, f'{len(unplaced)} unplaced components {unplaced[:3]}')

    # MACROS
    banks = {}
    for name, (master, at, orient, status) in components.items():
        if master == SRAM:
            found = re.search(r'g_bank\[(\d+)\]', name)
            banks[int(found.group(1)) if found else name] = (at, orient, status)
    report.check('bank count', sorted(banks) == list(range(12)), f'{len(banks)} SRAMs, banks {sorted(banks, key=str)}')
    size = masters.get(SRAM, {'size': (683.1, 416.54)})['size']
    columns_west = []
    for column, (orient, expected_x, column_banks) in enumerate(BANK_COLUMNS):
        wests = set()
        for bank, expected_y in zip(column_banks, ROWS_Y):
            if bank not in banks or banks[bank][0] is None:
                continue
            (x, y), placed_orient, status = banks[bank]
            on_grid = all(abs(value / pitch - round(value / pitch)) < 1e-6 for value, pitch in ((x, SITE_WIDTH), (y, ROW_HEIGHT)))
            report.check(f'bank {bank}',
                         placed_orient == orient and abs(x - expected_x) < SITE_WIDTH and abs(y - expected_y) < ROW_HEIGHT
                         and on_grid and status == 'FIXED',
                         f'{placed_orient} {status} at ({x:.3f}, {y:.3f}), column {column + 1} wants {orient} near '
                         f'({expected_x:.3f}, {expected_y:.3f}) on the {SITE_WIDTH} x {ROW_HEIGHT} um grid')
            wests.add(x)
            box = box_of(x, y, placed_orient, size)
            box = (box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO)
            report.check(f'bank {bank} halo', not overlap(box, keepout) and box[0] >= die[0] and box[2] <= die[2],
                         f'halo {box} clear of keep-out and inside the die')
        report.check(f'column {column + 1} aligned', len(wests) == 1, f'west edges {sorted(wests)}')
        columns_west.append(min(wests) if wests else 0.0)
    bank_width, bank_height = size[1], size[0]
    rows_y = sorted({at[1] for at, orient, status in banks.values() if at})
    pitches = [(upper - lower) / MET5_PITCH for lower, upper in zip(rows_y, rows_y[1:])]
    report.check('row pitch', len(rows_y) == 2 and all(abs(value - round(value)) < 1e-6 for value in pitches),
                 f'bank rows at {rows_y}, {pitches} met5 pitches apart')
    field_top = (rows_y[-1] if rows_y else 0.0) + bank_height
    edges = [die[0]] + [edge for west in columns_west for edge in (west, west + bank_width)] + [die[2]]
    for channel in range(len(BANK_COLUMNS) + 1):
        measured = edges[2 * channel + 1] - edges[2 * channel]
        report.check(f'channel {channel}', abs(measured - CHANNEL_WIDTH) <= CHANNEL_TOLERANCE,
                     f'{measured:.2f} um against {CHANNEL_WIDTH} um')
    channel_spans = [(edges[2 * channel], edges[2 * channel + 1]) for channel in range(len(BANK_COLUMNS) + 1)]

    # UTILIZATION
    cell_area = 0.0
    for name, (master, at, orient, status) in components.items():
        lef = masters.get(master)
        if not lef or lef['class'].startswith('BLOCK') or 'SPACER' in lef['class'] or 'decap' in master or 'fill' in master:
            continue
        cell_area += lef['size'][0] * lef['size'][1]
    blocked = [keepout]
    for at, orient, status in banks.values():
        if at:
            box = box_of(at[0], at[1], orient, size)
            blocked.append((max(die[0], box[0] - HALO), max(die[1], box[1] - HALO),
                            min(die[2], box[2] + HALO), min(die[3], box[3] + HALO)))
    free = (die[2] - die[0]) * (die[3] - die[1]) - union_area(blocked)
    utilization = 100.0 * cell_area / free
    report.check('utilization', abs(utilization - args.utilization) <= args.tolerance,
                 f'{utilization:.1f}% ({cell_area:.0f} um2 of cells over {free:.0f} um2 free), target {args.utilization}% '
                 f'within {args.tolerance} points')

    # KEEP-OUT
    inside = []
    for name, (master, at, orient, status) in components.items():
        if at is None or master not in masters:
            continue
        if overlap(box_of(at[0], at[1], orient, masters[master]['size']), keepout):
            inside.append(name)
    report.check('keep-out cells', not inside, f'{len(inside)} cells in the keep-out {inside[:3]}')

    def_vias = {}
    for words in statements(parts.get('VIAS', '')):
        text = ' '.join(words)
        layers = set(re.findall(r'\bRECT\s+(\S+)', text))
        found = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', text)
        if found:
            layers |= set(found.groups())
        def_vias[words[0]] = layers
    shapes_inside = []
    signal_layers = []
    lowest = LAYER_ORDER.index(settings.get('MIN_ROUTING_LAYER', 'met1'))
    highest = LAYER_ORDER.index(settings.get('MAX_ROUTING_LAYER', 'met4'))
    for section in ('SPECIALNETS', 'NETS'):
        for net, layer, box, via, point in wire_shapes(parts.get(section, ''), units):
            if box is not None:
                if layer in KEEPOUT_LAYERS and overlap(box, keepout):
                    shapes_inside.append(f'{net} {layer}')
                if section == 'NETS' and layer in LAYER_ORDER and not lowest <= LAYER_ORDER.index(layer) <= highest:
                    signal_layers.append(f'{net} {layer}')
            else:
                layers = def_vias.get(via, lef_vias.get(via))
                if layers is None:
                    layers = KEEPOUT_LAYERS
                if keepout[0] < point[0] < keepout[2] and keepout[1] < point[1] < keepout[3] and layers & KEEPOUT_LAYERS:
                    shapes_inside.append(f'{net} {via}')
    report.check('keep-out wires', not shapes_inside, f'{len(shapes_inside)} shapes below met5 in the keep-out {shapes_inside[:3]}')
    report.check('signal layers', not signal_layers, f'{len(signal_layers)} signal wires outside the routing layers {signal_layers[:3]}')

    # PINS
    pins = {}
    for words in statements(parts.get('PINS', '')):
        text = ' '.join(words)
        if re.search(r'\+\s*SPECIAL', text) or re.search(r'USE\s+(POWER|GROUND)', text):
            continue
        placed = re.search(r'\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text)
        layer = re.search(r'\bLAYER\s+(\S+)', text)
        net = re.search(r'\+\s*NET\s+(\S+)', text)
        pins[unescape(words[0])] = (
            (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
            layer.group(1) if layer else None,
            unescape(net.group(1)) if net else None)
    misplaced = []
    for name, (at, layer, net) in pins.items():
        if at is None:
            misplaced.append(f'{name} unplaced')
            continue
        x, y = at
        if layer is None or layer not in LAYER_ORDER or not lowest <= LAYER_ORDER.index(layer) <= highest:
            misplaced.append(f'{name} on {layer}')
        if name.startswith(WEST):
            good = x <= die[0] + 1 and field_top + HALO <= y
        elif name.startswith(EAST):
            good = x >= die[2] - 1 and field_top + HALO <= y < keepout[1] - 2
        elif name == 'clk':
            good = x >= die[2] - 1 and keepout[1] - CLOCK_BELOW_KEEPOUT <= y < keepout[1]
        elif name.startswith(SOUTH):
            good = y <= die[1] + 1 and any(west <= x <= east for west, east in channel_spans)
        else:
            good = False
        if not good:
            misplaced.append(f'{name} at ({x:.1f}, {y:.1f})')
    report.check('pins', not misplaced and pins, f'{len(pins)} pins, {len(misplaced)} off their edge {misplaced[:4]}')

    # SCAN CHAINS
    net_pins = defaultdict(list)
    pin_net = {}
    for words in statements(parts.get('NETS', '')):
        net = unescape(words[0])
        text = ' '.join(words[1:])
        for first, second in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+')[0]):
            first, second = unescape(first), unescape(second)
            net_pins[net].append((first, second))
            if first != 'PIN':
                pin_net[(first, second)] = net
    for name, (at, layer, net) in pins.items():
        if net and ('PIN', name) not in net_pins[net]:
            net_pins[net].append(('PIN', name))
    scan_flops = {name for name, (master, *_) in components.items()
                  if master in masters and 'SCD' in masters[master]['pins']}
    chains = []
    problems = []
    chained = set()
    for chain in range(chain_count):
        net = pins.get(f'scan_in[{chain}]', (None, None, None))[2]
        length = 0
        last = None
        seen = set()
        while net:
            # The next flop may sit behind buffers that repair put on the net.
            scan_loads = []
            reached = False
            frontier = [net]
            visited = {net}
            while frontier:
                current = frontier.pop()
                for component, pin in net_pins[current]:
                    if component == 'PIN':
                        reached = reached or pin == f'scan_out[{chain}]'
                    elif pin == 'SCD' and component in scan_flops:
                        scan_loads.append(component)
                    elif pin == 'A' and (BUFFERS.fullmatch(components[component][0])
                                         or component == f'scan_out_gate_{chain}'):
                        # scan_out leaves through an AND gate that scan_en opens
                        output = 'Y' if 'inv' in components[component][0] else 'X'
                        following = pin_net.get((component, output))
                        if following and following not in visited:
                            visited.add(following)
                            frontier.append(following)
            seen |= visited
            if reached and not scan_loads:
                break
            if len(scan_loads) != 1:
                problems.append(f'chain {chain} forks or stops at net {net} ({len(scan_loads)} scan inputs)')
                net = None
                break
            component = scan_loads[0]
            length += 1
            last = component
            chained.add(component)
            net = pin_net.get((component, 'Q'))
            if net in seen:
                problems.append(f'chain {chain} loops at {component}')
                net = None
                break
        if not net:
            problems.append(f'chain {chain} does not reach scan_out[{chain}]')
        if last and re.search(r'(^|[./])stage1(\$|$)', last):
            problems.append(f'chain {chain} ends on synchronizer stage {last}')
        chains.append(length)
    # A spare flop stands outside the chains, its scan input on the tie net of
    # its own group (spare_gNN_tie_low); any other loose scan flop fails.
    spares = set()
    for name in scan_flops - chained:
        group = re.fullmatch(r'spare_g(\d+)_\w+', name)
        if group and pin_net.get((name, 'SCD')) == f'spare_g{group.group(1)}_tie_low':
            spares.add(name)
    loose = len(scan_flops - chained - spares)
    report.check('scan chains', chain_count == 8 and not problems and len(chains) == 8,
                 f'{len(chains)} chains of {chains}; {problems[:3]}')
    report.check('scan balance', chains and max(chains) - min(chains) <= 1 and loose == 0,
                 f'lengths {min(chains, default=0)} to {max(chains, default=0)}, {loose} scan flops in no chain, '
                 f'{len(spares)} spare flops on their ties')

    # BASE REVISION
    # Every bank keeps its origin and orientation, the keep-out and the other
    # blockages recur exactly, and so do the outline and every pin's shape.
    if args.base:
        base_parts = sections(args.base)
        base_units = def_units(base_parts)
        base_macros, base_blockages, base_pins = frozen_items(base_parts, base_units)
        macros, blockages, frozen_pins = frozen_items(parts, units)
        report.check('base outline', units == base_units and die == die_area(base_parts, base_units),
                     f'die {die}, base {die_area(base_parts, base_units)}')
        moved = sorted(name for name in set(base_macros) | set(macros) if base_macros.get(name) != macros.get(name))
        report.check('base banks', len(base_macros) == 12 and not moved,
                     f'{len(macros)} banks, {len(moved)} differ from the base in origin or orientation '
                     f'{[(name, base_macros.get(name), macros.get(name)) for name in moved[:2]]}')
        missing = [line for line in base_blockages if line not in blockages]
        added = [line for line in blockages if line not in base_blockages]
        keepout_lines = [line for line in base_blockages if 'LAYER' in line or 'SOFT' not in line]
        report.check('base keep-out', keepout_lines and not missing and not added,
                     f'{len(blockages)} blockages, {len(keepout_lines)} of the base hard or on a layer; '
                     f'{len(missing)} missing {missing[:2]}, {len(added)} added {added[:2]}')
        changed = sorted(name for name in set(base_pins) | set(frozen_pins) if base_pins.get(name) != frozen_pins.get(name))
        report.check('base pins', base_pins and not changed,
                     f'{len(frozen_pins)} pins, {len(changed)} differ from the base {changed[:3]}')

    print(f'{report.failures} failed')
    return 1 if report.failures else 0


if __name__ == '__main__':
    sys.exit(main())

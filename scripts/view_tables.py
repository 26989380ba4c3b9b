#!/usr/bin/env python3
# ============================================================================
# view_tables.py : tables of the top's views for the integration notes
# ============================================================================

"""Write the outline, pins and clock figures of the top's views as reStructuredText parts."""

import argparse
import re
import sys

BUS = re.compile(r'^(?P<base>[A-Za-z_0-9]+?)(\[(?P<bit>\d+)\])?$')


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(rf'^MACRO {macro}\s*$(.*?)^END {macro}\s*$', text, re.M | re.S)
    if not body:
        raise SystemExit(f'{path}: no MACRO {macro}')
    body = body.group(1)
    size = re.search(r'^\s+SIZE ([\d.]+) BY ([\d.]+) ;', body, re.M)
    if not size:
        raise SystemExit(f'{path}: no SIZE')
    pins = []
    for match in re.finditer(r'^\s+PIN (\S+)\n(.*?)^\s+END \1\s*$', body, re.M | re.S):
        name, text_of_pin = match.groups()
        use = re.search(r'USE (\w+) ;', text_of_pin)
        direction = re.search(r'DIRECTION (\w+) ;', text_of_pin)
        shapes = []
        layer = None
        for line in text_of_pin.splitlines():
            layer_match = re.match(r'\s+LAYER (\S+) ;', line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r'\s+RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;', line)
            if rect:
                shapes.append((layer, *map(float, rect.groups())))
        if not shapes:
            raise SystemExit(f'{path}: pin {name} has no shape')
        pins.append({'name': name, 'use': use.group(1) if use else 'SIGNAL',
                     'direction': direction.group(1) if direction else '', 'shapes': shapes})
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(pin, width, height):
    layer, x1, y1, x2, y2 = pin['shapes'][0]
    touches = {'west': x1 <= 0.0, 'east': x2 >= width, 'south': y1 <= 0.0, 'north': y2 >= height}
    edges = [edge for edge, touching in touches.items() if touching]
    if len(edges) != 1:
        raise SystemExit(f"pin {pin['name']}: on {len(edges)} edges")
    position = (y1 + y2) / 2 if edges[0] in ('west', 'east') else (x1 + x2) / 2
    return edges[0], position, layer


def interface_of(name):
    base = BUS.match(name).group('base')
    for prefix in ('lk0_', 'lk1_', 'lk2_', 'lk3_', 'rsp0_', 'rsp1_', 'rsp2_', 'rsp3_', 'fill_', 'mem_', 's_axi_'):
        if base.startswith(prefix) and base != 's_axi_aresetn':
            return prefix.rstrip('_')
    return base


def runs(pins):
    """Pins in edge order, consecutive bits of one bus joined as name[a:b]."""
    joined = []
    for pin in pins:
        match = BUS.match(pin['name'])
        base, bit = match.group('base'), match.group('bit')
        if joined and bit is not None and joined[-1][0] == base and joined[-1][2] is not None:
            last = joined[-1]
            step = int(bit) - last[2]
            if step in (1, -1) and (last[3] in (None, step)):
                joined[-1] = (base, last[1], int(bit), step)
                continue
        joined.append((base, None if bit is None else int(bit), None if bit is None else int(bit), None))
    names = []
    for base, first, last, _ in joined:
        if first is None:
            names.append(base)
        elif first == last:
            names.append(f'{base}[{first}]')
        else:
            names.append(f'{base}[{first}:{last}]')
    return names


def clock_tree_paths(path):
    """Rise values of the clock pin's min and max tree paths at the lowest input slew."""
    text = open(path).read()
    found = {}
    for kind in ('min', 'max'):
        match = re.search(rf'timing_type : {kind}_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{{\s*values\("([^"]+)"\)',
                          text)
        if not match:
            raise SystemExit(f'{path}: no {kind}_clock_tree_path')
        found[kind] = float(match.group(1).split(',')[0])
    return found


def mean_arrival(path):
    match = re.search(r'^mean clk arrival \(ps\): ([\d.]+)', open(path).read(), re.M)
    if not match:
        raise SystemExit(f'{path}: no mean clk arrival')
    return float(match.group(1))


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('lef')
    parser.add_argument('--macro', default='csc_top')
    parser.add_argument('--lib', action='append', default=[], metavar='CORNER=FILE', help='timing view of a corner')
    parser.add_argument('--log', action='append', default=[], metavar='CORNER=FILE',
                        help="log of that corner's view session")
    parser.add_argument('--source', required=True, help='the layout that the views were written from')
    parser.add_argument('-o', '--output', required=True)
    arguments = parser.parse_args()

    width, height, pins = read_lef(arguments.lef, arguments.macro)
    signals = [pin for pin in pins if pin['use'] not in ('POWER', 'GROUND')]
    supplies = [pin for pin in pins if pin['use'] in ('POWER', 'GROUND')]

    # Signal pins by edge and interface
    groups = {}
    for pin in signals:
        edge, position, layer = edge_of(pin, width, height)
        pin.update(edge=edge, position=position, layer=layer)
        groups.setdefault((edge, interface_of(pin['name'])), []).append(pin)

    edge_rank = {'west': 0, 'east': 1, 'north': 2, 'south': 3}
    rows = []
    orders = []
    for (edge, interface), members in sorted(groups.items(),
                                              key=lambda item: (edge_rank[item[0][0]],
                                                                min(pin['position'] for pin in item[1]))):
        members.sort(key=lambda pin: pin['position'])
        order = runs(members)
        layers = '/'.join(sorted({pin['layer'] for pin in members}))
        span = f"{members[0]['position']:.3f} to {members[-1]['position']:.3f}"
        rows.append((edge, interface, len(members), layers, span, len(order)))
        orders.append((edge, interface, ', '.join(order)))

    # Supply pins by layer
    supply_rows = []
    for pin in supplies:
        for layer in sorted({shape[0] for shape in pin['shapes']}):
            shapes = [shape for shape in pin['shapes'] if shape[0] == layer]
            widths = sorted({round(min(x2 - x1, y2 - y1), 3) for _, x1, y1, x2, y2 in shapes})
            upright = all(y2 - y1 > x2 - x1 for _, x1, y1, x2, y2 in shapes)
            supply_rows.append((pin['name'], pin['use'].lower(), layer, len(shapes),
                                ' '.join(f'{value:g}' for value in widths),
                                'north-south' if upright else 'east-west'))

    lines = [f'.. Generated by scripts/view_tables.py (make views-doc) from the views of {arguments.source}.',
             '   Do not edit. Each part is included where its marker starts it.', '']

    lines += ['.. part: outline', '']
    lines.append(f'The outline is {width:.3f} x {height:.3f} um ({width * height:,.0f} um2), with the origin at '
                 f'the south-west corner, and it has {len(signals):,} signal pins. They are listed below by edge '
                 'and interface. The span gives the range of pin centres along the edge, from the south on the '
                 'west and east edges and from the west on the north and south edges, and the runs count the '
                 'stretches of consecutive bits in the pin order of the appendix.')
    lines.append('')
    lines += table(rows, ('Edge', 'Interface', 'Pins', 'Layers', 'Span (um)', 'Runs'))
    lines.append('')

    lines += ['.. part: supply', '']
    lines.append('The supply pins are listed below by layer.')
    lines.append('')
    lines += table(supply_rows, ('Pin', 'Use', 'Layer', 'Straps', 'Width (um)', 'Direction'))
    lines.append('')

    if arguments.lib:
        logs = dict(entry.split('=', 1) for entry in arguments.log)
        clock_rows = []
        for entry in arguments.lib:
            corner, path = entry.split('=', 1)
            if corner not in logs:
                raise SystemExit(f'no view session log for corner {corner}')
            paths = clock_tree_paths(path)
            clock_rows.append((corner, f'{mean_arrival(logs[corner]):.1f}', f"{paths['min']:.1f}",
                               f"{paths['max']:.1f}"))
        lines += ['.. part: clock', '']
        lines.append('The clock figures of each corner are listed below in ps. The mean arrival is taken over the '
                     "top's own registers with the constraints' derates, and the tree paths are the timing view's "
                     'shortest and longest rising insertion delay from pin clk at its lowest input slew.')
        lines.append('')
        lines += table(clock_rows, ('Corner', 'Mean arrival', 'Shortest tree path', 'Longest tree path'))
        lines.append('')

    lines += ['.. part: order', '']
    lines.append('The order of the pins of each group is listed below, from the start of its span. '
                 'Consecutive bits of a bus are joined.')
    lines.append('')
    lines += table(orders, ('Edge', 'Interface', 'Order along the edge'))
    lines += ['', '.. part: end']

    with open(arguments.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'wrote {arguments.output}: {len(signals)} signal pins in {len(rows)} groups')
    return 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# merge_views_gds.py : hand-off GDS with partitions and SRAM abstracts
# ============================================================================

"""Merge the partitions' GDS and the SRAMs' LEF abstracts into a level's GDS."""

import argparse
import re
import sys

import klayout.db as db

# Stream numbers of the platform's layer map (KLayout/asap7.lyt)
METAL = {'M1': 19, 'M2': 20, **{f'M{index}': index * 10 for index in range(3, 10)}}
DRAWING, LABEL, PIN = 0, 2, 251
BOUNDARY = (100, 0)


def abstract_layers(name):
    """Stream layers of a layer that KLayout's LEF reader names."""
    if name == 'OUTLINE':
        return [BOUNDARY]
    match = re.fullmatch(r'(M\d)\.(PIN|LABEL)', name)
    if not match or match.group(1) not in METAL:
        return None
    number = METAL[match.group(1)]
    if match.group(2) == 'LABEL':
        return [(number, LABEL)]
    return [(number, DRAWING), (number, PIN)]


def read_abstracts(lef_files, tech_lef):
    """Each SRAM's LEF macro as a cell: its outline, pins and pin names."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    config.produce_cell_outlines = True
    config.produce_obstructions = False
    config.produce_lef_pins = True
    config.produce_lef_labels = True
    layout = db.Layout()
    for lef in lef_files:
        layout.read(lef, options)
    return layout


def fill_from_abstract(layout, cell, abstracts):
    """Copy an abstract's shapes into an empty cell of the same name."""
    source = abstracts.cell(cell.name)
    for index in abstracts.layer_indexes():
        info = abstracts.get_info(index)
        targets = abstract_layers(info.name)
        if targets is None:
            raise SystemExit(f'{cell.name}: abstract layer {info.name} has no stream number')
        for number, datatype in targets:
            cell.shapes(layout.layer(number, datatype)).insert(source.shapes(index))


def placements(layout, top):
    """How often each cell stands under the top, every level counted."""
    counts = {top.cell_index(): 1}
    for cell_index in top.called_cells():
        counts.setdefault(cell_index, 0)
    for parent in layout.each_cell_top_down():
        if parent not in counts:
            continue
        for instance in layout.cell(parent).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[parent] * instance.size()
    return {layout.cell(index).name: count for index, count in counts.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('gds', help="the level's routed GDS")
    parser.add_argument('output')
    parser.add_argument('--block', action='append', default=[], metavar='GDS',
                        help="a partition's GDS, whose cell replaces the one of the same name")
    parser.add_argument('--macro-lef', action='append', default=[], help='LEF of an SRAM that has no layout')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--expect', action='append', default=[], metavar='CELL=COUNT',
                        help='placements of a cell under the top')
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f'{arguments.gds}: {len(tops)} top cells')
    top = tops[0]

    # Partitions
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for block in arguments.block:
        layout.read(block, replace)
        print(f'merged {block}')

    # SRAMs
    abstracts = read_abstracts(arguments.macro_lef, arguments.tech_lef)
    for cell in layout.each_cell():
        if abstracts.has_cell(cell.name):
            if not cell.is_empty():
                raise SystemExit(f'{cell.name}: holds a layout already, not replaced by its abstract')
            fill_from_abstract(layout, cell, abstracts)

    # Every placed cell holds shapes, and the placements are as expected
    counts = placements(layout, top)
    empty = sorted(name for name in counts if layout.cell(name).is_empty())
    status = 0
    if empty:
        print(f'empty cells: {" ".join(empty)}')
        status = 1
    for entry in arguments.expect:
        name, expected = entry.split('=')
        found = counts.get(name, 0)
        print(f'{name}: {found} placed, {expected} expected')
        if found != int(expected):
            status = 1
    if status:
        return status

    layout.write(arguments.output)
    print(f'wrote {arguments.output}: {len(counts)} cells, top {top.name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

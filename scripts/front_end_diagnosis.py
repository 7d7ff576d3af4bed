#!/usr/bin/env python3
import argparse
import re
import sys
import klayout.db as db

# Inputs for the diagnosis of the extra DRC rules' front-end deck: a deck that keeps one rule of the
# sign-off's generated deck with the statements that it needs, clips of a GDS, and copies of the whole die
# with one feature left out. The runs on them judge nothing.
SEAL_BAND_UM = 60.0
FILLER = re.compile(r'sg13g2_fill_\d+$')
SRAM = re.compile(r'RM_IHPSG13_')
FILL_DATATYPE = 22
CUT_START_UM, CUT_PITCH_UM, CUT_BAND_UM = 370.08, 100.0, 0.96
OUTLINE_LAYERS = {(189, 4), (39, 4)}


def one_rule(deck, rule, out):
    text = open(deck).read()
    start = text.index('\nActiv = source.polygons')
    end = text.index('puts("Number of DRC errors')
    statement = re.compile(r'^(?P<layer>\w+) = .*\n|^[ \t]*-> .*do\n(?:.*\n)*?[ \t]*end\.\(\)\.output\("(?P<rule>[^"]+)".*\n', re.M)
    found = list(statement.finditer(text, start, end))
    if not any(match['rule'] == rule for match in found):
        sys.exit(f'diagnosis: no rule {rule} in {deck}')
    # Keep the rule, then every layer statement that a kept statement names, last to first.
    used, kept = set(), []
    for match in reversed(found):
        if match['rule'] == rule or (match['layer'] and match['layer'] in used):
            body = re.sub(r'\.output\("[^"]*".*', '', match[0])
            used.update(re.findall(r'\b[A-Za-z_]\w*', body.split('=', 1)[1] if match['layer'] else body))
            kept.append(match[0])
        elif match['rule'] and match['rule'] != rule:
            continue
    if not kept:
        sys.exit('diagnosis: nothing kept')
    head = text[:start + 1]
    # KLayout's per-statement timing and polygon counts
    head = head.replace('# Run mode\n', 'profile(60)\nverbose(true)\n# Run mode\n', 1)
    if 'profile(60)' not in head:
        sys.exit('diagnosis: the deck has no run mode section to put the timing switches before')
    open(out, 'w').write(head + ''.join(reversed(kept)) + '\n' + text[end:])
    print(f'diagnosis: {rule}: {len(kept)} statements kept of {len(found)}')


def load(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f'diagnosis: no cell {top} in {path}')
    return layout, cell


def clip(path, top, box_um, out):
    layout, cell = load(path, top)
    box = db.DBox(*box_um).to_itype(layout.dbu)
    clipped = layout.clip(cell.cell_index(), box)
    target = layout.cell(clipped)
    for index in list(layout.each_top_cell()):
        if index != clipped:
            layout.prune_cell(index, -1)
    target.name = top
    layout.write(out)
    print(f'diagnosis: clip {box_um} um of {path}')


def without(path, top, feature, out):
    layout, cell = load(path, top)
    removed = 0
    if feature in ('fillers', 'filler_cuts'):
        # filler_cuts: only the fillers that reach into a band two sites wide at every cut pitch, so that each
        # row's Activ tie strip ends wherever fillers alone fill the band
        def in_band(box):
            left = (box.left * layout.dbu - CUT_START_UM) % CUT_PITCH_UM
            return box.width() * layout.dbu + left > CUT_PITCH_UM or left < CUT_BAND_UM
        doomed = [instance for instance in cell.each_inst() if FILLER.match(instance.cell.name)
                  and (feature == 'fillers' or in_band(instance.bbox()))]
        for instance in doomed:
            instance.delete()
        removed = len(doomed)
    elif feature == 'srams':
        # The sign-off's GDS holds each SRAM as its marker and the shapes of its abstract in the top cell.
        doomed = [instance for instance in cell.each_inst() if SRAM.match(instance.cell.name)]
        for instance in doomed:
            instance.delete()
        removed = len(doomed)
        marker = layout.find_layer(25, 0)
        boxes = [shape.bbox() for shape in cell.shapes(marker).each()] if marker is not None else []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in OUTLINE_LAYERS:
                continue
            inside = [shape for shape in cell.shapes(index).each()
                      if any(box.contains(shape.bbox().p1) and box.contains(shape.bbox().p2) for box in boxes)]
            for shape in inside:
                cell.shapes(index).erase(shape)
            removed += len(inside)
    elif feature == 'activ_cuts':
        # A stand-in for cut columns: the whole die's Activ, flat, less a column two sites wide at every cut
        # pitch, so that no merged Activ polygon of the core is longer than the pitch
        activ = layout.find_layer(1, 0)
        flat = db.Region(cell.begin_shapes_rec(activ))
        columns = db.Region()
        core = cell.bbox()
        x = CUT_START_UM
        while x < core.right * layout.dbu:
            columns.insert(db.DBox(x, core.bottom * layout.dbu, x + CUT_BAND_UM, core.top * layout.dbu).to_itype(layout.dbu))
            x += CUT_PITCH_UM
        # the seal ring's Activ, the one polygon with a hole, stays whole
        merged = flat.merged()
        seal = db.Region([polygon for polygon in merged.each() if polygon.holes() > 0])
        cut = ((merged - seal) - columns) + seal
        for index in range(layout.cells()):
            removed += layout.cell(index).shapes(activ).size()
            layout.cell(index).shapes(activ).clear()
        cell.shapes(activ).insert(cut)
    elif feature == 'fill':
        for index in layout.layer_indexes():
            if layout.get_info(index).datatype == FILL_DATATYPE:
                removed += cell.shapes(index).size()
                cell.shapes(index).clear()
    elif feature == 'seal':
        die = cell.bbox()
        band = int(SEAL_BAND_UM / layout.dbu)
        inner = die.enlarged(-band, -band)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in OUTLINE_LAYERS or info.datatype == FILL_DATATYPE:
                continue
            doomed = [shape for shape in cell.shapes(index).each() if not shape.bbox().overlaps(inner)]
            for shape in doomed:
                cell.shapes(index).erase(shape)
            removed += len(doomed)
    else:
        sys.exit(f'diagnosis: no feature {feature}')
    if removed == 0:
        sys.exit(f'diagnosis: nothing of {feature} found in {path}')
    layout.cleanup()
    layout.write(out)
    print(f'diagnosis: {feature}: {removed} instances or shapes left out')


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest='what', required=True)
    deck = sub.add_parser('deck')
    deck.add_argument('deck')
    deck.add_argument('rule')
    deck.add_argument('out')
    cut = sub.add_parser('clip')
    cut.add_argument('gds')
    cut.add_argument('top')
    cut.add_argument('out')
    cut.add_argument('box', nargs=4, type=float)
    leave = sub.add_parser('without')
    leave.add_argument('gds')
    leave.add_argument('top')
    leave.add_argument('feature', choices=['fillers', 'filler_cuts', 'activ_cuts', 'fill', 'seal', 'srams'])
    leave.add_argument('out')
    args = parser.parse_args()
    if args.what == 'deck':
        one_rule(args.deck, args.rule, args.out)
    elif args.what == 'clip':
        clip(args.gds, args.top, args.box, args.out)
    else:
        without(args.gds, args.top, args.feature, args.out)


if __name__ == '__main__':
    main()

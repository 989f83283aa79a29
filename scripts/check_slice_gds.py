# =================================================================
# check_slice_gds.py  bank layout merged into the slice GDS
# =================================================================
import argparse
import re
import sys

import klayout.db as db


def cell_contents(layout, cell):
    """Distinct shapes per layer and child placements per cell name. A kit
    cell that both levels use holds each shape twice after the merge, so
    shapes are compared as sets."""
    shapes = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = {str(shape) for shape in cell.shapes(index).each()}
    children = set()
    for instance in cell.each_inst():
        children.add((instance.cell.name, str(instance.cplx_trans), instance.size()))
    return shapes, children


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--bank-gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="lenok_dir")
    parser.add_argument("--bank", default="dir_bank")
    arguments = parser.parse_args()

    misses = []
    layout = db.Layout()
    layout.read(arguments.gds)
    bank_layout = db.Layout()
    bank_layout.read(arguments.bank_gds)

    top_names = [cell.name for cell in layout.top_cells()]
    if top_names != [arguments.top]:
        misses.append("top cells are %s, not %s" % (top_names, arguments.top))
    bank_tops = bank_layout.top_cells()
    if [cell.name for cell in bank_tops] != [arguments.bank]:
        misses.append("bank GDS top cells are %s, not %s" % ([cell.name for cell in bank_tops], arguments.bank))

    # Placements against the netlist
    pattern = re.compile(r"^\s*%s\s+\S+\s*\(" % re.escape(arguments.bank))
    expected = sum(1 for line in open(arguments.netlist) if pattern.match(line))
    top = layout.cell(arguments.top)
    placed = 0
    if top is not None:
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == arguments.bank)
    if expected == 0 or placed != expected:
        misses.append("%d placements of %s in the GDS, %d instances in the netlist" % (placed, arguments.bank, expected))

    # Every cell of the bank's own layout, with the same contents
    compared = 0
    bank = layout.cell(arguments.bank)
    if bank is None:
        misses.append("no cell %s in the GDS" % arguments.bank)
    elif bank_tops:
        source_top = bank_tops[0]
        if bank.bbox() != source_top.bbox():
            misses.append("%s spans %s, its own GDS %s" % (arguments.bank, bank.bbox(), source_top.bbox()))
        if bank.is_empty():
            misses.append("cell %s is empty" % arguments.bank)
        for index in source_top.called_cells() + [source_top.cell_index()]:
            source = bank_layout.cell(index)
            merged = layout.cell(source.name)
            if merged is None:
                misses.append("cell %s of the bank is missing" % source.name)
                continue
            if cell_contents(layout, merged) != cell_contents(bank_layout, source):
                misses.append("cell %s differs from the bank's own" % source.name)
            compared += 1

    for text in misses[:20]:
        print("MISS " + text)
    print("%d placements of %s, %d bank cells compared" % (placed, arguments.bank, compared))
    if misses:
        print("SLICE GDS CHECK FAILED: %d misses" % len(misses))
        sys.exit(1)
    print("SLICE GDS CHECK PASSED")


main()

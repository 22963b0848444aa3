import sys

import klayout.db as db


def read_back(path, top):
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(top):
        raise RuntimeError(f"no cell {top}")
    cell = layout.cell(top)
    box = cell.dbbox()
    if box.empty():
        raise RuntimeError(f"cell {top} is empty")
    layers = [layer for layer in layout.layer_indexes() if not cell.begin_shapes_rec(layer).at_end()]
    return f"cell {top}, {box.width():.3f} by {box.height():.3f} um, {layout.cells()} cells, {len(layers)} layers with shapes"


def main():
    arguments = sys.argv[1:]
    failed = False
    for path, top in zip(arguments[0::2], arguments[1::2]):
        try:
            print(f"readback: {path.rsplit('/', 1)[-1]}: {read_back(path, top)}")
        except Exception as error:
            print(f"readback: {path}: unreadable: {error}")
            failed = True
    sys.exit(1 if failed else 0)


main()

import argparse
import hashlib
import json
import shutil
import sys

import klayout.db as db

TOP_METAL_2 = 134


def signature(layout, cell):
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            info = layout.get_info(index)
            digest.update(f"{info.layer}/{info.datatype}:{len(shapes)}\n".encode())
            digest.update("\n".join(shapes).encode())
    children = sorted(f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.size()}"
                      for instance in cell.each_inst())
    digest.update("\n".join(children).encode())
    return digest.hexdigest()


def library_cells(paths):
    cells = {}
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            cells.setdefault(cell.name, (signature(layout, cell), path))
    return cells


def check(layout, top, library, die, macro, instances):
    errors = []
    # compared in database units, since a die of 1838.4 um need not come back as exactly that float
    box = top.bbox()
    if [box.left, box.bottom, box.right, box.top] != [round(value / layout.dbu) for value in die]:
        errors.append(f"top cell spans {top.dbbox()} against the die {die}")
    used = 0
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        # the database's own vias are streamed as cells of their own
        if cell.name.startswith("VIA_") and cell.name not in library:
            if cell.is_empty():
                errors.append(f"via {cell.name} is empty")
            continue
        if cell.name not in library:
            errors.append(f"{cell.name} comes from no library layout")
            continue
        used += 1
        if signature(layout, cell) != library[cell.name][0]:
            errors.append(f"{cell.name} differs from its layout in {library[cell.name][1]}")
    placed = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name == macro)
    if placed != instances:
        errors.append(f"{placed} instances of {macro} against {instances} in the netlist")
    if macro not in [cell.name for cell in layout.each_cell()]:
        errors.append(f"{macro} is not in the layout")
    top_metal = [index for index in layout.layer_indexes() if layout.get_info(index).layer == TOP_METAL_2]
    drawn = sum(top.begin_shapes_rec(index).at_end() is False for index in top_metal)
    if drawn:
        errors.append("the block draws on TopMetal2")
    return errors, used, placed


def main():
    parser = argparse.ArgumentParser(description="merged GDS of the block, checked against the library layouts")
    parser.add_argument("gds")
    parser.add_argument("view")
    parser.add_argument("--pins", required=True, help="pin dump of the database, for the design name and die")
    parser.add_argument("--library", nargs="+", required=True, help="layouts of the cells and memories")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--self-test", action="store_true", help="check a copy with one memory cell emptied")
    arguments = parser.parse_args()

    with open(arguments.pins) as file:
        dump = json.load(file)
    die = [value / dump["unit"] for value in dump["die"]]
    layout = db.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != dump["design"]:
        print(f"gds: FAIL top cells {[cell.name for cell in tops]} against {dump['design']}")
        return 1
    library = library_cells(arguments.library)

    errors, used, placed = check(layout, tops[0], library, die, arguments.macro, arguments.instances)
    for error in errors:
        print(f"gds: FAIL {error}")
    if not errors:
        print(f"gds: PASS {used} cells equal their library layouts, {placed} instances of {arguments.macro}, "
              "nothing on TopMetal2")

    failed = bool(errors)
    if arguments.self_test:
        memory = layout.cell(arguments.macro)
        leaf = next(layout.cell(index) for index in memory.each_child_cell()
                    if not layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
        leaf.clear_shapes()
        broken, _, _ = check(layout, tops[0], library, die, arguments.macro, arguments.instances)
        if any(leaf.name in error for error in broken):
            print(f"gds: self-test PASS, a copy with {leaf.name} emptied fails")
        else:
            print(f"gds: self-test FAIL, a copy with {leaf.name} emptied passed")
            failed = True

    if failed:
        return 1
    shutil.copyfile(arguments.gds, arguments.view)
    return 0


if __name__ == "__main__":
    sys.exit(main())

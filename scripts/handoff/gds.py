import re
import sys

import pya

view = "gds " + gds.split("/")[-1]
masters = []
for line in open(facts_file):
    fields = line.split()
    if fields[:1] == ["design"]:
        design = fields[1]
    elif fields[:1] == ["die"]:
        die_width, die_height = float(fields[1]), float(fields[2])
    elif fields[:1] == ["master"]:
        masters.append(fields[1:])


def verdict(problems, summary):
    if problems:
        shown = "; ".join(problems[:5])
        if len(problems) > 5:
            shown += "; and %d more" % (len(problems) - 5)
        print("FAIL %s: %s" % (view, shown))
        sys.exit(1)
    print("PASS %s: %s" % (view, summary))
    sys.exit(0)


# mask layers, as the kit's layer map for KLayout names them
mapped = {}
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(tech).read()):
    mapped[(int(layer), int(datatype))] = name
outline = next((key for key, name in mapped.items() if name == "DIEAREA"), None)
if outline is None:
    verdict(["no DIEAREA layer in " + tech], "")

layout = pya.Layout()
try:
    layout.read(gds)
except Exception as error:
    verdict(["the layout did not read: %s" % str(error).splitlines()[0]], "")
problems = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    verdict(["top cells %s where %s alone is expected" % (", ".join(tops) or "none", design)], "")
top = layout.top_cell()


def outline_of(cell):
    index = layout.find_layer(*outline)
    if index is None:
        return None
    box = cell.dbbox_per_layer(index)
    return None if box.empty() else box


box = outline_of(top)
if box is None:
    problems.append("no die outline on %d/%d" % outline)
elif abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.width() - die_width) > 1e-3 or abs(box.height() - die_height) > 1e-3:
    problems.append("die outline %s, the database's die is %g x %g um" % (box, die_width, die_height))

# every master placed in the database, with layout unless it is an SRAM model
empty = []
macros = []
for name, kind, width, height, pins in masters:
    cell = layout.cell(name)
    if cell is None:
        problems.append("no cell " + name)
    elif cell.bbox().empty():
        if re.fullmatch(allow_empty, name):
            empty.append(name)
        else:
            problems.append("cell %s is empty" % name)
    elif kind == "BLOCK":
        box = outline_of(cell)
        if box is None or abs(box.width() - float(width)) > 1e-3 or abs(box.height() - float(height)) > 1e-3:
            problems.append("cell %s has outline %s, its master is %s x %s um" % (name, box, width, height))
        else:
            macros.append(name)

# shapes of the top cell beyond the die, an error on a mask layer
die = pya.DBox(0, 0, die_width, die_height)
outside = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    box = top.dbbox_per_layer(index)
    if not box.empty() and not box.inside(die):
        outside[(info.layer, info.datatype)] = box
for key, box in sorted(outside.items()):
    if key in mapped:
        problems.append("%s (%d/%d) reaches %s, beyond the die" % (mapped[key], key[0], key[1], box))
    else:
        print("note: layer %d/%d, no mask layer of the kit's map, reaches %s beyond the die" % (key[0], key[1], box))

summary = "top cell %s %g x %g um, %d cells" % (design, die_width, die_height, layout.cells())
if macros:
    summary += ", macros with layout %s" % ", ".join(sorted(set(macros)))
if empty:
    summary += ", SRAM models without layout %s" % ", ".join(sorted(empty))
verdict(problems, summary)

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# read_layout.py: LEF and GDS views read back in KLayout
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from judge import Verdict

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--facts", required=True, help="outline and pins written from the database")
options = parser.parse_args()

verdict = Verdict(f"read_layout {options.level}")
judge   = verdict.judge
finish  = verdict.finish


def first_few(names):
    return f" ({', '.join(names[:3])})" if names else ""


def size(box):
    return f"{box.width():.3f} x {box.height():.3f} um"


# Labels that stand farther than this from their pin in the database are misplaced
TOLERANCE_UM = 0.001

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
for path in [options.facts, options.lef, options.gds]:
    judge(Path(path).is_file(), f"input {path}")
if verdict.failures:
    finish()

design = None
die = None
pins = {}
for row in Path(options.facts).read_text().split("\n"):
    words = row.split()
    if not words:
        continue
    if words[0] == "design":
        design = words[1]
    elif words[0] == "die":
        die = db.DBox(*map(float, words[1:5]))
    elif words[0] == "pin":
        pins.setdefault(words[1], []).append(db.DBox(*map(float, words[5:9])))
judge(design == options.level and die is not None and pins,
      f"database {design}: die {size(die) if die else 'missing'}, {len(pins)} pins")
if verdict.failures:
    finish()


def labels_of(layout, cell, purpose):
    """Pin name to label positions, from the text layers whose name or datatype tells the purpose."""
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not purpose(info):
            continue
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            found.setdefault(text.string, []).append(db.DPoint(text.x, text.y))
    return found


def judge_pins(view, labels, origin):
    missing = sorted(set(pins) - set(labels))
    extra = sorted(set(labels) - set(pins))
    judge(not missing and not extra,
          f"{view} pins against the database: {len(missing)} missing{first_few(missing)}, {len(extra)} extra{first_few(extra)}")
    astray = [name for name, points in labels.items() if name in pins and not all(
        any(box.enlarged(TOLERANCE_UM, TOLERANCE_UM).contains(point + origin) for box in pins[name]) for point in points)]
    judge(not astray, f"{view} pin labels on the database's pin shapes: {len(astray)} astray{first_few(sorted(astray))}")


def load(view, path, settings=None):
    layout = db.Layout()
    try:
        layout.read(path, settings or db.LoadLayoutOptions())
    except RuntimeError as error:
        judge(False, f"{view} unreadable: {error}")
        return None
    return layout


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
settings = db.LoadLayoutOptions()
settings.lefdef_config.produce_cell_outlines = True
lef = load("LEF", options.lef, settings)
if lef:
    macros = [cell.name for cell in lef.each_cell()]
    judge(macros == [design], f"LEF macros {macros} (database {design})")
    macro = lef.cell(design)
    outline = lef.find_layer(db.LayerInfo("OUTLINE"))
    if macro is not None and outline is not None and not macro.shapes(outline).is_empty():
        box = macro.dbbox_per_layer(outline)
        judge(abs(box.width() - die.width()) <= TOLERANCE_UM and abs(box.height() - die.height()) <= TOLERANCE_UM,
              f"LEF size {size(box)} (database die {size(die)})")
        judge_pins("LEF", labels_of(lef, macro, lambda info: info.name.endswith(".LABEL")),
                   db.DVector(die.left, die.bottom))
    else:
        judge(False, "LEF has no macro outline")

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The kit's pin labels are texts of datatype 25 on each metal
gds = load("GDS", options.gds)
if gds:
    tops = [cell.name for cell in gds.top_cells()]
    judge(tops == [design], f"GDS top cells {tops} (database {design})")
    top = gds.cell(design)
    if top is not None:
        box = top.dbbox()
        judge(box == die, f"GDS extent {box} (database die {die})")
        judge_pins("GDS", labels_of(gds, top, lambda info: info.datatype == 25), db.DVector())

finish()

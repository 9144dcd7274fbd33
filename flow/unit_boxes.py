"""Write the die, the macros and every placed cell with its unit, for flow/draw_placed.py.

Run as: openroad -python -exit flow/unit_boxes.py PLACED.odb HIERARCHY.json BOXES.tsv
"""

import json
import sys
from pathlib import Path

import odb

odb_path, hierarchy_path, out_path = (Path(arg) for arg in sys.argv[1:4])
db = odb.dbDatabase.create()
odb.read_db(db, str(odb_path))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
units = json.loads(hierarchy_path.read_text())["units"]


def row(kind, name, box):
    values = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    return f"{kind}\t{name}\t" + "\t".join(f"{value:.3f}" for value in values)


lines = [row("die", "die", block.getDieArea())]
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    if master.isBlock():
        lines.append(row("macro", master.getName(), inst.getBBox()))
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    top = inst.getName().split("/")[0].replace("\\", "")
    lines.append(row("cell", units.get(top, "top level"), inst.getBBox()))

out_path.write_text("\n".join(lines) + "\n")
print(f"unit boxes: {len(lines)} boxes in {out_path}")

"""Write the die, the macros and the clock trunk nets' wires by layer, for eco/draw_trunks.py.

Run as: openroad -python -exit eco/trunk_boxes.py FINAL.odb PLAN.json BOXES.tsv

PLAN.json is the trunk ECO's plan (its "trunks" list names the nets).
Each wire shape is a row "wire LAYER x0 y0 x1 y1" in um; vias are left out.
"""

import json
import sys
from pathlib import Path

import odb

odb_path, plan_path, out_path = (Path(arg) for arg in sys.argv[1:4])
db = odb.dbDatabase.create()
odb.read_db(db, str(odb_path))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
trunks = json.loads(plan_path.read_text())["trunks"]


def row(kind, name, x0, y0, x1, y1):
    return f"{kind}\t{name}\t" + "\t".join(f"{value / dbu:.3f}" for value in (x0, y0, x1, y1))


die = block.getDieArea()
lines = [row("die", "die", die.xMin(), die.yMin(), die.xMax(), die.yMax())]
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        lines.append(row("macro", inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
missing = []
for name in trunks:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        missing.append(name)
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia():
                lines.append(row("wire", shape.getTechLayer().getName(),
                                 shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
if missing:
    sys.exit(f"trunk boxes: {len(missing)} trunk nets without a wire, {' '.join(missing[:5])}")
out_path.write_text("\n".join(lines) + "\n")
print(f"trunk boxes: {len(trunks)} trunk nets, {len(lines)} rows in {out_path}", flush=True)

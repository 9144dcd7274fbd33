"""Metal-only ECO of release 1.0: the clock trunk nets routed again.

The trunk report of release 1.0 (flow/report_trunk.tcl) found 245 runs on
M2 to M5 on the clock trunks, 164 of them over its 0.5 um stub limit.
Read on the released database (eco/trunk_read.py, run r24): of the 176
runs within 1 um of a pin, 90 lay where a signal wire held every straight
via climb from the pin to M6, 79 where such a climb was free and 7 where
power held every climb; the other 69 lay farther from any pin, where the
trunk had dipped below M6. The trunks were routed among all other nets,
and the detailed router gives a run on M4 the cost of one on M6.

This ECO keeps every cell where it is and changes only metal, in four
sessions (steps):

1. trunks: the window nets are the signal nets whose wires hold the best
   straight climb of a trunk pin. Every other signal net is held: its
   shapes near the trunks' guides become special wires, which the
   detailed router keeps as they are. The trunk and window nets lose
   their wires. M2 to M5 are blocked but in a small window at each trunk
   pin. The held block is written as DEF, with the trunks' guides of
   release 1.0 (M6 and M7, and every layer in their pins' global-route
   cells).
2. route: a session of its own reads the DEF and routes the trunks alone.
3. repair --apply trunks.json --trunks fixed: the new trunk wires are
   written into the start database, where every other net, the window
   nets too, keeps its release 1.0 wire; the trunks' wires are marked
   FIXED and the detailed router repairs the block. It moves the signal
   wires that the new climbs cut, within the small regions where they
   meet, rather than routing those nets again from their pins. Before
   each pass, a net whose wire ends on a standard cell pin exactly on a
   gcell line, away from the pin's access point, loses its wire and is
   routed again (see edge_contacts).
4. repair --trunks routed: the router does not apply corner spacing
   against a FIXED wire, so a second pass, with the trunks ROUTED, repairs
   what the first left beside them.

    openroad -no_init -python -exit eco/trunk_eco.py STEP --start START.odb --work DIR
        --threads N [--lef-dir D] [--apply WIRES.json] [--trunks fixed|routed] [--output OUT.odb]
"""

import argparse
import bisect
import glob
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from trunk_shapes import ShapeIndex, climb, track_points, wire_shapes  # noqa: E402

D = odb.dbWireDecoder


# The session's technology and design objects live as long as the session.
SESSION = []
THREADS = [1]


def load(path):
    tech = Tech()
    design = Design(tech)
    SESSION.extend([tech, design])
    design.readDb(path)
    # openroad's -threads does not reach a Python session's router.
    design.evalTclString(f"set_thread_count {THREADS[0]}")
    return design


def read_liberty(design):
    lib_dir = os.path.join(os.environ["LONGLIFE_DIR"], "lib")
    files = sorted(glob.glob(os.path.join(lib_dir, "*_SS_*")))
    files += [os.path.join(lib_dir, f"{macro}.lib") for macro in ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64")]
    for path in files:
        design.evalTclString(f"read_liberty {{{path}}}")


# TRUNK NETS
# The long-life view's rule (flow/clock_trunk.tcl), as the trunk report and
# the route stages take it.
def trunk_nets(design, block):
    rule = os.path.join(os.environ["GATHER_ROOT"], "flow", "clock_trunk.tcl")
    design.evalTclString(f"source {{{rule}}}")
    names = design.evalTclString("join [lmap net [longlife_trunk_nets] {$net getName}] \\n").split()
    trunks = [block.findNet(name) for name in names]
    if not trunks or None in trunks:
        sys.exit("trunk eco: no trunk net found")
    return trunks


def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]


def window_nets(block, trunks, index):
    """For each trunk pin, the climb with no power and the fewest signal holders; those holders."""
    window = {}
    pins = {"free": 0, "window": 0, "power only": 0}
    power_pins = set()
    for net in trunks:
        for term in net.getITerms():
            best = None
            for point in track_points(block, term):
                signals, power = climb(index, net.getName(), point)
                if power:
                    continue
                if best is None or len(signals) < len(best[1]):
                    best = (point, signals)
                if not signals:
                    break
            pin = f"{term.getInst().getName()}/{term.getMTerm().getName()}"
            if best is None:
                pins["power only"] += 1
                power_pins.add(pin)
            elif not best[1]:
                pins["free"] += 1
            else:
                pins["window"] += 1
                for name in best[1]:
                    window.setdefault(name, []).append(pin)
    return window, pins, power_pins


# HELD NETS
# A held net's wire becomes special wires of the same shapes, which the
# detailed router keeps as they are. Only the shapes near the routed nets'
# guides are kept in the session: with every shape of the block held, each
# pass of the router took 5 to 8 minutes to set up its workers.
class Region:
    """Global-route cells of the routed nets' guides, widened by a margin of cells."""

    def __init__(self, block, nets, margin=2):
        grid = block.getGCellGrid()
        _, self.columns, self.width = grid.getGridPatternX(0)
        _, self.rows, self.height = grid.getGridPatternY(0)
        self.cells = set()
        for net in nets:
            for guide in net.getGuides():
                box = guide.getBox()
                for column in range(box.xMin() // self.width - margin, (box.xMax() - 1) // self.width + margin + 1):
                    for row in range(box.yMin() // self.height - margin, (box.yMax() - 1) // self.height + margin + 1):
                        self.cells.add((column, row))

    def touches(self, x0, y0, x1, y1):
        for column in range(x0 // self.width, x1 // self.width + 1):
            for row in range(y0 // self.height, y1 // self.height + 1):
                if (column, row) in self.cells:
                    return True
        return False


def hold(block, net, region):
    wire = net.getWire()
    if wire is not None:
        swire = None
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if not region.touches(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    continue
                if swire is None:
                    swire = odb.dbSWire_create(net, "ROUTED")
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia()
                    if via is not None:
                        odb.dbSBox_create(swire, via, x, y, "NONE")
                    else:
                        odb.dbSBox_create(swire, shape.getVia(), x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
        odb.dbWire_destroy(wire)
    # The router reads the guides of every net, special ones too.
    net.clearGuides()
    net.setSpecial()


# WIRES BETWEEN SESSIONS
# A wire is written as its decoder's operations and encoded again in the
# same order, so that junction numbers stay as they were.
def dump_wire(wire):
    ops = []
    decoder = D()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op == D.PATH:
            ops.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
        elif op == D.JUNCTION:
            ops.append(["junction", decoder.getJunctionValue(), decoder.getWireType(), decoder.getLayer().getName()])
        elif op == D.SHORT:
            ops.append(["short", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()])
        elif op == D.VWIRE:
            ops.append(["vwire", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()])
        elif op == D.POINT:
            ops.append(["point", *decoder.getPoint()])
        elif op == D.POINT_EXT:
            ops.append(["point_ext", *decoder.getPoint_ext()])
        elif op == D.TECH_VIA:
            ops.append(["tech_via", decoder.getTechVia().getName()])
        elif op == D.VIA:
            ops.append(["via", decoder.getVia().getName()])
        elif op == D.RECT:
            # The decoder's rectangle comes back through output arguments,
            # which Python lacks: its four offsets are read from the wire.
            index = decoder.getJunctionId()
            ops.append(["rect"] + [wire.getData(index + i) for i in range(4)])
        elif op == D.ITERM:
            term = decoder.getITerm()
            ops.append(["iterm", term.getInst().getName(), term.getMTerm().getName()])
        elif op == D.BTERM:
            ops.append(["bterm", decoder.getBTerm().getName()])
        elif op == D.RULE:
            ops.append(["rule", decoder.getRule().getNonDefaultRule().getName()])
        else:
            sys.exit(f"trunk eco: wire operation {op} not understood")
    return ops


def encode_wire(block, net, ops):
    tech = block.getDb().getTech()
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for position, op in enumerate(ops):
        kind = op[0]
        # A rule follows the operation of the path that it belongs to.
        rule = None
        following = ops[position + 1] if position + 1 < len(ops) else None
        if kind in ("path", "junction") and following is not None and following[0] == "rule":
            rule = block.findNonDefaultRule(following[1]) or tech.findNonDefaultRule(following[1])
            if rule is None:
                sys.exit(f"trunk eco: no non-default rule {following[1]}")
        if kind == "rule":
            continue
        elif kind == "path":
            layer = tech.findLayer(op[1])
            if rule is None:
                encoder.newPath(layer, op[2])
            else:
                encoder.newPath(layer, op[2], rule.getLayerRule(layer))
        elif kind == "junction":
            if rule is None:
                encoder.newPath(op[1], op[2])
            else:
                encoder.newPath(op[1], op[2], rule.getLayerRule(tech.findLayer(op[3])))
        elif kind == "short":
            encoder.newPathShort(op[1], tech.findLayer(op[2]), op[3])
        elif kind == "vwire":
            encoder.newPathVirtualWire(op[1], tech.findLayer(op[2]), op[3])
        elif kind == "point":
            encoder.addPoint(op[1], op[2])
        elif kind == "point_ext":
            encoder.addPoint(op[1], op[2], op[3])
        elif kind == "tech_via":
            via = tech.findVia(op[1])
            if via is None:
                sys.exit(f"trunk eco: no technology via {op[1]}")
            encoder.addTechVia(via)
        elif kind == "via":
            via = block.findVia(op[1])
            if via is None:
                sys.exit(f"trunk eco: no block via {op[1]}")
            encoder.addVia(via)
        elif kind == "rect":
            encoder.addRect(*op[1:5])
        elif kind == "iterm":
            encoder.addITerm(block.findInst(op[1]).findITerm(op[2]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(op[1]))
        else:
            sys.exit(f"trunk eco: wire operation {kind} not understood")
    encoder.end()


# CLIMB WINDOWS
# Routed alone, with nothing else in their way, the trunks still ran on M2
# to M5 beside their pins and dipped to M5 under the power landings on M6
# (trial t24a: 109 long escapes and 32 runs away from pins): to the detailed
# router a run on M4 costs what one on M6 does, and the guides only weight
# the layers. In the trunks' session, every layer from M2 to M5 is blocked
# but in a window around each trunk pin, so that a trunk leaves the trunk
# layers only to climb to its pins. A window is the pin's box widened by
# WINDOW_MARGIN, or by WINDOW_MARGIN_POWER where power holds every climb on
# the pin, so that the climb can step past the strap. With 0.2 and 0.4 um
# (trial t24b), 21 runs were left, mostly between two pins whose windows
# met, which the router joined on M2 or M3. With 0.1 and 0.25 um (trial
# t24c), the router still had 96 violations at the windows' edges after
# four passes, and ran out of the machine's 48 GB in the fifth.
WINDOW_LAYERS = ["M2", "M3", "M4", "M5"]
WINDOW_MARGIN = 200
WINDOW_MARGIN_POWER = 400


def trunk_windows(trunks, power_pins):
    windows = []
    for net in trunks:
        boxes = [(term.getBBox(), f"{term.getInst().getName()}/{term.getMTerm().getName()}") for term in net.getITerms()]
        for term in net.getBTerms():
            for pin in term.getBPins():
                boxes.append((pin.getBBox(), term.getName()))
        for box, name in boxes:
            margin = WINDOW_MARGIN_POWER if name in power_pins else WINDOW_MARGIN
            windows.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    return windows


def block_outside(block, windows):
    """Obstructions on WINDOW_LAYERS over the die but the windows: horizontal bands cut at every window edge."""
    die = block.getDieArea()
    edges = sorted({die.yMin(), die.yMax()} | {y for window in windows for y in (window[1], window[3])
                                               if die.yMin() < y < die.yMax()})
    tech = block.getDb().getTech()
    layers = [tech.findLayer(name) for name in WINDOW_LAYERS]
    count = 0
    for y0, y1 in zip(edges, edges[1:]):
        cuts = sorted((max(w[0], die.xMin()), min(w[2], die.xMax())) for w in windows if w[1] < y1 and w[3] > y0)
        x = die.xMin()
        spans = []
        for x0, x1 in cuts:
            if x0 > x:
                spans.append((x, x0))
            x = max(x, x1)
        if x < die.xMax():
            spans.append((x, die.xMax()))
        for x0, x1 in spans:
            for layer in layers:
                odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
                count += 1
    return count


def write_scratch(design, work, phase, nets):
    """The held database as DEF, the routed nets' guides and their names, for the route session."""
    block = design.getBlock()
    with open(os.path.join(work, f"{phase}.guide"), "w") as handle:
        for name in sorted(nets):
            handle.write(f"{name}\n(\n")
            for guide in block.findNet(name).getGuides():
                box = guide.getBox()
                handle.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
            handle.write(")\n")
    write_json(os.path.join(work, f"{phase}_nets.json"), sorted(nets))
    odb.write_def(block, os.path.join(work, f"{phase}.def"))


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle)


def read_json(path):
    if not os.path.exists(path):
        sys.exit(f"trunk eco: {path} is missing; run the earlier step first")
    with open(path) as handle:
        return json.load(handle)


def step_trunks(args):
    design = load(args.start)
    block = design.getBlock()
    read_liberty(design)
    trunks = trunk_nets(design, block)
    trunk_names = {net.getName() for net in trunks}
    index = ShapeIndex(block, set())
    window, pins, power_pins = window_nets(block, trunks, index)
    print(f"trunk eco: {len(trunks)} trunk nets; trunk pins: {pins['free']} with a free climb, "
          f"{pins['window']} whose best climb is held by signal wires, {pins['power only']} with every climb under power")
    print(f"trunk eco: {len(window)} window nets hold those climbs")
    write_json(os.path.join(args.work, "plan.json"),
               {"trunks": sorted(trunk_names), "window": window, "pins": pins})
    db = block.getDb()
    write_json(os.path.join(args.work, "libraries.json"),
               {"tech": db.getTech().getName(), "libs": [lib.getName() for lib in db.getLibs()]})
    region = Region(block, trunks)
    held = 0
    for net in signal_nets(block):
        name = net.getName()
        if name in trunk_names:
            wire = net.getWire()
            if wire is not None:
                odb.dbWire_destroy(wire)
        elif name in window:
            wire = net.getWire()
            if wire is not None:
                odb.dbWire_destroy(wire)
            net.clearGuides()
            net.setSpecial()
        else:
            hold(block, net, region)
            held += 1
    print(f"trunk eco: {held} nets held within {len(region.cells)} global-route cells; the trunk nets are routed alone")
    windows = trunk_windows(trunks, power_pins)
    obstructions = block_outside(block, windows)
    print(f"trunk eco: {WINDOW_LAYERS[0]} to {WINDOW_LAYERS[-1]} blocked by {obstructions} obstructions "
          f"but in {len(windows)} windows at the trunk pins")
    write_scratch(design, args.work, "trunks", trunk_names)


# ROUTE SESSIONS
# The detailed router runs on the held database read from DEF: run on the
# database itself, it routed the trunks clean and then crashed while
# writing its pin access points back (odb::dbITerm::setAccessPoint).
def step_route(args):
    nets = read_json(os.path.join(args.work, "trunks_nets.json"))
    tech = Tech()
    design = Design(tech)
    SESSION.extend([tech, design])
    libraries = read_json(os.path.join(args.work, "libraries.json"))
    for name in [libraries["tech"]] + libraries["libs"]:
        path = os.path.join(args.lef_dir, f"{name}.lef")
        if not os.path.exists(path):
            sys.exit(f"trunk eco: no LEF {path} for library {name}")
        design.evalTclString(f"read_lef {{{path}}}")
    design.evalTclString(f"read_def {{{os.path.join(args.work, 'trunks.def')}}}")
    design.evalTclString(f"read_guides {{{os.path.join(args.work, 'trunks.guide')}}}")
    design.evalTclString(f"set_thread_count {THREADS[0]}")
    # The flow's layer range; without it the router took M8 for some trunks.
    design.evalTclString("set_routing_layers -signal M2-M7")
    report = os.path.join(args.work, "trunks_drc.rpt")
    if os.path.exists(report):
        os.remove(report)
    message = design.evalTclString(
        f"if {{[catch {{detailed_route -output_drc {report} -droute_end_iter 20 -or_seed 1 -verbose 1}} message]}} "
        "{set message} else {set message {}}")
    if message:
        sys.exit(f"trunk eco: detailed_route failed: {message}")
    block = design.getBlock()
    unrouted = [name for name in nets if block.findNet(name) is None or block.findNet(name).getWire() is None]
    if unrouted:
        sys.exit(f"trunk eco: the detailed router left {len(unrouted)} nets without a wire, {' '.join(unrouted[:10])}")
    write_json(os.path.join(args.work, "trunks.json"), {name: dump_wire(block.findNet(name).getWire()) for name in nets})
    violations = read_violations(report)
    print(f"trunk eco: {len(nets)} trunk nets routed, {len(violations)} violations left")
    # A trunk that the router could only climb beside a held signal wire
    # leaves a violation between the two, which the repair sessions clear
    # by moving the signal wire. A violation against the session's own
    # obstructions, which the block does not have, is a run that the trunk
    # report judges. Anything else fails.
    beside, crossings, other = route_violations(violations, set(nets), block)
    if other:
        sys.exit(f"trunk eco: the trunks route left {len(other)} violations that the repair cannot clear, "
                 f"first {other[0]}; see {report}")
    print(f"trunk eco: {len(beside)} held signal nets beside the new climbs, left to the repair; "
          f"{crossings} violations against the climb windows' obstructions")


def route_violations(violations, trunks, block):
    """The trunks route's violations: held signal nets beside a trunk, runs against the obstructions, the rest."""
    beside = set()
    crossings = 0
    other = []
    for kind, sources, where in violations:
        names = [source[4:] for source in sources if source.startswith("net:")]
        others = [source for source in sources if not source.startswith("net:")]
        held = [name for name in names if name not in trunks]
        if len(sources) == 2 and len(names) == 2 and len(held) == 1 and block.findNet(held[0]) is not None \
                and block.findNet(held[0]).getSigType() not in ("POWER", "GROUND"):
            beside.add(held[0])
        elif len(names) == 1 and names[0] in trunks and others and all(source == "obstruction:" for source in others):
            # The router names each obstruction that a run comes near; in
            # the first make trunk run on a rebuilt database one run came
            # near four.
            crossings += 1
        else:
            other.append(f"{kind}: {' '.join(sources)} {where}")
    return beside, crossings, other


def read_violations(report):
    """The router's report as (type, sources, where) for each violation."""
    if not os.path.exists(report):
        sys.exit(f"trunk eco: the detailed router wrote no report {report}")
    violations = []
    kind = sources = None
    with open(report) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                sources = None
            elif line.startswith("srcs:"):
                sources = line.split()[1:]
            elif line.startswith("bbox =") and kind is not None:
                if sources is None:
                    sys.exit(f"trunk eco: a violation without sources in {report}: {line}")
                violations.append((kind, sources, line[len("bbox = "):]))
                kind = sources = None
            elif line:
                sys.exit(f"trunk eco: line not understood in {report}: {line}")
    return violations


# REPAIR ON THE MERGED DATABASE
# In r24 the window nets were routed again in scratch sessions that held
# every other net as special wires. The detailed router did not apply
# corner spacing and end-of-line rules against those, and the merged
# database failed sign-off's routing check with 408 such violations; the
# window nets, routed again from their pins around the new trunks, also
# grew by 4% (one of them past the data slew limit). Here the new trunk
# wires go into the start database, where every other net keeps its wire,
# and the detailed router repairs the block with every net regular. Its
# first pass holds the trunks' wires FIXED, so that it moves the signal
# wires that the climbs cut rather than the trunks (trial t25a, with the
# trunks left ROUTED: the trunk report rose from 21 problems to 34). It
# does not apply corner spacing against a FIXED wire either (trial t25b:
# 15 such violations beside trunks in sign-off's routing check), so a
# second pass with the trunks ROUTED repairs those.
def set_wire_type(block, net, kind):
    ops = dump_wire(net.getWire())
    for op in ops:
        if op[0] in ("path", "junction"):
            op[2] = kind
        elif op[0] in ("short", "vwire"):
            op[3] = kind
    encode_wire(block, net, ops)


# PIN CONTACTS ON A WORKER'S EDGE
# The detailed router works in boxes of whole gcells. In a box, it ties a
# pin to a wire whose truncated end lies on the pin's metal in the box, and
# then stops with DRT-1231 if none of the pin's access points lies in the
# box too. A truncated end that lies exactly on a gcell line falls in the
# boxes on both sides of it. Release 1.0's rebuilt database holds five such
# ends, each on the M2 shape of a standard cell pin, where an earlier route
# had cut its wire at a box edge while the pin's access point lies past the
# line (run r26); the first repair pass stopped on one of them, the scan
# enable pin of u_tracker/g_queue[3].data_q[307], in its third iteration,
# whose boxes have an edge on that line. Such a net loses its wire before
# each pass, and the router routes it again from its pins and guides. Ends
# on the pins of the macros are left: in these databases they lie at the
# centre of a pin 24 nm wide, and no pass has stopped on one.
def edge_contacts(block, nets):
    """Nets with a truncated wire end on a standard cell pin, on a gcell line, away from its access point."""
    grid = block.getGCellGrid()
    lines_x, lines_y = set(grid.getGridX()), set(grid.getGridY())
    found = {}
    for net in nets:
        wire = net.getWire()
        if wire is None:
            continue
        ends = []
        layer = None
        decoder = D()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == D.END_DECODE:
                break
            if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
                layer = decoder.getLayer().getName()
            elif op == D.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                if ext == 0 and (x in lines_x or y in lines_y):
                    ends.append((layer, x, y))
            elif op == D.TECH_VIA:
                via = decoder.getTechVia()
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                layer = top if layer == bottom else bottom
            elif op == D.VIA:
                via = decoder.getVia()
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                layer = top if layer == bottom else bottom
        if not ends:
            continue
        for term in net.getITerms():
            inst = term.getInst()
            if inst.getMaster().isBlock():
                continue
            x0, y0 = inst.getLocation()
            access = {(x0 + ap.getPoint()[0], y0 + ap.getPoint()[1]) for ap in term.getPrefAccessPoints()}
            shapes = [(tl.getName(), r.xMin(), r.yMin(), r.xMax(), r.yMax()) for tl, r in term.getGeometries()]
            for layer, x, y in ends:
                if (x, y) in access:
                    continue
                if any(name == layer and a <= x <= c and b <= y <= d for name, a, b, c, d in shapes):
                    found.setdefault(net.getName(), []).append(
                        f"{inst.getName()}/{term.getMTerm().getName()} {layer} ({x / 1000:.3f}, {y / 1000:.3f})")
    return found


def clear_edge_contacts(block, keep):
    found = edge_contacts(block, signal_nets(block))
    held = sorted(set(found) & keep)
    if held:
        sys.exit(f"trunk eco: trunk nets with a wire end on a pin at a gcell line: {' '.join(held)}")
    for name in sorted(found):
        odb.dbWire_destroy(block.findNet(name).getWire())
        print(f"trunk eco: {name} loses its wire for its end at a gcell line on {'; '.join(found[name])}")
    print(f"trunk eco: {len(found)} nets lose their wires for an end on a pin at a gcell line")


def step_repair(args):
    plan = read_json(os.path.join(args.work, "plan.json"))
    design = load(args.start)
    block = design.getBlock()
    for wires in args.apply or []:
        for name, ops in sorted(read_json(os.path.join(args.work, wires)).items()):
            encode_wire(block, block.findNet(name), ops)
    clear_edge_contacts(block, set(plan["trunks"]))
    trunks = [block.findNet(name) for name in plan["trunks"]] if args.trunks == "fixed" else []
    for net in trunks:
        set_wire_type(block, net, "FIXED")
    design.evalTclString("set_routing_layers -signal M2-M7")
    report = os.path.join(args.work, f"repair_{args.trunks}_drc.rpt")
    if os.path.exists(report):
        os.remove(report)
    message = design.evalTclString(
        f"if {{[catch {{detailed_route -output_drc {report} -droute_end_iter 20 -or_seed 1 -verbose 1}} message]}} "
        "{set message} else {set message {}}")
    if message:
        sys.exit(f"trunk eco: detailed_route failed: {message}")
    violations = read_violations(report)
    unrouted = [net.getName() for net in signal_nets(block) if net.getWire() is None and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1]
    if unrouted:
        sys.exit(f"trunk eco: the repair left {len(unrouted)} nets without a wire, {' '.join(unrouted[:10])}")
    for net in trunks:
        set_wire_type(block, net, "ROUTED")
    print(f"trunk eco: repair on the merged database with the trunks {args.trunks}, {len(violations)} violations left")
    if violations:
        sys.exit(f"trunk eco: the repair left {len(violations)} violations, see {report}")
    design.writeDb(args.output)
    print(f"trunk eco: written {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=["trunks", "route", "repair"])
    parser.add_argument("--start", required=True, help="the routed database that the ECO changes")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--lef-dir", help="route: the kit's LEF folder, with a file for each library of the start database")
    parser.add_argument("--output", help="repair: the database written")
    parser.add_argument("--apply", action="append", help="repair: wires (a JSON file of the work folder) written first")
    parser.add_argument("--trunks", choices=["fixed", "routed"], default="fixed",
                        help="repair: whether the router may move the trunks' wires")
    args = parser.parse_args()
    if args.step == "route" and not args.lef_dir:
        parser.error("route needs --lef-dir")
    if args.step == "repair" and not args.output:
        parser.error(f"{args.step} needs --output")
    os.makedirs(args.work, exist_ok=True)
    THREADS[0] = args.threads
    {"trunks": step_trunks, "route": step_route, "repair": step_repair}[args.step](args)


main()

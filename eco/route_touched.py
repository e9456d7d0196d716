# Routes the nets of the fingerprint fix and nothing else (openroad -python)
#
# The router on the full database reroutes far more than the nets that
# changed, so the routing is done in a scratch copy read from DEF: the cells
# and wires around the changed nets, every other net special and its wires
# fixed shapes. The new wires are then copied into the edited database, whose
# other wires stay untouched. The router does not hold its wires to the corner
# spacing of special shapes, so the copy is checked with the router's own
# checker among the real wires, and each marker on a changed net becomes a
# fixed shape in the scratch copy before that net is routed again.

import os
import re
import subprocess
import sys

import odb
import openroad

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
top_layer = os.environ.get("ECO_TOP_LAYER", "M4")
threads = int(os.environ.get("NUM_CORES", "4"))
margin_um = 15.0
keepout_step_um = 0.01
rounds = 6

with open(os.path.join(results, "fingerprint_zero_nets.txt")) as names:
    touched = {line.strip() for line in names if line.strip()}
with open(os.path.join(results, "fingerprint_zero_lefs.txt")) as names:
    lefs = [line.strip() for line in names if line.strip()]

Decoder = odb.dbWireDecoder


# The decoder gives no patch rectangles to Python, so they are read from the
# wire's own data: an opcode 14 and its four operands, offsets from the point
# before them.
def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == 14:
            rects.append([wire.getData(index + offset) for offset in range(4)])
    return rects


def patch_boxes(wire):
    rects = raw_rects(wire)
    boxes = []
    decoder = Decoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode == Decoder.POINT:
            point = decoder.getPoint()
        elif opcode == Decoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == Decoder.RECT:
            dx1, dy1, dx2, dy2 = rects.pop(0)
            boxes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
    return boxes


def overlaps(box, window):
    return box.xMin() < window[2] and window[0] < box.xMax() and box.yMin() < window[3] and window[1] < box.yMax()


# Scratch copy
tech = openroad.Tech()
for lef in lefs:
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(os.path.join(results, "fingerprint_zero_edit.def"))
scratch = design.getBlock()
dbu = scratch.getDbUnitsPerMicron()
openroad.set_thread_count(threads)

missing = [name for name in sorted(touched) if scratch.findNet(name) is None]
if missing:
    sys.exit(f"route_touched: nets not in the scratch copy: {missing}")

# Window: the changed nets' pins and a margin
pins = [iterm.getBBox() for name in touched for iterm in scratch.findNet(name).getITerms()]
margin = int(margin_um * dbu)
window = (min(box.xMin() for box in pins) - margin, min(box.yMin() for box in pins) - margin,
          max(box.xMax() for box in pins) + margin, max(box.yMax() for box in pins) + margin)
print("route_touched: window %.2f %.2f %.2f %.2f um" % tuple(value / dbu for value in window))

# Cells outside the window go
removed = 0
for inst in list(scratch.getInsts()):
    if not overlaps(inst.getBBox(), window):
        odb.dbInst_destroy(inst)
        removed += 1

# Held nets: their wires in the window become special wires of the same
# shapes, and every held net is special, so that nothing routes it
held = 0
for net in scratch.getNets():
    if net.getName() in touched or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        boxes = []
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            step = odb.dbWirePathShape()
            while paths.getNextShape(step):
                shape = step.shape
                if not overlaps(shape.getBox(), window):
                    continue
                if shape.isVia():
                    via = shape.getTechVia()
                    if via is None:
                        via = shape.getVia()
                    boxes.append((via, *shape.getViaXY()))
                else:
                    box = shape.getBox()
                    boxes.append((shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if boxes:
            boxes += patch_boxes(wire)
            special = odb.dbSWire_create(net, "ROUTED")
            for entry in boxes:
                odb.dbSBox_create(special, *entry, "NONE")
            held += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
print(f"route_touched: {removed} cells outside the window removed, {held} nets held as special wires, "
      f"{len(touched)} to route")

# Routing
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal M2-{top_layer}")
design.evalTclString("global_route -verbose")


def route(round_index):
    design.evalTclString(
        f"detailed_route -output_drc {reports}/fingerprint_zero_route_{round_index}_drc.rpt -verbose 1")


def target_layer(target_tech, layer):
    return target_tech.findLayer(layer.getName())


def copy_wire(source_net, target, target_tech):
    target_net = target.findNet(source_net.getName())
    if target_net.getWire() is not None:
        sys.exit(f"route_touched: {target_net.getName()} still has a wire in the edited database")
    wire = source_net.getWire()
    if wire is None:
        sys.exit(f"route_touched: {source_net.getName()} was not routed")
    copy = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(copy)
    decoder = Decoder()
    decoder.begin(wire)
    junctions = {}
    rects = raw_rects(wire)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode == Decoder.PATH:
            encoder.newPath(target_layer(target_tech, decoder.getLayer()), decoder.getWireType())
        elif opcode == Decoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == Decoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 target_layer(target_tech, decoder.getLayer()), decoder.getWireType())
        elif opcode == Decoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       target_layer(target_tech, decoder.getLayer()), decoder.getWireType())
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            x, y, *extension = decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext()
            if not (window[0] <= x <= window[2] and window[1] <= y <= window[3]):
                sys.exit(f"route_touched: {source_net.getName()} leaves the window at ({x}, {y})")
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, *extension)
        elif opcode == Decoder.TECH_VIA:
            via = target_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == Decoder.VIA:
            via = target.findVia(decoder.getVia().getName())
            if via is None:
                sys.exit(f"route_touched: via {decoder.getVia().getName()} is not in the database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == Decoder.RECT:
            encoder.addRect(*rects.pop(0))
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(target.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif opcode == Decoder.RULE:
            sys.exit(f"route_touched: {source_net.getName()} has a non-default rule")
        else:
            sys.exit(f"route_touched: opcode {opcode} in {source_net.getName()}")
    encoder.end()

    # The scratch copy's global routes go along, so that the database still
    # holds a global route for every net, as the estimate needs
    for guide in list(target_net.getGuides()):
        odb.dbGuide.destroy(guide)
    for guide in source_net.getGuides():
        via_layer = guide.getViaLayer()
        copied = odb.dbGuide.create(target_net, target_tech.findLayer(guide.getLayer().getName()),
                                    target_tech.findLayer(via_layer.getName()) if via_layer else None,
                                    guide.getBox(), guide.isJumper())
        copied.setIsConnectedToTerm(guide.isConnectedToTerm())
    return copy.getLength()


# Markers of the router's checker on the changed nets, among the real wires
check_script = """read_db {odb}
set block [ord::get_db_block]
drt::check_drc -box {{{box}}} -output_file {report} -marker_name eco
puts "MARKERS [[$block findMarkerCategory eco] getMarkerCount]"
"""


def markers(odb_path, report):
    script = os.path.join(results, "fingerprint_zero_check.tcl")
    with open(script, "w") as stream:
        stream.write(check_script.format(odb=odb_path, box=" ".join(map(str, window)), report=report))
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), script],
                         capture_output=True, text=True)
    if run.returncode != 0 or "MARKERS" not in run.stdout:
        sys.exit(f"route_touched: the check did not run:\n{run.stdout[-2000:]}\n{run.stderr[-2000:]}")
    found = []
    with open(report) as stream:
        for entry in stream.read().split("violation type: ")[1:]:
            kind = entry.split("\n", 1)[0].strip()
            nets = re.findall(r"net:(\S+)", entry)
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", entry)
            if box is None:
                sys.exit(f"route_touched: unread marker in {report}: {entry[:200]}")
            names = [name.replace("\\", "") for name in nets]
            if any(name in touched for name in names):
                found.append((kind, names, [float(value) for value in box.groups()[:4]], box.group(5)))
    return found


output = os.path.join(results, "5_route.odb")
keepout_net = odb.dbNet_create(scratch, "fingerprint_zero_keepout")
keepout_net.setSpecial()
keepouts = odb.dbSWire_create(keepout_net, "ROUTED")
repeats = {}
with open(os.path.join(reports, "fingerprint_zero_route.txt"), "w") as log:
    route(0)
    for round_index in range(rounds):
        target_db = odb.dbDatabase.create()
        odb.read_db(target_db, os.path.join(results, "fingerprint_zero_edit.odb"))
        target = target_db.getChip().getBlock()
        total = 0
        lengths = {}
        for name in sorted(touched):
            lengths[name] = copy_wire(scratch.findNet(name), target, target_db.getTech())
            total += lengths[name]
        odb.write_db(target_db, output)
        found = markers(output, os.path.join(reports, f"fingerprint_zero_check_{round_index}.rpt"))
        log.write(f"round {round_index}: {total / dbu:.2f} um of wire, {len(found)} markers on the changed nets\n")
        for kind, names, box, layer in found:
            log.write(f"  {kind} {layer} {box} {' '.join(names)}\n")
        print(f"route_touched: round {round_index}, {len(found)} markers on the changed nets")
        if not found:
            break
        if round_index == rounds - 1:
            # The database is kept, so that sign-off's routing and DRC checks
            # judge what is left.
            log.write(f"{len(found)} markers left after {rounds} rounds\n")
            print(f"route_touched: WARNING {len(found)} markers left after {rounds} rounds")
            break

        # Each marker becomes a shape of a special net of its own, which the
        # router keeps its spacing from (it did not take obstructions there),
        # and its changed nets lose their wires. A marker that comes back gets
        # a shape 10 nm wider on every side each time.
        for kind, names, box, layer in found:
            key = (layer, tuple(box))
            repeats[key] = repeats.get(key, -1) + 1
            keepout = repeats[key] * keepout_step_um * dbu
            odb.dbSBox_create(keepouts, openroad.get_db_tech().findLayer(layer),
                              int(box[0] * dbu - keepout), int(box[1] * dbu - keepout),
                              int(box[2] * dbu + keepout), int(box[3] * dbu + keepout), "NONE")
            for name in names:
                if name in touched and scratch.findNet(name).getWire() is not None:
                    odb.dbWire_destroy(scratch.findNet(name).getWire())

        route(round_index + 1)

    log.write("wires\n")
    for name in sorted(touched):
        log.write(f"  {name} {lengths[name] / dbu:.2f} um\n")
    log.write(f"  total {total / dbu:.2f} um\n")

print(f"route_touched: {len(touched)} nets copied, {total / dbu:.1f} um")

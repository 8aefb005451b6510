# ============================================================================
# check_floorplan.py         Placed database against the floorplan targets
# ============================================================================

import argparse
import os
import re
import sys

import odb

ROW_HEIGHT_UM = 0.27
SCAN_FLOP_AREA_UM2 = 0.3645
START_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
SIGNAL_LAYERS = ["M4", "M6"]
SUPPLY_PIN_LAYER = "M9"
TOP_SIGNAL_LAYER = "M7"

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pin_table(path):
    pins = {}
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("port,"):
            continue
        port, first, last, step, edge, layer, offset, pitch = line.split(",")
        first, last, step = int(first), int(last), int(step)
        for index, bit in enumerate(range(first, last + 1, step)):
            name = port if first < 0 else f"{port}[{bit}]"
            pins[name] = (edge, layer, float(offset) + index * float(pitch))
    return pins


def load(path):
    if not os.path.isfile(path):
        print(f"CHECK FLOORPLAN FAIL (no database {path})")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            yield shape.layer, shape.shape


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--synth-odb", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--pins", required=True)
arguments = parser.parse_args()

settings = read_settings(arguments.config)
table = read_pin_table(arguments.pins)
database, block = load(arguments.odb)
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.xMax(), die.yMax()


def um(value):
    return value / dbu


# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

site_width = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
notch_x = width - round(0.35 * width / site_width) * site_width
notch_y = height - round(0.40 * height / row_height) * row_height
notch = (notch_x, notch_y, width, height)
l_area = um(width) * um(height) - um(width - notch_x) * um(height - notch_y)

report("outline", die.xMin() == 0 and die.yMin() == 0 and width == 2 * height
       and round(um(height) / ROW_HEIGHT_UM) % 2 == 0,
       f"{um(width):.3f} x {um(height):.3f} um, {um(height) / ROW_HEIGHT_UM:.0f} rows, "
       f"notch {um(width - notch_x):.3f} x {um(height - notch_y):.3f} um, L {l_area:.1f} um2")

rows_in = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *notch)]
report("notch rows", not rows_in, f"{len(rows_in)} rows reach into the notch")

cells_in = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), *notch)]
report("notch cells", not cells_in, f"{len(cells_in)} instances overlap the notch {cells_in[:3]}")

grid_in = []
wires_in = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if overlaps(box, *notch):
                grid_in.append(net.getName())
    if any(overlaps(box, *notch) for layer, box in wire_shapes(net)):
        wires_in.append(net.getName())
report("notch grid", not grid_in, f"{len(grid_in)} supply shapes overlap the notch")
report("notch wires", not wires_in, f"{len(wires_in)} routed nets reach into the notch")

pins_in = []
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if overlaps(box, *notch):
                pins_in.append(term.getName())
report("notch pins", not pins_in, f"{len(pins_in)} pin shapes in the notch {pins_in[:3]}")

keepouts = [b for b in block.getBlockages()
            if (b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax()) == notch]
obstructed = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
              if (o.getBBox().xMin(), o.getBBox().yMin(), o.getBBox().xMax(), o.getBBox().yMax()) == notch}
routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
report("notch keep-outs", len(keepouts) == 1 and set(routing) <= obstructed,
       f"{len(keepouts)} placement blockage, obstructions on {sorted(set(routing) & obstructed)}")

# ----------------------------------------------------------------------------
# North and south edges
# ----------------------------------------------------------------------------

# Supply shapes keep half a minimum spacing clear of the abutting edges
too_close = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            margin = layer.getSpacing() // 2 if layer is not None and layer.getSpacing() else 0
            if box.yMin() < margin or box.yMax() > height - margin:
                too_close.append((net.getName(), layer.getName() if layer else "via", um(box.yMin())))
report("edge clearance", not too_close, f"{len(too_close)} supply shapes within half a spacing of an edge {too_close[:2]}")

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

synth_database, synth_block = load(arguments.synth_odb)
cell_area = 0.0
scan_growth = 0.0
for inst in synth_block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    area = um(master.getWidth()) * um(master.getHeight())
    cell_area += area
    if master.getName().startswith("DFF"):
        scan_growth += SCAN_FLOP_AREA_UM2 - area

macro_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
                 for i in block.getInsts() if i.getMaster().isBlock())
start = 100.0 * (cell_area + scan_growth + macro_area) / l_area
report("start utilization", abs(start - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{start:.2f}% over the L core (A {cell_area + scan_growth:.1f} um2 with scan, "
       f"M {macro_area:.1f} um2, outline set for A {settings.get('OUTLINE_CELL_AREA', '?')})")

placed_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
                  for i in block.getInsts() if not i.getMaster().isBlock())
print(f"INFO placed utilization {100.0 * (placed_area + macro_area) / l_area:.2f}% "
      f"over the L core ({placed_area:.1f} um2 of cells, taps and buffers)")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

wrong = []
placed = set()
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        if layers != {SUPPLY_PIN_LAYER}:
            wrong.append(f"{name} on {sorted(layers)}")
        continue
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if name not in table:
        wrong.append(f"{name} not in the pin table")
        continue
    if len(boxes) != 1:
        wrong.append(f"{name} has {len(boxes)} shapes")
        continue
    box = boxes[0]
    edge, layer, offset = table[name]
    side = "west" if box.xMin() == 0 else "east" if box.xMax() == width else "none"
    centre = um(box.yMin() + box.yMax()) / 2
    if side != edge or box.getTechLayer().getName() != layer or layer not in SIGNAL_LAYERS \
            or abs(centre - offset) > 0.0005:
        wrong.append(f"{name} {side} {box.getTechLayer().getName()} {centre:.3f}, table {edge} {layer} {offset:.3f}")
    placed.add(name)
missing = sorted(set(table) - placed)
report("pins", not wrong and not missing,
       f"{len(placed)} signal pins as the table, {len(wrong)} wrong {wrong[:3]}, {len(missing)} missing {missing[:3]}")

# Neighbours on one edge and layer stay two routing pitches apart
rows = {}
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            key = (box.xMin() == 0, box.getTechLayer().getName())
            rows.setdefault(key, []).append((box.yMin() + box.yMax()) // 2)
crowded = []
for (west, layer), centres in rows.items():
    if layer not in SIGNAL_LAYERS:
        continue
    pitch = tech.findLayer(layer).getPitch()
    centres.sort()
    crowded += [(layer, um(a)) for a, b in zip(centres, centres[1:]) if b - a < 2 * pitch]
report("pin spacing", not crowded, f"{len(crowded)} pins closer than two pitches to a neighbour {crowded[:3]}")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

core = block.getCoreArea()
macros = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        match = re.search(r"g_bank\\?\[(\d+)\\?\]\.u_sram_([abc])", inst.getName())
        macros[(match.group(2), int(match.group(1))) if match else inst.getName()] = inst
problems = []
expected = [(kind, bank) for kind in "abc" for bank in (0, 1)]
if sorted(macros, key=str) != sorted(expected, key=str):
    problems.append(f"found {sorted(macros, key=str)}")
else:
    order = sorted(expected, key=lambda key: macros[key].getBBox().xMin())
    if order != expected:
        problems.append(f"west to east {order}")
    for (kind, bank), inst in macros.items():
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient != ("R180" if bank == 0 else "MX"):
            problems.append(f"{kind}{bank} is {orient}")
        if box.yMax() != core.yMax():
            problems.append(f"{kind}{bank} top at {um(box.yMax()):.3f}, core edge {um(core.yMax()):.3f}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{kind}{bank} is {inst.getPlacementStatus()}")
        if overlaps(box, *notch):
            problems.append(f"{kind}{bank} overlaps the notch")
report("macros", not problems, f"{len(macros)} macros, {problems if problems else 'R180/MX pairs A, B, C, tops on the core edge'}")

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
low = settings.get("MIN_ROUTING_LAYER", "")
high = settings.get("MAX_ROUTING_LAYER", "")
settings_ok = low in levels and high == TOP_SIGNAL_LAYER and levels[low] >= levels["M1"]
high_wires = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if any(levels.get(layer.getName(), 0) > levels[TOP_SIGNAL_LAYER] for layer, box in wire_shapes(net)):
        high_wires.append(net.getName())
grid_top = max((levels.get(box.getTechLayer().getName(), 0)
                for net in block.getNets() for swire in net.getSWires()
                for box in swire.getWires() if box.getTechLayer() is not None), default=0)
report("routing layers", settings_ok and not high_wires and grid_top == levels[SUPPLY_PIN_LAYER],
       f"signals {low} to {high}, {len(high_wires)} signal nets above {TOP_SIGNAL_LAYER}, "
       f"grid up to {[n for n, v in levels.items() if v == grid_top]}")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is traced from its scan_in port through buffers, scan inputs and
# lockup latches to its scan_out port. Every scan flip-flop must lie on one
# chain, the chains must be balanced within 5% of the shortest, a lockup latch
# must stand wherever a chain changes clock, no chain may end on a
# synchronizer's first stage, and every scan enable must reach scan_en.
SCAN_CHAINS = 8
SCAN_BALANCE = 0.05
PASS_THROUGH = re.compile(r"^(BUF|HB)")


def master_name(inst):
    return inst.getMaster().getName()


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def forward(net, seen):
    """Chain successors of a net: scan inputs, lockup latch inputs and output
    ports, through buffers."""
    found = []
    stack = [net]
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName(), None))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            name = master_name(inst)
            pin = iterm.getMTerm().getName()
            if name.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst.getName(), inst))
            elif name.startswith("DLL") and pin == "D":
                found.append(("lockup", inst.getName(), inst))
            elif PASS_THROUGH.match(name):
                out = output_iterm(inst)
                if out is not None:
                    stack.append(out.getNet())
    return found


def clock_root(inst, cache={}):
    net = inst.findITerm("CLK").getNet()
    path = []
    root = None
    while net is not None and root is None:
        if net.getId() in cache:
            root = cache[net.getId()]
            break
        path.append(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                root = bterm.getName()
        if root is not None:
            break
        driver = driver_of(net)
        if driver is None:
            root = "undriven"
            break
        source = driver.getInst()
        pin = "CLK" if master_name(source).startswith("ICG") else "A"
        if source.findITerm(pin) is None:
            root = f"driven by {master_name(source)}"
            break
        net = source.findITerm(pin).getNet()
    for net_id in path:
        cache[net_id] = root
    return root


def reaches_port(net, port):
    while net is not None:
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            return True
        driver = driver_of(net)
        if driver is None or not PASS_THROUGH.match(master_name(driver.getInst())):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


scan_flops = {inst.getName(): inst for inst in block.getInsts() if master_name(inst).startswith("SDFH")}
plain_flops = [inst.getName() for inst in block.getInsts()
               if not inst.getMaster().isBlock() and inst.getMaster().isSequential()
               and not re.match(r"^(SDFH|ICG|DLL)", master_name(inst))]
problems = []
lengths = []
on_chain = set()
lockups = 0
for chain in range(SCAN_CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        problems.append(f"scan_in[{chain}] missing or open")
        continue
    seen = set()
    successors = forward(port.getNet(), seen)
    length = 0
    previous = None
    pending_lockup = False
    while True:
        if len(successors) != 1:
            problems.append(f"chain {chain} forks or breaks after {length} stages: "
                            f"{[name for kind, name, inst in successors][:3]}")
            break
        kind, name, inst = successors[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                problems.append(f"chain {chain} ends on {name}")
            elif previous is not None and re.search(r"first_stage", previous.getName()):
                problems.append(f"chain {chain} ends on synchronizer stage {previous.getName()}")
            break
        if kind == "lockup":
            lockups += 1
            pending_lockup = True
            successors = forward(inst.findITerm("Q").getNet(), seen)
            continue
        if name in on_chain:
            problems.append(f"{name} is on a chain twice")
            break
        if previous is not None and clock_root(previous) != clock_root(inst) and not pending_lockup:
            problems.append(f"chain {chain} passes from {clock_root(previous)} to {clock_root(inst)} "
                            f"without a lockup latch at {name}")
        on_chain.add(name)
        length += 1
        previous = inst
        pending_lockup = False
        successors = forward(inst.findITerm("QN").getNet(), seen)
    lengths.append(length)

off_chain = [name for name in scan_flops if name not in on_chain]
if off_chain:
    problems.append(f"{len(off_chain)} scan flip-flops on no chain, first {off_chain[0]}")
if plain_flops:
    problems.append(f"{len(plain_flops)} flip-flops without scan, first {plain_flops[0]}")
if not scan_flops:
    problems.append("no scan flip-flop")
if lengths and min(lengths) > 0 and (max(lengths) - min(lengths)) > SCAN_BALANCE * min(lengths):
    problems.append(f"chains of {min(lengths)} to {max(lengths)} exceed the {SCAN_BALANCE:.0%} balance")
loose_enables = [name for name, inst in scan_flops.items()
                 if not reaches_port(inst.findITerm("SE").getNet(), "scan_en")]
if loose_enables:
    problems.append(f"{len(loose_enables)} scan enables do not reach scan_en, first {loose_enables[0]}")
report("scan chains", not problems,
       f"{len(scan_flops)} scan flip-flops, chains {lengths}, {lockups} lockup latches"
       + (f"; {problems[:4]}" if problems else ""))

print(f"CHECK FLOORPLAN {'FAIL' if failures else 'PASS'}"
      + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)

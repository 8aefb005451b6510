# ============================================================================
# stack_check.py             Seam of two stacked copies, DRC and shorts
# ============================================================================
# Usage: $PYTHON_EXE scripts/stack_check.py GDS [--work DIR] [--overlap UM]
# Copy 1 stands on copy 0 unmirrored (R0), its south edge on the north edge of
# copy 0, as the Ferrara-CCE Integration Notes place the column. A window a
# few um either side of the seam is checked three times with the kit's DRC
# deck, as the pair and as each copy alone, and only markers of the pair that
# neither copy has alone count. The window's metal and vias are then checked
# for shapes that join the copies and for nets that hold both supplies, and
# every layer's smallest distance across the seam is measured. --overlap
# lowers copy 1 by the given amount to show the check failing. Exit 1 on any
# new marker, seam contact, supply short or check that cannot run.

import argparse
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
DRC_DECK = os.path.join(PLATFORM, "drc/asap7.lydrc")
TECH_FILE = os.path.join(PLATFORM, "KLayout/asap7.lyt")
MACRO_LEFS = [os.path.join(PLATFORM, "lef/fakeram_256x128.lef")]

ROW_HEIGHT_UM = 0.27
SUPPLY_NETS = ("VDD", "VSS")
SUPPLY_PIN_LAYER = "M9"
WINDOW_UM = 3.0
SEARCH_UM = 2.0
CPU_LIMIT = 3

failures = []
drc_processes = []
started = time.time()


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def finish():
    for process in drc_processes:
        if process.poll() is None:
            process.kill()
            process.wait()
    print(f"INFO runtime {time.time() - started:.0f} s")
    print(f"STACK CHECK {'FAIL' if failures else 'PASS'}"
          + (f" ({', '.join(failures)})" if failures else ""))
    sys.exit(1 if failures else 0)


def stop(name, detail):
    report(name, False, detail)
    finish()


def layer_key(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def layer_text(key):
    return f"{key[0]}/{key[1]}"


# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------

def read_deck(path):
    text = open(path).read()
    if "$in_gds" not in text or "$report_file" not in text:
        stop("drc deck", f"{path} takes no $in_gds and $report_file")
    layers = {name: (int(layer), int(datatype)) for name, layer, datatype
              in re.findall(r"^(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", text, re.M)}
    if not layers:
        stop("drc deck", f"{path} reads no layer")

    # Widest spacing rule per layer
    spacings = {}
    for line in text.splitlines():
        match = re.match(r"(\w+)\.", line)
        if not match or match.group(1) not in layers:
            continue
        for value, unit in re.findall(r"\.space\((\d+(?:\.\d+)?)\.(nm|um)", line):
            spacing = float(value) / (1000.0 if unit == "nm" else 1.0)
            spacings[match.group(1)] = max(spacings.get(match.group(1), 0.0), spacing)
    return layers, spacings


def read_tech(path):
    root = ElementTree.parse(path).getroot()
    symbols = {}
    for node in root.iter("symbols"):
        name, value = node.text.split("=", 1)
        symbols[name.strip()] = value.strip().strip("'")

    # Reader layer names
    layer_map = root.find("reader-options/lefdef/layer-map")
    named = {name: layer_key(key) for name, key
             in re.findall(r"'([\w.]+) : (\d+/\d+)'", layer_map.text if layer_map is not None else "")}

    # Metal and via connections up to the supply pin layer only. The file's
    # device connections join the well to contacts and would merge nets.
    top = int(SUPPLY_PIN_LAYER[1:])
    stack = []
    for node in root.iter("connection"):
        names = [name.strip() for name in node.text.split(",")]
        if all(re.fullmatch(r"[MV]\d", name) for name in names) \
                and max(int(name[1:]) for name in names if name[0] == "M") <= top:
            stack.append(names)
    metals = [f"M{level}" for level in range(1, top + 1)]
    vias = [f"V{level}" for level in range(1, top)]
    missing = [name for name in metals + vias
               if name not in symbols or not re.fullmatch(r"\d+/\d+", symbols[name])]
    linked = {name for names in stack for name in names}
    if missing or not set(metals + vias) <= linked:
        stop("technology", f"{path} lacks {missing or sorted(set(metals + vias) - linked)} in its connectivity")

    # Label layers per metal
    layers = {name: layer_key(symbols[name]) for name in metals + vias}
    labels = {name: [named[f"{name}.{kind}"] for kind in ("LABEL", "PIN") if f"{name}.{kind}" in named]
              for name in metals}
    outline = named.get("DIEAREA")
    if outline is None:
        stop("technology", f"{path} maps no DIEAREA layer")
    return stack, layers, labels, outline


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            stop("macro abstracts", f"no LEF {path}")
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


# ----------------------------------------------------------------------------
# Clips
# ----------------------------------------------------------------------------

def place_clip(layout, top, placement, window, name):
    clipped = layout.clip(top.cell_index(), window.transformed(placement.inverted()))
    cell = layout.create_cell(name)
    cell.insert(db.CellInstArray(clipped, placement))
    return cell


# Regions and texts are copied out of the layout, since checks between two
# regions that still referred to it gave wrong distances
def flat_region(cell, index):
    region = db.Region()
    region.insert(cell.begin_shapes_rec(index))
    return region


def flat_texts(cell, index):
    texts = db.Texts()
    texts.insert(cell.begin_shapes_rec(index))
    return texts


# The clips are written flat, so that markers of the pair and of each copy
# alone compare by position
def write_flat(layout, cell, path):
    flat = db.Layout()
    flat.dbu = layout.dbu
    target = flat.create_cell(cell.name)
    for index in layout.layer_indexes():
        shapes = target.shapes(flat.layer(layout.get_info(index)))
        shapes.insert(flat_region(cell, index))
        shapes.insert(flat_texts(cell, index))
    flat.write(path)


# Outlines of abstracts
def abstract_outlines(layout, top, sizes):
    outlines = db.Region()
    names = set()
    unknown = set()
    for inst in top.each_inst():
        cell = inst.cell
        if not cell.is_empty():
            continue
        if cell.name not in sizes:
            unknown.add(cell.name)
            continue
        names.add(cell.name)
        width, height = sizes[cell.name]
        outlines.insert(db.DBox(0, 0, width, height).to_itype(layout.dbu).transformed(inst.cplx_trans))
    return outlines, names, unknown


# ----------------------------------------------------------------------------
# DRC
# ----------------------------------------------------------------------------

def hold_cpus():
    allowed = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, allowed[:CPU_LIMIT])


def start_drc(deck, gds, work, name):
    database_path = os.path.join(work, f"{name}.lyrdb")
    log_path = os.path.join(work, f"{name}.log")
    if os.path.exists(database_path):
        os.remove(database_path)

    # The deck asks for eight threads, so KLayout is held to three CPUs
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={database_path}"]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, preexec_fn=hold_cpus)
    drc_processes.append(process)
    return process, database_path, log_path


def read_drc(name, process, database_path, log_path):
    code = process.wait()
    if code != 0 or not os.path.isfile(database_path):
        stop("drc", f"{name} run failed with code {code}, see {log_path}")
    database = rdb.ReportDatabase("")
    database.load(database_path)

    # One rule of the deck has a blank name, so its description names it
    rules = {category.rdb_id(): category.name().strip() or category.description.split(" ")[0]
             for category in database.each_category()}
    if not rules:
        stop("drc", f"{name} report {database_path} holds no rule")
    markers = {rule: set() for rule in rules.values()}
    for item in database.each_item():
        markers[rules[item.category_id()]].add(tuple(sorted(str(value) for value in item.each_value())))
    return markers


# ----------------------------------------------------------------------------
# Seam
# ----------------------------------------------------------------------------

def point_to_edge(point, edge):
    dx, dy = edge.dx(), edge.dy()
    length = dx * dx + dy * dy
    along = 0.0 if length == 0 else ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length
    along = min(max(along, 0.0), 1.0)
    return math.hypot(point.x - edge.p1.x - along * dx, point.y - edge.p1.y - along * dy)


# EdgePair.distance gives zero for a pair of corner points, so the distance
# is taken from the end points
def pair_distance(pair):
    first, second = pair.first, pair.second
    return min(point_to_edge(first.p1, second), point_to_edge(first.p2, second),
               point_to_edge(second.p1, first), point_to_edge(second.p2, first))


def seam_distance(lower, upper, limit):
    if lower.is_empty() or upper.is_empty():
        return None
    if not lower.interacting(upper).is_empty():
        return 0.0

    # The search starts at the vertical gap, which bounds the distance from
    # below, and grows in steps, so that few edge pairs are ever formed
    gap = max(upper.bbox().bottom - lower.bbox().top, 0)
    step = max(limit // 20, 1)
    reach = gap + step
    while reach <= limit + step:
        pairs = lower.separation_check(upper, reach)
        if not pairs.is_empty():
            return min(pair_distance(pair) for pair in pairs.each())
        reach += step
    return float("inf")


def describe(distance, dbu):
    if distance == float("inf"):
        return f"beyond {SEARCH_UM:.3f} um"
    return f"{distance * dbu:.3f} um"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--work", default="build/stack_check")
parser.add_argument("--window", type=float, default=WINDOW_UM, help="um each side of the seam")
parser.add_argument("--overlap", type=float, default=0.0,
                    help="lower copy 1 by this many um, to show the check failing")
parser.add_argument("--deck", default=DRC_DECK)
parser.add_argument("--tech", default=TECH_FILE)
parser.add_argument("--lef", action="append", help="LEF of cells placed as abstracts")
arguments = parser.parse_args()

# Kit and block
for path in (arguments.gds, arguments.deck, arguments.tech):
    if not os.path.isfile(path):
        stop("inputs", f"no file {path}")
deck_layers, deck_spacings = read_deck(arguments.deck)
stack, stack_layers, label_layers, outline_layer = read_tech(arguments.tech)
sizes = read_macro_sizes(arguments.lef or MACRO_LEFS)
work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)

# Block layers
layout = db.Layout()
layout.read(arguments.gds)
if len(layout.top_cells()) != 1:
    stop("inputs", f"{arguments.gds} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu
present = {(info.layer, info.datatype): index for index, info
           in ((index, layout.get_info(index)) for index in layout.layer_indexes())}
missing = [name for name, key in stack_layers.items() if key not in present]
if missing:
    stop("inputs", f"{arguments.gds} lacks the layers {missing}")
if outline_layer not in present:
    stop("inputs", f"{arguments.gds} has no die area on {layer_text(outline_layer)}")

# ----------------------------------------------------------------------------
# Stack
# ----------------------------------------------------------------------------

# Window and placements
die = db.Region(top.begin_shapes_rec(present[outline_layer])).bbox()
height = die.height()
overlap = round(arguments.overlap / dbu)
seam = die.top
half = round(arguments.window / dbu)
window = db.Box(die.left, seam - half, die.right, seam + half)
placements = [db.Trans(0, 0), db.Trans(0, height - overlap)]
rows = height * dbu / ROW_HEIGHT_UM
print(f"INFO stack {top.name} {die.width() * dbu:.3f} x {height * dbu:.3f} um, {rows:.0f} rows, copy 1 R0 at "
      f"y = {(height - overlap) * dbu:.3f} um, window {2 * arguments.window:.1f} um over the seam"
      + (f", overlapping by {overlap * dbu:.3f} um" if overlap else ""))

# Clipped copies and their pair
copy_cells = [place_clip(layout, top, placement, window, f"{top.name}_copy{number}")
              for number, placement in enumerate(placements)]
pair_cell = layout.create_cell(f"{top.name}_pair")
for cell in copy_cells:
    pair_cell.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

# Flat shapes per copy
copies = []
for cell in copy_cells:
    regions = {key: flat_region(cell, index) for key, index in present.items()
               if key != outline_layer}
    copies.append({key: region for key, region in regions.items() if not region.is_empty()})

# ----------------------------------------------------------------------------
# DRC of the seam window
# ----------------------------------------------------------------------------

# Three runs side by side
started_runs = {}
for name, cell in (("pair", pair_cell), ("copy0", copy_cells[0]), ("copy1", copy_cells[1])):
    gds = os.path.join(work, f"{name}.gds")
    write_flat(layout, cell, gds)
    started_runs[name] = start_drc(arguments.deck, gds, work, name)
runs = {name: read_drc(name, *started) for name, started in started_runs.items()}

# New markers per rule
new_markers = {}
for rule, markers in runs["pair"].items():
    alone = runs["copy0"].get(rule, set()) | runs["copy1"].get(rule, set())
    counts = [len(runs[name].get(rule, ())) for name in ("pair", "copy0", "copy1")]
    fresh = markers - alone
    if fresh:
        new_markers[rule] = len(fresh)
    if any(counts):
        print(f"INFO drc {rule}: pair {counts[0]}, copy 0 alone {counts[1]}, "
              f"copy 1 alone {counts[2]}, new {len(fresh)}")
report("drc", not new_markers,
       f"{len(runs['pair'])} rules, {sum(len(m) for m in runs['pair'].values())} markers in the pair, "
       f"{sum(len(m) for m in runs['copy0'].values())} and {sum(len(m) for m in runs['copy1'].values())} "
       f"in the copies alone, {sum(new_markers.values())} new"
       + (f" {sorted(new_markers.items(), key=lambda item: -item[1])[:6]}" if new_markers else ""))

# Abstracts the deck cannot see
outlines, abstracts, unknown = abstract_outlines(layout, top, sizes)
if abstracts:
    print(f"INFO drc does not see inside the abstracts {sorted(abstracts)}, whose outlines are measured below")

# ----------------------------------------------------------------------------
# Seam contacts
# ----------------------------------------------------------------------------

# A connected group spans both copies only where a shape of one copy touches
# a shape of the other on the same layer or on a layer it connects to
links = {tuple(sorted((a, b))) for names in stack for a, b in zip(names, names[1:])}
links |= {(name, name) for name in stack_layers}
contacts = {}
for a, b in sorted(links):
    for lower_name, upper_name in {(a, b), (b, a)}:
        lower = copies[0].get(stack_layers[lower_name], db.Region())
        upper = copies[1].get(stack_layers[upper_name], db.Region())
        count = lower.interacting(upper).count()
        if count:
            contacts[f"{lower_name}-{upper_name}"] = count
report("seam contacts", not contacts,
       f"{sum(contacts.values())} shapes of copy 0 touch connected shapes of copy 1 on "
       f"{', '.join(stack_layers)}" + (f" {contacts}" if contacts else ""))

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# Metal and vias of the pair
net_layout = db.Layout()
net_layout.dbu = dbu
net_cell = net_layout.create_cell("pair")
for name, key in stack_layers.items():
    shapes = net_cell.shapes(net_layout.layer(*key))
    for copy in copies:
        shapes.insert(copy.get(key, db.Region()))
# Connectivity
extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(net_layout, net_cell, []))
extraction.threads = CPU_LIMIT
made = {name: extraction.make_layer(net_layout.layer(*key), name) for name, key in stack_layers.items()}
for names in stack:
    for name in names:
        extraction.connect(made[name])
    for a, b in zip(names, names[1:]):
        extraction.connect(made[a], made[b])
extraction.extract_netlist()

# Supply labels on the rails
labels = {}
found = {(copy, net): 0 for copy in (0, 1) for net in SUPPLY_NETS}
loose = 0
for metal, keys in label_layers.items():
    for key in keys:
        if key not in present:
            continue
        for copy in (0, 1):
            for text in flat_texts(copy_cells[copy], present[key]).each():
                if text.string not in SUPPLY_NETS:
                    continue
                net = extraction.probe_net(made[metal], text.position())
                if net is None:
                    loose += 1
                    continue
                found[(copy, text.string)] += 1
                labels.setdefault(net.cluster_id, set()).add((copy, text.string))

# Joined copies and shorts
unlabelled = [f"{net} of copy {copy}" for (copy, net), count in found.items() if not count]
if unlabelled:
    report("supply nets", False, f"no {', '.join(unlabelled)} labelled on metal in the window, check not run")
else:
    joined = [names for names in labels.values() if len({copy for copy, net in names}) > 1]
    shorted = [names for names in labels.values() if len({net for copy, net in names}) > 1]
    report("supply nets", not joined and not shorted,
           f"{sum(found.values())} supply labels on {len(labels)} nets of the window "
           f"({', '.join(f'{net} {found[(copy, net)]}' + f' in copy {copy}' for copy, net in found)}, "
           f"{loose} off metal), {len(joined)} nets join the copies, {len(shorted)} join VDD to VSS"
           + (f" {[sorted(names) for names in shorted][:3]}" if shorted else ""))

# ----------------------------------------------------------------------------
# Seam distances
# ----------------------------------------------------------------------------

# A layer is measured against its widest spacing rule in the deck. A layer
# that has none there must not touch. The abstracts hide their layers, so
# their outlines are held to the widest spacing of any layer.
search = round(SEARCH_UM / dbu)
limits = {name: deck_spacings.get(name, 0.0) for name in deck_layers}

# Drawn layers
distances = {}
for name, key in deck_layers.items():
    distances[name] = seam_distance(copies[0].get(key, db.Region()), copies[1].get(key, db.Region()), search)
# Abstract outlines
if unknown:
    report("abstracts", False, f"no LEF size for {sorted(unknown)}, outlines not measured")
elif not outlines.is_empty():
    placed = [outlines.transformed(placement) & db.Region(window) for placement in placements]
    everything = [db.Region(), db.Region()]
    for number, copy in enumerate(copies):
        for region in copy.values():
            everything[number] += region
    measured_outlines = [distance for distance in (seam_distance(placed[0], everything[1] + placed[1], search),
                                                   seam_distance(everything[0], placed[1], search))
                         if distance is not None]
    distances["abstract outlines"] = min(measured_outlines) if measured_outlines else None
    limits["abstract outlines"] = max(deck_spacings.values())

# Closest layers
measured = {name: distance for name, distance in distances.items() if distance is not None}
close = [name for name, distance in measured.items()
         if distance == 0 or distance * dbu < limits[name] - 1e-9]
for name, distance in sorted(measured.items(), key=lambda item: item[1]):
    print(f"INFO seam distance {name}: {describe(distance, dbu)}, deck spacing {limits[name]:.3f} um")
absent = sorted(name for name, distance in distances.items() if distance is None)
closest = min(measured, key=measured.get) if measured else None
report("seam distances", not close and bool(measured),
       f"{len(measured)} layers on both sides of the seam, the closest {closest} at "
       f"{describe(measured[closest], dbu) if closest else 'none'}, {len(close)} within their deck spacing"
       + (f" {close}" if close else "") + f", {len(absent)} layers absent on one side {absent}")

print("INFO lvs of the pair not run, since the kit has no LVS deck")
finish()

import argparse
import csv
import os
import re
import sys

import odb

UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.4
SPINE_MIN = 70.0
PIN_HALO = 10.0
SIDE_HALO = 5.0
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
TOP_SIGNAL_LAYER = "Metal5"
SCAN_CHAINS = 8
CHAIN_BALANCE = 0.10

# Side of every port, from the specification's port table.
PIN_SIDES = [
    (r"smp_.*|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "west"),
    (r"dec_.*", "east"),
    (r"map_.*|hclk|hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|hreadyout|hresp|hrdata\[\d+\]",
     "north"),
    (r"clk_a|clk_b|scan_clk|rst_n", "south"),
]

# Role, row and orientation of every macro: all pins face the logic band that reads the macro.
MACROS = {
    "T4": ("A", "west", "MX"), "T5": ("A", "east", "MX"),
    "T2": ("B", "west", "R0"), "T3": ("B", "east", "R0"),
    "T0": ("B+", "west", "MX"), "T1": ("B+", "east", "MX"),
    "B0": ("C", "west", "R0"), "B1": ("C", "east", "R0"),
    "S": ("D", "east", "R0"),
}
ROW_ORDER = ["A", "B", "B+", "C", "D"]

results = []
opened = []
pending_seen = set()


def report(ok, item, detail):
    # A miss listed in the pending file as floorplan_ and the item's name stays printed and open, and a listed item that
    # passes fails, so that its row is removed.
    key = "floorplan_" + item.replace("/", "_")
    if key in pending:
        pending_seen.add(key)
        if not ok:
            opened.append(key)
        results.append(not ok)
        print(f"{'OPEN' if not ok else 'FAIL'}  {item:<22} {detail}{'' if not ok else ', listed as pending'}")
        return
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'}  {item:<22} {detail}")


def some(names, count=4):
    names = list(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL  cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise SystemExit(f"FAIL  no design in {path}")
    return database.getChip().getBlock()


parser = argparse.ArgumentParser()
build = os.environ.get("FLOW_BUILD", "build/kholm_demod")
parser.add_argument("--odb", default=f"{build}/6_place.odb")
parser.add_argument("--floorplan-odb", default=f"{build}/1_floorplan.odb")
parser.add_argument("--pin-order", default="doc/pin_order.csv")
parser.add_argument("--settings", default="flow/common.tcl")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

if not os.path.isfile(arguments.pending):
    raise SystemExit(f"FAIL  cannot read {arguments.pending}")
with open(arguments.pending) as handle:
    pending = [line.split()[0] for line in handle if line.strip().startswith("floorplan_")]

block = read(arguments.odb)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
print(f"checking {arguments.odb}")


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


# UTILIZATION
def utilization(of_block):
    cells = macros = 0.0
    for inst in of_block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        if master.isBlock():
            macros += area
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"):
            cells += area
    area = of_block.getCoreArea().dx() * of_block.getCoreArea().dy() / dbu ** 2
    return (cells + macros) / area, cells, macros


start, cells, macros = utilization(read(arguments.floorplan_odb))
report(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization/floorplan",
       f"{100 * start:.1f} % of the core (cells and macros; {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f} %)")
placed, cells, macros = utilization(block)
print(f"INFO  utilization/placed    {100 * placed:.1f} % of the core, {cells:.0f} um2 of cells and {macros:.0f} um2 of macros")
aspect = core.dx() / core.dy()
report(abs(aspect - ASPECT) <= 0.02, "outline/aspect", f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, {aspect:.3f}:1")

# MACROS
found, unknown = {}, []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name, master = inst.getName(), inst.getMaster().getName()
    index = re.search(r"(tap_store|symbol_buffer)\D*(\d+)", name)
    if master == "RM_IHPSG13_1P_64x64_c2_bm_bist" and index and index.group(1) == "tap_store":
        found[f"T{index.group(2)}"] = inst
    elif master == "RM_IHPSG13_1P_64x64_c2_bm_bist" and "state_store" in name:
        found["S"] = inst
    elif master == "RM_IHPSG13_1P_256x48_c2_bm_bist" and index and index.group(1) == "symbol_buffer":
        found[f"B{index.group(2)}"] = inst
    else:
        unknown.append(name)
report(sorted(found) == sorted(MACROS) and not unknown, "macros/found",
       f"{some(sorted(found), 9)}" + (f"; not in the plan: {some(unknown)}" if unknown else ""))
if sorted(found) != sorted(MACROS):
    raise SystemExit(f"FAIL  macros/found: the plan's nine macros are not all there ({len(found)} found)")

boxes = {role: box_um(inst.getBBox()) for role, inst in found.items()}
misses = [f"{role} {inst.getOrient()}" for role, inst in found.items() if inst.getOrient() != MACROS[role][2]]
report(not misses, "macros/orientation", "R0 and MX as planned" if not misses else f"not as planned: {some(misses)}")
unplaced = [role for role, inst in found.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
report(not unplaced, "macros/fixed", "all fixed" if not unplaced else f"not fixed: {some(unplaced)}")

core_um = box_um(core)
off_grid = []
for role, (x1, y1, x2, y2) in boxes.items():
    if found[role].getBBox().xMin() % 5 or found[role].getBBox().yMin() % 5:
        off_grid.append(f"{role} off the manufacturing grid")
    if abs((x1 - core_um[0]) / SITE_WIDTH - round((x1 - core_um[0]) / SITE_WIDTH)) > 1e-3:
        off_grid.append(f"{role} x off the track grid")
    if abs((y1 - core_um[1]) / ROW_HEIGHT - round((y1 - core_um[1]) / ROW_HEIGHT)) > 1e-3:
        off_grid.append(f"{role} y off the row grid")
    if x1 < core_um[0] - 1e-3 or y1 < core_um[1] - 1e-3 or x2 > core_um[2] + 1e-3 or y2 > core_um[3] + 1e-3:
        off_grid.append(f"{role} outside the core")
report(not off_grid, "macros/legal", "inside the core, on the grid, track and row aligned" if not off_grid else some(off_grid))

overlaps = [f"{a} and {b}" for a in boxes for b in boxes if a < b and
            boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
report(not overlaps, "macros/overlap", "none" if not overlaps else some(overlaps))

# Rows bottom to top, west and east halves.
row_of = {role: MACROS[role][0] for role in MACROS}
row_bottom = {row: min(boxes[role][1] for role in MACROS if row_of[role] == row) for row in ROW_ORDER}
misses = [f"{role} not level with its row" for role in MACROS if abs(boxes[role][1] - row_bottom[row_of[role]]) > 1e-3]
misses += [f"row {a} not below row {b}" for a, b in zip(ROW_ORDER, ROW_ORDER[1:]) if row_bottom[a] >= row_bottom[b]]
middle = (core_um[0] + core_um[2]) / 2
misses += [f"{role} not {MACROS[role][1]} of the spine" for role in MACROS
           if (boxes[role][2] <= middle + 1e-3) != (MACROS[role][1] == "west") or (boxes[role][0] >= middle) != (MACROS[role][1] == "east")]
misses += ["row A not on the south edge"] if row_bottom["A"] - core_um[1] > 1e-3 else []
misses += ["S not flush with the north edge"] if core_um[3] - boxes["S"][3] >= ROW_HEIGHT else []
report(not misses, "macros/rows", "A, B back to back, C, D from the south as planned" if not misses else some(misses))

# SPINE
# The spine lies between the west and east halves of the macro rows, centred on the core.
spine = (max(boxes[role][2] for role in MACROS if MACROS[role][1] == "west"),
         min(boxes[role][0] for role in MACROS if MACROS[role][1] == "east"))
width = spine[1] - spine[0]
centre = (spine[0] + spine[1]) / 2
crossing = [role for role in MACROS if boxes[role][0] < spine[1] and boxes[role][2] > spine[0]]
report(width >= SPINE_MIN and abs(centre - middle) < SITE_WIDTH + 0.5 and not crossing, "spine",
       f"x {spine[0]:.2f} .. {spine[1]:.2f} um, {width:.2f} um wide, centre {centre - middle:+.2f} um off the core's"
       + (f"; macros across it: {some(crossing)}" if crossing else ""))

# KEEP-OUTS
# No cell lies within a macro's halo: 10 um in front of its pins, 5 um on its other edges.
halos = {}
for role, (x1, y1, x2, y2) in boxes.items():
    pins_down = found[role].getOrient() == "R0"
    halos[role] = (x1 - SIDE_HALO, y1 - (PIN_HALO if pins_down else SIDE_HALO),
                   x2 + SIDE_HALO, y2 + (SIDE_HALO if pins_down else PIN_HALO))
in_rows = [(row_bottom["A"], boxes["T4"][3] + PIN_HALO), (row_bottom["B"], boxes["T0"][3] + PIN_HALO)]
intruders, placed_cells, spine_cells = [], 0, 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    placed_cells += 1
    x1, y1, x2, y2 = box_um(inst.getBBox())
    for role, (hx1, hy1, hx2, hy2) in halos.items():
        if x1 < hx2 - 1e-3 and hx1 + 1e-3 < x2 and y1 < hy2 - 1e-3 and hy1 + 1e-3 < y2:
            intruders.append(f"{inst.getName()} in {role}'s halo")
    if abs((x1 + x2) / 2 - centre) < SPINE_MIN / 2 - SIDE_HALO and any(low <= y1 < high for low, high in in_rows):
        spine_cells += 1
if placed_cells:
    report(not intruders, "keep-outs", f"{placed_cells} placed cells, none in a halo" if not intruders else some(intruders))
    print(f"INFO  spine/cells            {spine_cells} cells in the spine corridor of rows A and B")
else:
    print("INFO  keep-outs              no placed cells yet")

# TAP SIDES
# Row B's only crossings are its spine and edge channels, so every tap stays in the band that its macro
# faces: taps 0 to 3 above the row, taps 4 to 11 below it. A tap's registers carry its name.
TAP_SIDE_LIMIT = 0.05
if placed_cells:
    row_b_bottom, row_b_top = boxes["T2"][1], boxes["T0"][3]
    registers = {}
    for inst in block.getInsts():
        tap = re.search(r"u_equalizer\.tap\\?\[(\d+)", inst.getName())
        if tap and inst.isPlaced():
            y = (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / dbu
            wrong = y < row_b_bottom if int(tap.group(1)) < 4 else y > row_b_top
            counts = registers.setdefault(int(tap.group(1)), [0, 0])
            counts[0] += wrong
            counts[1] += 1
    shares = {tap: wrong / total for tap, (wrong, total) in sorted(registers.items())}
    across = [f"tap {tap} {100 * share:.1f} %" for tap, share in shares.items() if share > TAP_SIDE_LIMIT]
    report(len(shares) == 12 and not across, "taps/sides",
           f"{len(shares)} taps, worst {max(shares.values(), default=0) * 100:.1f} % of a tap's registers across row B"
           f" (at most {100 * TAP_SIDE_LIMIT:.0f} %)" + (f"; {some(across)}" if across else ""))

# PINS
pin_rows = {}
side_misses, layer_misses, unplaced_pins, zone_misses = [], [], [], []
die_um = box_um(die)
layer_order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    pins = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not pins:
        unplaced_pins.append(name)
        continue
    box = pins[0]
    x1, y1, x2, y2 = box_um(box)
    side = ("west" if x1 <= die_um[0] + 1e-3 else "east" if x2 >= die_um[2] - 1e-3 else
            "south" if y1 <= die_um[1] + 1e-3 else "north" if y2 >= die_um[3] - 1e-3 else "inside")
    layer = box.getTechLayer().getName()
    along = (y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2
    pin_rows[name] = (side, layer, along)
    wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
    if side != wanted:
        side_misses.append(f"{name} {side} (plan: {wanted})")
    if layer not in layer_order or layer_order.index(layer) > layer_order.index(TOP_SIGNAL_LAYER) or layer == "Metal1":
        layer_misses.append(f"{name} on {layer}")
    # North pins keep clear of the state store, south pins stay in the spine, and side pins face E1 and E2.
    if side == "north" and x2 > boxes["S"][0]:
        zone_misses.append(f"{name} over the state store")
    if side == "south" and not (spine[0] <= x1 and x2 <= spine[1]):
        zone_misses.append(f"{name} outside the spine")
    if side in ("west", "east") and not (boxes["T4"][3] < along < row_bottom["B"] or boxes["T0"][3] < along < row_bottom["C"]):
        zone_misses.append(f"{name} beside a macro row")
report(not unplaced_pins, "pins/placed", f"{len(pin_rows)} signal pins" if not unplaced_pins else f"unplaced: {some(unplaced_pins)}")
report(not side_misses, "pins/sides", "every port on its planned side" if not side_misses else some(side_misses))
report(not zone_misses, "pins/zones", "north pins west of S, south pins in the spine, side pins beside E1 and E2"
       if not zone_misses else some(zone_misses))
report(not layer_misses, "pins/layers", f"{sorted({row[1] for row in pin_rows.values()})}" if not layer_misses else some(layer_misses))
e1_test = [name for name, (side, _, along) in pin_rows.items()
           if re.fullmatch(r"scan_(in|out)\[\d+\]", name) and boxes["T4"][3] < along < row_bottom["B"]]
report(bool(e1_test), "pins/e1_chains", f"scan pins at E1's height: {some(sorted(e1_test))}" if e1_test else "no scan pins at E1's height")

# The committed pin order is the hand-off's: the same pins, sides, layers and places as the database.
if not os.path.isfile(arguments.pin_order):
    raise SystemExit(f"FAIL  cannot read {arguments.pin_order}")
with open(arguments.pin_order, newline="") as handle:
    listed = {row["pin"]: (row["side"], row["layer"], float(row["position_um"])) for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
order_misses = [f"{name} missing" for name in pin_rows if name not in listed]
order_misses += [f"{name} not a port" for name in listed if name not in pin_rows]
order_misses += [f"{name} listed {listed[name][0]} {listed[name][1]} at {listed[name][2]:.2f}, placed {side} {layer} at {along:.2f}"
                 for name, (side, layer, along) in pin_rows.items()
                 if name in listed and (listed[name][:2] != (side, layer) or abs(listed[name][2] - along) > 0.01)]
report(not order_misses, "pins/order_file", f"{arguments.pin_order} matches the database" if not order_misses else some(order_misses))

# ROUTING LAYERS
# Signals stay on Metal5 and below, in the flow's settings and in the database, and TopMetal2 is the SoC's.
if not os.path.isfile(arguments.settings):
    raise SystemExit(f"FAIL  cannot read {arguments.settings}")
settings = open(arguments.settings).read()
ranges = re.findall(r"set_routing_layers\b[^\n]*?-signal\s+(\w+)-(\w+)", settings)
ranges += re.findall(r"set_routing_layers\b[^\n]*?-clock\s+(\w+)-(\w+)", settings)
if not ranges:
    raise SystemExit(f"FAIL  routing/settings: no set_routing_layers -signal in {arguments.settings}")
too_high = [f"{low}-{high}" for low, high in ranges if high not in layer_order or layer_order.index(high) > layer_order.index(TOP_SIGNAL_LAYER)]
report(not too_high, "routing/settings", f"signal and clock layers {', '.join(sorted({f'{low}-{high}' for low, high in ranges}))}"
       if not too_high else f"above {TOP_SIGNAL_LAYER}: {some(too_high)}")
above, top_metal2 = set(), []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            top_metal2 += [net.getName() for shape in swire.getWires() if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2"]
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if step == odb.dbWireDecoder.PATH and decoder.getLayer().getName() not in layer_order[:layer_order.index(TOP_SIGNAL_LAYER) + 1]:
            above.add(net.getName())
report(not above, "routing/signals", f"no signal wire above {TOP_SIGNAL_LAYER}" if not above else some(sorted(above)))
top_metal2 += [term.getName() for term in block.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()
               if box.getTechLayer().getName() == "TopMetal2"]
report(not top_metal2, "routing/topmetal2", "unused" if not top_metal2 else f"used by {some(sorted(set(top_metal2)))}")
supplies = {term.getName(): sorted({box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()})
            for term in block.getBTerms() if term.getSigType() in ("POWER", "GROUND")}
if supplies:
    report(all(layers == ["TopMetal1"] for layers in supplies.values()), "grid/pins",
           ", ".join(f"{name} on {'/'.join(layers) or 'nothing'}" for name, layers in sorted(supplies.items())))
else:
    print("INFO  grid/pins              no supply pins yet")

# SCAN CHAINS
# A chain runs from scan_in[n] through each scan flop's SCD and Q, across buffers and the test_mode
# gate, to a scan_out port. None may end on a synchronizer's first stage (a register named meta*).
PASSING = re.compile(r"sg13g2_(buf|inv|dlygate|dly|and2)\w*")


def next_stops(net, seen):
    """The scan inputs and scan output ports that a net reaches across buffers and gates."""
    stops, waiting = [], [net]
    while waiting:
        net = waiting.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        stops += [("port", term.getName()) for term in net.getBTerms() if re.fullmatch(r"scan_out\[\d+\]", term.getName())]
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD" and master.startswith("sg13g2_sdf"):
                stops.append(("flop", iterm.getInst()))
            elif iterm.isInputSignal() and PASSING.fullmatch(master):
                waiting += [other.getNet() for other in iterm.getInst().getITerms() if other.isOutputSignal()]
    return stops


scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
scan_inputs = [term for term in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", term.getName())]
stitched = any(stop[0] == "flop" for term in scan_inputs for stop in next_stops(term.getNet(), set()))
if not scan_flops:
    print("INFO  scan                   no scan flops yet")
elif not stitched and not placed_cells:
    print(f"INFO  scan                   {len(scan_flops)} scan flops, chains not stitched yet")
else:
    chains, problems, chained = {}, [], set()
    for term in sorted(scan_inputs, key=lambda term: int(re.search(r"\d+", term.getName()).group())):
        seen, length, last, net = set(), 0, None, term.getNet()
        while True:
            stops = next_stops(net, seen)
            if len(stops) != 1:
                problems.append(f"{term.getName()} reaches {len(stops)} scan inputs or outputs after {length} flops")
                break
            kind, target = stops[0]
            if kind == "port":
                chains[term.getName()] = (length, target, last)
                break
            length += 1
            last = target.getName()
            chained.add(target.getId())
            net = next((iterm.getNet() for iterm in target.getITerms() if iterm.getMTerm().getName() == "Q"), None)
    lengths = [length for length, _, _ in chains.values()]
    report(len(chains) == SCAN_CHAINS and not problems, "scan/chains",
           f"{len(chains)} chains of {some(map(str, lengths), 8)} flops" + (f"; {some(problems)}" if problems else ""))
    # The AHB tree's single chain holds every AHB flop and is the shortest. It sets no part of the
    # shift time, so the balance rule applies to the seven core-tree chains.
    if lengths:
        core = sorted(lengths)[1:] or lengths
        balance = (max(core) - min(core)) / max(min(core), 1)
        report(balance <= CHAIN_BALANCE, "scan/balance",
               f"{100 * balance:.1f} % between the longest and shortest core-tree chain (at most {100 * CHAIN_BALANCE:.0f} %),"
               f" AHB chain {min(lengths)} flops")
    off = [inst.getName() for inst in scan_flops if inst.getId() not in chained]
    report(not off, "scan/coverage", f"all {len(scan_flops)} scan flops chained" if not off else f"off every chain: {some(off)}")
    ends = [f"{name} ends on {last}" for name, (_, _, last) in chains.items()
            if last and re.match(r"meta(_[ab])?(\$|$)", re.split(r"[./]", last.replace("\\", ""))[-1])]
    report(not ends, "scan/ends", "no chain ends on a synchronizer's first stage" if not ends else some(ends))

missing = sorted(set(pending) - pending_seen)
for key in missing:
    print(f"FAIL  {key} is pending but names no item of this check")
failed = results.count(False) + len(missing)
print(f"{results.count(True) - len(opened)} passed, {len(opened)} open, {failed} failed")
sys.exit(1 if failed else 0)

import argparse
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("build", help="build folder of the block, for example build/kholm_demod")
parser.add_argument("--signoff", help="sign-off output folder of that build, by default signoff/kholm_demod beside it")
parser.add_argument("--run", required=True, help="run name, for example R20")
arguments = parser.parse_args()

MODES = ["func_a", "func_b", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
PORT_CLOCKS = [("func_a", "clk_a", "core"), ("func_b", "clk_b", "core"), ("func_a", "hclk", "AHB"),
               ("func_b", "hclk", "AHB"), ("shift", "scan_clk", "core and AHB")]
SIDES = ["west", "east", "north", "south"]

build = arguments.build.rstrip("/")
signoff = arguments.signoff or os.path.join(os.path.dirname(os.path.abspath(build)), "signoff", "kholm_demod")
run = arguments.run


def fail(message):
    sys.exit(f"integration_figures: {message}")


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty: {path}")
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


if not re.fullmatch(r"R\d+[a-z]?", run):
    fail(f"run name '{run}' is not of the form R20 or R12b")
if not os.path.isdir(build):
    fail(f"no build folder {build}")
if not os.path.isdir(signoff):
    fail(f"no sign-off folder {signoff}")


# SIGN-OFF REPORT
# The sign-off folder must have judged this build's final database, or its figures belong to another run.
report_path = os.path.join(signoff, "report.json")
read_lines(report_path)
try:
    with open(report_path) as handle:
        report = json.load(handle)
except json.JSONDecodeError as error:
    fail(f"{report_path}: {error}")
for key in ("top", "verdict", "figures", "checks", "inputs"):
    if key not in report:
        fail(f"{report_path} has no '{key}'")
if report["top"] != "kholm_demod":
    fail(f"{report_path} signs off {report['top']}, not kholm_demod")
odb_path = os.path.join(build, "final.odb")
if not os.path.isfile(odb_path):
    fail(f"missing: {odb_path}")
digest = hashlib.sha256()
with open(odb_path, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 24), b""):
        digest.update(block)
recorded = [value for key, value in report["inputs"].items() if key.endswith("/final.odb")]
if len(recorded) != 1:
    fail(f"{report_path} records {len(recorded)} final databases, not one")
if recorded[0] != digest.hexdigest():
    fail(f"{report_path} was made from another final.odb than {odb_path}")

items = {}
for check, body in report["checks"].items():
    for entry in body.get("items", []):
        items[(check, entry["name"])] = (entry["status"], entry["text"])


def item(check, name):
    if (check, name) not in items:
        fail(f"{report_path} has no item {check}:{name}")
    return items[(check, name)]


def figure(name):
    if name not in report["figures"]:
        fail(f"{report_path} has no figure {name}")
    return report["figures"][name]


# MEAN ARRIVAL AT THE PORT REGISTERS
PORT_SKEW = re.compile(r"([\d.]+) ns \(at most ([\d.]+)\), (\S+) at ([\d.]+), mean ([\d.]+); (\d+) of (\d+) port registers over$")
arrivals = {}
for mode, clock, _ in PORT_CLOCKS:
    for corner in ("slow", "fast"):
        mean = figure(f"clock_arrival_{clock}_{mode}_{CORNERS[corner]}_ns")
        _, text = item("clocks", f"port_skew/{mode}/{CORNERS[corner]}/{clock}")
        found = PORT_SKEW.match(text)
        if not found:
            fail(f"cannot parse the port skew of {clock} in {mode} at {corner}: '{text}'")
        if abs(float(found.group(5)) - mean) > 0.0006:
            fail(f"{clock} in {mode} at {corner}: the item's mean {found.group(5)} differs from the figure {mean:.4f}")
        arrivals[(mode, clock, corner)] = {"mean": mean, "furthest": float(found.group(1)), "register": found.group(3),
                                           "registers": int(found.group(7))}


# CLOCK TREES
SKEW_TITLE = re.compile(r"mode (\w+), (\S+) database, latency of the rising edge from the clock port \(ns\)$")
SKEW_COLUMNS = "mode tree clock corner sinks earliest latest insertion skew worst_skew verdict".split()
LEVEL_COLUMNS = "mode tree clock corner pin switch test_mux root gate trunk branch leaf total sink".split()
SKEW_NOTE = "insertion = latest late arrival, skew = latest minus earliest late arrival, worst_skew = latest late minus earliest early"
trees = {}
for mode in MODES:
    path = os.path.join(build, "reports", f"skew_{mode}.txt")
    lines = [line for line in read_lines(path) if line.strip()]
    title = SKEW_TITLE.match(lines[0])
    if not title or title.group(1) != mode or title.group(2) != "final":
        fail(f"{path}: unexpected first line '{lines[0]}'")
    for line in lines[1:]:
        fields = line.split()
        if fields in (SKEW_COLUMNS, LEVEL_COLUMNS) or line == SKEW_NOTE:
            continue
        if line.startswith("latest sink's insertion by level") or line.startswith("limits in the functional modes"):
            continue
        if len(fields) == len(LEVEL_COLUMNS) and fields[0] == mode:
            continue
        if len(fields) != len(SKEW_COLUMNS) or fields[0] != mode:
            fail(f"{path}: cannot parse '{line}'")
        trees[(mode, fields[1], fields[3])] = {"latest": number(fields[6], path), "skew": number(fields[8], path)}
    for tree in ("core", "ahb"):
        if (mode, tree, "slow") not in trees:
            fail(f"{path} has no row for the {tree} tree at slow")


# PORT MARGINS
# Each sign-off timing table lists the worst path to every endpoint. An input path is therefore seen only
# where it is the worst path to its endpoint, and the input figures are the worst of those.
TSV_RECORDS = {"sdc", "call", "cell", "cell_arc", "loaded", "slack", "worst", "clock", "sink", "register", "width",
               "nearest", "reference", "port", "macro_pin", "diode", "end"}
margins = {}
for mode in MODES:
    for corner, corner_name in CORNERS.items():
        path = os.path.join(signoff, "timing", mode, corner_name, "sta.tsv")
        inputs, outputs, clock_ports, slacks = set(), set(), set(), []
        ended = False
        for line in read_lines(path):
            fields = line.split("\t")
            if fields[0] not in TSV_RECORDS:
                fail(f"{path}: unknown record '{line[:80]}'")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                    fail(f"{path}: cannot parse '{line[:80]}'")
                (inputs if fields[2] == "input" else outputs).add(fields[1])
            elif fields[0] == "clock":
                if len(fields) != 5:
                    fail(f"{path}: cannot parse '{line[:80]}'")
                clock_ports.update(fields[4].split())
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    fail(f"{path}: cannot parse '{line[:80]}'")
                slacks.append((fields[1], fields[2], number(fields[4], path), fields[5], fields[6]))
        if not ended or not slacks or not outputs:
            fail(f"{path} is cut short")
        data_inputs = inputs - clock_ports
        choices = {
            "output_setup": [(s, end) for kind, _, s, end, start in slacks if kind == "max" and end in outputs],
            "input_setup": [(s, start) for kind, check, s, end, start in slacks if kind == "max" and check == "setup" and start in data_inputs],
            "output_hold": [(s, end) for kind, _, s, end, start in slacks if kind == "min" and end in outputs],
            "input_hold": [(s, start) for kind, check, s, end, start in slacks if kind == "min" and check == "hold" and start in data_inputs],
        }
        for name, values in choices.items():
            if not values:
                fail(f"{path} has no {name.replace('_', ' ')} path")
            margins[(mode, corner, name)] = min(values)

        # The sign-off command's own output items must name the same slack and pin.
        for name in ("output_setup", "output_hold"):
            _, text = item("slack", f"{name}/{mode}/{corner_name}")
            found = re.match(r"(-?[\d.]+) ns \(at least [\d.]+\), (\S+) to (\S+)$", text)
            value, pin = margins[(mode, corner, name)]
            if not found or abs(float(found.group(1)) - value) > 0.0005 or found.group(3) != pin:
                fail(f"{path}: {name} {value:.4f} at {pin} differs from the sign-off item '{text}'")

setup = {}
for mode in MODES:
    for corner, corner_name in CORNERS.items():
        setup[(mode, corner)] = (figure(f"setup_slack_{mode}_{corner_name}_ns"), figure(f"hold_slack_{mode}_{corner_name}_ns"))
_, setup_text = item("slack", f"setup/func_a/{CORNERS['slow']}")
found = re.match(r"(-?[\d.]+) ns \(at least [\d.]+\), (\S+) to (\S+?)(?:; (\d+) of (\d+) endpoints miss, by ([\d.]+) ns in all)?$", setup_text)
if not found:
    fail(f"cannot parse the setup item of func_a at slow: '{setup_text}'")
worst_setup = found.groups()


# READ-BACK OF THE VIEWS
path = os.path.join(build, "reports", "read_views.txt")
views = {}
VIEW_LINES = [
    ("header", re.compile(r"views read back from (\S+)$")),
    ("lef", re.compile(r"LEF +\S+: BLOCK ([\d.]+) x ([\d.]+) um, (\d+) signal pins \((.*)\), obstructions on (.*)$")),
    ("supply", re.compile(r"LEF +(VDD|VSS) (power|ground) pin on (\S+)$")),
    ("liberty", re.compile(r"Liberty +kholm_demod_(\w+?)_(slow|typ|fast)\.lib: (\d+) signal pins, (\d+) supply pins, (\d+) arc sets, (\d+) arcs$")),
    ("netlist", re.compile(r"netlist +kholm_demod\.v with kholm_demod_(\w+)\.spef and kholm_demod_(\w+)\.sdc: (\d+) ports, (\d+) cells, "
                           r"(\d+) nets, (\d+) loaded nets without parasitics, clocks ([\w ]+), worst setup slack (-?[\d.]+) ns, "
                           r"hold (-?[\d.]+) ns, setup from the inputs (-?[\d.]+) ns, to the outputs (-?[\d.]+) ns$")),
    ("gds", re.compile(r"GDS +kholm_demod\.gds: top cell (\S+), (\d+) cells, box ([\d. -]+) um, (\d+) layers: (.*)$")),
    ("verdict", re.compile(r"(PASS|FAIL): (\d+) errors$")),
]
for line in read_lines(path):
    if not line.strip():
        continue
    for kind, pattern in VIEW_LINES:
        found = pattern.match(line)
        if found:
            break
    else:
        fail(f"{path}: cannot parse '{line}'")
    views.setdefault(kind, []).append(found.groups())
for kind in ("lef", "supply", "liberty", "netlist", "gds", "verdict"):
    if not views.get(kind):
        fail(f"{path} has no {kind} line")
if views["verdict"][0] != ("PASS", "0"):
    fail(f"{path} reads {' '.join(views['verdict'][0])} errors, so its views are not the hand-off views")
if len(views["liberty"]) != 9 or len(views["netlist"]) != 3:
    fail(f"{path} reads {len(views['liberty'])} Liberty models and {len(views['netlist'])} netlist sessions, not 9 and 3")


# ABSTRACT
# Pins and supply straps from the LEF view, positions along each edge from the die's south-west corner.
path = os.path.join(build, "views", "kholm_demod.lef")
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS", "SIZE", "PIN",
                "DIRECTION", "USE", "PORT", "LAYER", "RECT", "END", "OBS", "ORIGIN", "SYMMETRY", "SHAPE"}
size = None
pins = {}
current = None
in_obstruction = False
for line in read_lines(path):
    fields = line.replace(";", " ").split()
    if not fields:
        continue
    if fields[0] not in LEF_KEYWORDS:
        fail(f"{path}: cannot parse '{line}'")
    if fields[0] == "SIZE":
        size = (number(fields[1], path), number(fields[3], path))
    elif fields[0] == "PIN":
        current = {"name": fields[1], "use": None, "direction": None, "shapes": []}
        pins[fields[1]] = current
    elif fields[0] == "OBS":
        in_obstruction = True
    elif current is not None and fields[0] == "USE":
        current["use"] = fields[1]
    elif current is not None and fields[0] == "DIRECTION":
        current["direction"] = fields[1]
    elif current is not None and fields[0] == "LAYER":
        layer = fields[1]
    elif current is not None and fields[0] == "RECT" and not in_obstruction:
        current["shapes"].append((layer, *[number(value, path) for value in fields[1:5]]))
    elif fields[0] == "END" and current is not None and len(fields) > 1 and fields[1] == current["name"]:
        current = None
if size is None or not pins:
    fail(f"{path} has no macro size or no pins")
width, height = size

signal_pins = {}
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if len(pin["shapes"]) != 1:
        fail(f"{path}: pin {name} has {len(pin['shapes'])} shapes, not one")
    layer, left, bottom, right, top = pin["shapes"][0]
    edges = [side for side, touches in (("west", left <= 0.001), ("east", right >= width - 0.001),
                                        ("south", bottom <= 0.001), ("north", top >= height - 0.001)) if touches]
    if len(edges) != 1:
        fail(f"{path}: pin {name} touches {edges or 'no edge'}")
    position = (bottom + top) / 2 if edges[0] in ("west", "east") else (left + right) / 2
    signal_pins[name] = (edges[0], layer, position, pin["direction"])

straps = {}
for supply in ("VDD", "VSS"):
    if supply not in pins:
        fail(f"{path} has no {supply} pin")
    full = [shape for shape in pins[supply]["shapes"] if shape[2] <= 0.001 and shape[4] >= height - 0.001]
    if not full or any(shape[0] != "TopMetal1" for shape in pins[supply]["shapes"]):
        fail(f"{path}: {supply} has no full-height TopMetal1 straps or shapes on another layer")
    centres = sorted((shape[1] + shape[3]) / 2 for shape in full)
    widths = {round(shape[3] - shape[1], 3) for shape in full}
    # Pitches from west to east, with a run of equal ones written as "24 x 75.6".
    pitches = []
    for step in (round(b - a, 2) for a, b in zip(centres, centres[1:])):
        if pitches and pitches[-1][0] == step:
            pitches[-1][1] += 1
        else:
            pitches.append([step, 1])
    straps[supply] = {"count": len(full), "widths": widths, "centres": centres, "shapes": len(pins[supply]["shapes"]),
                      "pitches": [f"{count} x {step:g}" if count > 1 else f"{step:g}" for step, count in pitches]}


# NETLIST
# An input bit that appears in no connection of the netlist view has no logic behind it.
path = os.path.join(build, "views", "kholm_demod.v")
declared = []
connected = set()
for line in read_lines(path):
    text = line.strip()
    found = re.match(r"input (?:\[(\d+):(\d+)\] )?(\w+);$", text)
    if found:
        if found.group(1) is None:
            declared.append(found.group(3))
        else:
            high, low = int(found.group(1)), int(found.group(2))
            declared += [f"{found.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        continue
    if text.startswith("assign "):
        connected.update(re.findall(r"[\w\\$.]+(?:\[\d+\])?", text.split("=", 1)[-1]))
    connected.update(re.findall(r"\.\w+\(([^()\s]+)\)", text))
if not declared:
    fail(f"{path} declares no inputs")
unread = [name for name in declared if name not in connected]


# SCAN CHAINS
path = os.path.join(build, "reports", "scan_chains.txt")
chains = {}
for line in read_lines(path):
    fields = line.split()
    if not fields or fields[0] == "chain" or fields[0] == "balance":
        continue
    if len(fields) != 8 or not fields[0].isdigit() or fields[1] not in ("core", "ahb"):
        fail(f"{path}: cannot parse '{line}'")
    chains[int(fields[0])] = (fields[1], int(fields[3]))
if sorted(chains) != list(range(8)):
    fail(f"{path} lists the chains {sorted(chains)}, not 0 to 7")
path = os.path.join(build, "reports", "scan.txt")
lines = read_lines(path)
scan_counts = {}
unscanned = []
for index, line in enumerate(lines):
    found = re.match(r"(scan|unscanned) flops (\d+)$", line)
    if found:
        scan_counts[found.group(1)] = int(found.group(2))
        if found.group(1) == "unscanned":
            unscanned = [name.strip() for name in lines[index + 1:index + 1 + int(found.group(2))]]
if set(scan_counts) != {"scan", "unscanned"} or len(unscanned) != scan_counts["unscanned"] or not all(unscanned):
    fail(f"{path} gives no scan and unscanned flop counts, or fewer unscanned names than it counts")
if sum(flops for _, flops in chains.values()) != scan_counts["scan"]:
    fail(f"the chains of {build} hold {sum(flops for _, flops in chains.values())} flops, scan.txt counts {scan_counts['scan']}")
for chain in range(8):
    for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
        if port not in signal_pins or signal_pins[port][0] != "west":
            fail(f"{port} is not a west pin of the LEF view")


# CLOCK SWITCH
path = os.path.join(os.path.dirname(os.path.abspath(build)), "ahb", "clock_switch", "clock_switch.log")
plain = dict(re.findall(r"^FIGURE (\w+) (\S+)$", "\n".join(read_lines(path)), re.MULTILINE))
if "CLOCK SWITCH PASS" not in read_lines(path) or not {"min_high_ns", "min_low_ns", "max_switch_clk_b_cycles", "switches"} <= set(plain):
    fail(f"{path} has no passing result with its figures")
path = os.path.join(build, "checks", "switch_timed", "results.txt")
timed = {}
timed_runs = {}
verdict = None
for line in read_lines(path):
    fields = line.split()
    if not fields or fields[0] in ("database", "seed", "cells") or fields[:2] == ["corner", "point"]:
        continue
    if line.startswith("CLOCK SWITCH TIMED"):
        verdict = fields[-1]
    elif len(fields) > 2 and fields[1] == "switches":
        timed_runs[fields[0]] = dict(zip(fields[1::2], [int(value) for value in fields[2::2]]))
    elif len(fields) == 8 and fields[0] in CORNERS:
        timed[(fields[0], fields[1])] = [number(value, path) for value in fields[3:8]]
    else:
        fail(f"{path}: cannot parse '{line}'")
if verdict != "PASS" or set(timed_runs) != {"slow", "fast"}:
    fail(f"{path} does not pass at slow and fast")


# POWER AND IR DROP
_, power_text = item("power", "total")
power_found = re.match(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)$", power_text)
if not power_found:
    fail(f"cannot parse the power item '{power_text}'")
power = figure("power_mw")
power_corner = power_found.group(4)
voltage = re.search(r"_(\d)p(\d+)V_", power_corner)
if not voltage:
    fail(f"no supply voltage in the corner name {power_corner}")
supply_voltage = float(f"{voltage.group(1)}.{voltage.group(2)}")
drops = {}
for rail in ("VDD", "VSS"):
    _, text = item("ir", f"drop/{rail}")
    found_drop = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", text)
    if not found_drop:
        fail(f"cannot parse the IR drop item of {rail}: '{text}'")
    drops[rail] = (float(found_drop.group(1)), float(found_drop.group(2)))

# The drop in mV is given for the worse rail, and its ratio to the percentage is the supply of the analysis.
# The items print the percentage to five decimals, so they are compared to that precision.
rail_voltage = figure("ir_drop_mv") / figure("ir_drop_pct") / 10
if abs(figure("ir_drop_pct") - max(percent for percent, _ in drops.values())) > 5e-5:
    fail("the IR drop figure is not the worse rail's drop")
ir_notes = " ".join(report["checks"]["ir"].get("notes", []))
shapes = dict(re.findall(r"(VDD|VSS) over its (\d+) pin shapes", ir_notes))
if set(shapes) != {"VDD", "VSS"}:
    fail(f"the IR drop notes name no pin shapes per rail: '{ir_notes}'")


# OUTPUT
def table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    print("\n".join(lines) + "\n")


def ns(value):
    return f"{value:.3f}"


print(f".. Figures of run {run}, printed by scripts/integration_figures.py from {os.path.abspath(build)} and "
      f"{os.path.abspath(signoff)}.\n")
print(f"Run {run}: sign-off verdict {report['verdict']}.\n")

rows = []
for mode, clock, tree_name in PORT_CLOCKS:
    slow, fast = arrivals[(mode, clock, "slow")], arrivals[(mode, clock, "fast")]
    if clock == "scan_clk":
        latest = f"{ns(trees[(mode, 'core', 'slow')]['latest'])} (core), {ns(trees[(mode, 'ahb', 'slow')]['latest'])} (AHB)"
        skew = f"{ns(trees[(mode, 'core', 'slow')]['skew'])} (core), {ns(trees[(mode, 'ahb', 'slow')]['skew'])} (AHB)"
    else:
        tree = trees[(mode, "core" if tree_name == "core" else "ahb", "slow")]
        latest, skew = ns(tree["latest"]), ns(tree["skew"])
    rows.append([f"``{clock}`` (``{mode}``), {tree_name}", ns(slow["mean"]), ns(fast["mean"]),
                 f"{ns(slow['furthest'])} (``{slow['register']}``, {slow['registers']:,} port registers)", latest, skew])
table(f"Run {run}, clock arrival (ns)", "18 12 12 30 14 14",
      ["Clock (mode), tree", "Mean at port registers, slow", "Mean at port registers, fast",
       "Furthest port register from the mean, slow", "Latest sink, slow", "Skew, slow"], rows)

rows = []
for mode in MODES:
    for corner in CORNERS:
        cells = [mode, corner]
        for name in ("output_setup", "input_setup", "output_hold", "input_hold"):
            value, pin = margins[(mode, corner, name)]
            cells.append(f"{ns(value)} (``{pin}``)")
        rows.append(cells)
table(f"Run {run}, worst slack at the ports (ns)", "10 8 21 21 20 20",
      ["Mode", "Corner", "Output setup", "Input setup", "Output hold", "Input hold"], rows)

rows = [[mode, corner, ns(setup[(mode, corner)][0]), ns(setup[(mode, corner)][1])] for mode in MODES for corner in CORNERS]
table(f"Run {run}, worst slack over all endpoints (ns)", "14 10 12 12", ["Mode", "Corner", "Setup", "Hold"], rows)
slack_value, start, end, missing, endpoints, total = worst_setup
print(f"Run {run}: setup in func_a at slow {float(slack_value):.3f} ns from ``{start}`` to ``{end}``"
      + (f", {missing} of {int(endpoints):,} endpoints miss, TNS -{float(total):.2f} ns." if missing else "."))
print()

lef = views["lef"][0]
liberty_arcs = sorted({(mode, arcs) for mode, _, _, _, _, arcs in views["liberty"]})
print(f"Run {run}: views read back {views['verdict'][0][0]}. LEF {lef[0]} x {lef[1]} um, {lef[2]} signal pins ({lef[3]}), "
      f"obstructions on {lef[4]}.")
print(f"Run {run}: Liberty arcs " + ", ".join(f"{arcs} in each {mode} model" for mode, arcs in liberty_arcs) + ".")
for corner, mode, ports, cells, nets, unannotated, clocks, worst, hold, from_inputs, to_outputs in views["netlist"]:
    print(f"Run {run}: netlist view with {corner} parasitics and {mode} constraints, {ports} ports, {int(cells):,} instances, "
          f"{int(nets):,} nets, {unannotated} loaded nets without parasitics, setup {worst} ns, hold {hold} ns, "
          f"setup from the inputs {from_inputs} ns, to the outputs {to_outputs} ns.")
gds = views["gds"][0]
print(f"Run {run}: GDS top cell {gds[0]}, box {gds[2]} um, {gds[3]} layers"
      + (", none of them TopMetal2." if "TopMetal2" not in gds[4] else ", TopMetal2 among them."))
print()

print(f"Run {run}: die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm², {4 * width * height / 1e6:.2f} mm² for four copies.")
core_width, core_height = figure("core_width_um"), figure("core_height_um")
print(f"Run {run}: core {core_width:.2f} x {core_height:.2f} um, {(width - core_width) / 2:.2f} um to the die edge west and "
      f"east, {(height - core_height) / 2:.2f} um north and south.")
if abs(figure("die_width_um") - width) > 0.001 or abs(figure("die_height_um") - height) > 0.001:
    fail(f"the LEF view's size {width} x {height} um differs from the sign-off die")
print()

rows = []
for side in SIDES:
    names = [name for name, pin in signal_pins.items() if pin[0] == side]
    groups = {}
    for name in names:
        groups.setdefault(name.split("[")[0], []).append(signal_pins[name][2])
    ranges = ", ".join(f"``{group}`` {min(values):,.0f}" + (f" to {max(values):,.0f}" if len(values) > 1 else "")
                       for group, values in sorted(groups.items(), key=lambda entry: min(entry[1])))
    layers = " ".join(sorted({signal_pins[name][1] for name in names}))
    rows.append([side, ranges, layers, str(len(names))])
table(f"Run {run}, pins by edge (position along the edge in um)", "10 60 12 10", ["Edge", "Pins", "Layer", "Count"], rows)

for supply in ("VDD", "VSS"):
    strap = straps[supply]
    print(f"Run {run}: {supply} {strap['count']} TopMetal1 straps, {' '.join(f'{value:g}' for value in sorted(strap['widths']))} um wide, "
          f"{height:.2f} um long, {strap['shapes']} pin shapes, first centre at x {strap['centres'][0]:.2f} um, "
          f"pitches from west to east {', '.join(strap['pitches'])} um.")
print(f"Run {run}: inputs with no logic behind them: {', '.join(f'``{name}``' for name in unread) or 'none'}.")
print()

rows = []
for chain in range(8):
    tree, flops = chains[chain]
    rows.append([str(chain), "core" if tree == "core" else "AHB", f"{flops:,}",
                 f"{signal_pins[f'scan_in[{chain}]'][2]:,.2f}, {signal_pins[f'scan_out[{chain}]'][2]:,.2f}"])
table(f"Run {run}, scan chains", "10 12 14 26", ["Chain", "Tree", "Flops", "Ends at y (um)"], rows)
print(f"Run {run}: {scan_counts['scan']:,} flops in the chains, longest chain {max(flops for _, flops in chains.values()):,}; "
      f"{len(unscanned)} flops outside them: {', '.join(unscanned)}.")
print()

print(f"Run {run}: zero-delay switch simulation, {plain['switches']} switches, shortest pulse "
      f"{min(float(plain['min_high_ns']), float(plain['min_low_ns'])):.3f} ns, longest switch {float(plain['max_switch_clk_b_cycles']):.2f} clk_b cycles.")
for corner in ("slow", "fast"):
    points = {point: values for (where, point), values in timed.items() if where == corner}
    shortest = {kind: min(min(values[2], values[3]) for point, values in points.items() if test(point))
                for kind, test in (("switch", lambda point: point == "switch"), ("test mux", lambda point: point == "mux"),
                                   ("first tree buffer", lambda point: point.startswith("clkbuf_")))}
    longest = max(values[4] for values in points.values())
    print(f"Run {run}: timed switch simulation at {corner}, {timed_runs[corner]['switches']} switches over {len(points)} points, "
          f"shortest pulse " + ", ".join(f"{value:.3f} ns at the {kind}" for kind, value in shortest.items())
          + f", longest switch {longest:.3f} clk_b cycles, {timed_runs[corner]['foreign_edges']} foreign edges.")
print()

print(f"Run {run}: power {power:.1f} mW on {power_found.group(2)} in {power_found.group(3)} at {power_corner}, "
      f"{power / supply_voltage:.1f} mA at {supply_voltage:.1f} V, {4 * power:.0f} mW for four copies.")
for rail in ("VDD", "VSS"):
    percent, limit = drops[rail]
    print(f"Run {run}: static IR drop on {rail} {percent:.3f} % ({percent * rail_voltage * 10:.2f} mV at {rail_voltage:.2f} V) over "
          f"{shapes[rail]} pin shapes, {limit - percent:.3f} % of the {limit:g} % limit left to the SoC.")

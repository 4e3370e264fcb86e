#!/usr/bin/env python3
"""Check that every input pin of the SRAM macros changes only on an edge of the macro's own clock.

The RTL is read as the synthesis stage reads it: the files of design.json, the standard cells and the
macros as Liberty blackboxes, read_slang (built into Yosys), then proc, flatten and opt_clean. The
netlist is written as JSON and walked from every macro pin back to what drives it.

A bit of A_MEN, A_WEN, A_REN, A_ADDR or A_DIN passes when it reaches, through wires and plain buffers
($pos, $buf, $_BUF_) only, the Q output of a register without an asynchronous reset, set or load
($dff, $dffe, $sdff, $sdffe, $sdffce and their single-bit forms) whose clock is the net on the macro's
A_CLK, at either edge. A_BM may also be tied to a constant, as on the symbol banks, and A_DLY and the
A_BIST pins may be either. Everything else fails: $adff, $adffe, $aldff, $aldffe, $dffsr, $dffsre,
latches, any logic gate, a memory port, a blackbox cell, a module input, an undriven or unknown bit, and
a register on another clock net. Macro input pins outside these classes fail as unknown.

The tap and state memories keep their words through rst_n, so their pin registers are also traced one
stage up: every input of such a register except its clock is followed through logic to the first
registers, and each of those must be free of asynchronous reset, set and load, on any clock. At the last
edge before rst_n stops the core clock, a pin register then loads only values that the reset cannot
change near that edge. The register on A_MEN is the one exception. Its logic may take the core reset (a
net on the asynchronous reset or load pin of registers on the macro's clock net), and it must load 0 at
every edge while that reset is asserted, with every register output taken as unknown. The macro does
nothing while A_MEN is low, so this one flop decides between the whole access and none at the last edge,
and a request that the same edge left one stage up is dropped at the first edges after the release. The
core reset in the logic of any other pin register, a module input, a latch, a blackbox cell or an
undriven bit fails. The symbol banks (role Buffers in the specification's Memories table) start empty
after every reset and are checked at their pins only. A role of no known kind fails.

The macro count of each type comes from the Memories table of the specification, and every type in
design.json must be in it. A count that differs, a macro without pins, a failed Yosys run and a netlist
that cannot be read all fail. The script prints one line per macro and pin class, one more per pin class
of a kept memory for the stage above, and a final verdict line, and exits 0 only when every line passes.
"""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
REGISTERED = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"]
MASK = "A_BM"
TIES = "A_DLY, A_BIST_*"
CLOCK = "A_CLK"

# REGISTER CELLS
PLAIN_REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
PLAIN_GATE_REGISTER = re.compile(r"^\$_(DFF_[NP]|DFFE_[NP][NP]|SDFF_[NP][NP][01]|SDFFE_[NP][NP][01][NP]"
                                 r"|SDFFCE_[NP][NP][01][NP])_$")
ASYNC_REGISTERS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sr"}
ASYNC_GATE_REGISTER = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|ALDFF_|ALDFFE_|DFFSR_|DFFSRE_"
                                 r"|SR_)")
LATCH = re.compile(r"^\$(_?DLATCH|dlatch|adlatch|dlatchsr)")
BUFFERS = {"$pos", "$buf", "$_BUF_"}
INVERTERS = {"$not", "$logic_not", "$_NOT_"}
ASYNC_PINS = {"ARST", "ALOAD", "SET", "CLR", "R", "S", "L"}
CLOCK_PINS = {"CLK", "C"}

# MEMORY ROLES
# Roles of the Memories table, by their first word, and whether the words stay through rst_n.
KEPT_ROLES = {"Taps": True, "State": True, "Buffers": False}


class Unreadable(Exception):
    pass


def expected_counts(spec):
    # The first list table after the Memories heading, columns Count and Macro.
    text = spec.read_text()
    match = re.search(r"^Memories\n-+\n(.*?)(?=^\S[^\n]*\n[-=~^]{3,}\n|\Z)", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Unreadable(f"{spec.name} has no Memories section")
    table = re.search(r"^\.\. list-table::.*?\n((?:[ \t]+.*\n|\n)+)", match.group(1), re.MULTILINE)
    if not table:
        raise Unreadable(f"the Memories section of {spec.name} has no list table")
    rows = []
    for line in table.group(1).splitlines():
        row = re.match(r"^\s+\* - ?(.*)$", line)
        cell = re.match(r"^\s+- ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif rows and line.strip():
            rows[-1][-1] += " " + line.strip()
    if len(rows) < 2 or "Count" not in rows[0] or "Macro" not in rows[0]:
        raise Unreadable(f"the Memories table of {spec.name} has no Count and Macro columns")
    if "Role" not in rows[0]:
        raise Unreadable(f"the Memories table of {spec.name} has no Role column")
    count_column = rows[0].index("Count")
    macro_column = rows[0].index("Macro")
    role_column = rows[0].index("Role")
    counts = {}
    kept = set()
    for row in rows[1:]:
        if len(row) != len(rows[0]) or not row[count_column].isdigit():
            raise Unreadable(f"Memories table row '{' | '.join(row)}' is not a count and a macro")
        macro = row[macro_column].strip("` ")
        counts[macro] = counts.get(macro, 0) + int(row[count_column])
        role = row[role_column].split()[0] if row[role_column].split() else ""
        if role not in KEPT_ROLES:
            raise Unreadable(f"Memories table role '{row[role_column]}' is of no known kind")
        if KEPT_ROLES[role]:
            kept.add(macro)
    return counts, kept


def build_netlist(design, files, build):
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = [platform / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    libraries += [sram / f"{macro}_slow_1p08V_125C.lib" for macro in design["macros"]]
    missing = [str(path) for path in libraries + files if not path.is_file()]
    if missing:
        raise Unreadable(f"missing {' '.join(missing)}")

    netlist = build / "macro_inputs.json"
    netlist.unlink(missing_ok=True)
    script = [f"read_liberty -lib {path}" for path in libraries]
    script += [
        f"read_slang --top {design['top']} --ignore-assertions {' '.join(str(path) for path in files)}",
        f"hierarchy -check -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {netlist}",
    ]
    (build / "macro_inputs.ys").write_text("\n".join(script) + "\n")
    try:
        command = ["yosys", "-q", "-l", str(build / "yosys.log"), "-s", str(build / "macro_inputs.ys")]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        raise Unreadable("Yosys timed out after 600 s")
    if result.returncode != 0 or not netlist.is_file():
        log = (build / "yosys.log").read_text() if (build / "yosys.log").is_file() else ""
        print("\n".join((log + result.stdout + result.stderr).strip().splitlines()[-15:]))
        raise Unreadable(f"Yosys failed with exit {result.returncode}, log in {build / 'yosys.log'}")
    return netlist


def load_top(netlist, top):
    try:
        modules = json.loads(netlist.read_text())["modules"]
        module = modules[top]
        cells = module["cells"]
        ports = module["ports"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"netlist {netlist} has no readable module {top} ({error!r})")

    # DRIVERS
    drivers = {}
    for name, port in ports.items():
        if port.get("direction") in ("input", "inout"):
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, None, index)
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None or set(cell.get("connections", {})) - set(directions):
            raise Unreadable(f"cell {name} ({cell.get('type')}) has no port directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] != "output":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if bit in drivers:
                    raise Unreadable(f"net bit {bit} has two drivers, {drivers[bit][1]} and {name}")
                drivers[bit] = ("cell", name, pin, index)

    # NET NAMES
    # The shortest public name of each bit, for the reset net in messages.
    names = {}
    for name, net in module.get("netnames", {}).items():
        if net.get("hide_name"):
            continue
        for bit in net.get("bits", []):
            if not isinstance(bit, str) and (bit not in names or name.count(".") < names[bit].count(".")):
                names[bit] = name
    return cells, drivers, names


def reset_nets(clock, cells, drivers):
    # Nets on the asynchronous reset, set or load pins of registers on the clock net, and the nets that
    # drive them through one inverter, each with its asserted level (None where it is not known).
    nets = {}
    for cell in cells.values():
        kind = cell["type"]
        if not (kind in ASYNC_REGISTERS or ASYNC_GATE_REGISTER.match(kind)):
            continue
        connections = cell["connections"]
        if connections.get("C" if kind.startswith("$_") else "CLK") != [clock]:
            continue
        for pin in ASYNC_PINS & set(connections):
            polarity = cell.get("parameters", {}).get(f"{pin}_POLARITY")
            level = int(str(polarity), 2) & 1 if polarity is not None else None
            for bit in connections[pin]:
                if isinstance(bit, str):
                    continue
                nets.setdefault(bit, level)
                driver = drivers.get(bit)
                if driver and driver[0] == "cell" and cells[driver[1]]["type"] in INVERTERS:
                    for source in cells[driver[1]]["connections"]["A"]:
                        if not isinstance(source, str):
                            nets.setdefault(source, None if level is None else 1 - level)
    return nets


def evaluate(bit, values, cells, drivers, memo):
    # Three-valued value (0, 1 or None) of a net bit with the given net values and every register
    # output unknown. Cells outside the plain gates give None.
    if isinstance(bit, str):
        return int(bit) if bit in ("0", "1") else None
    if bit in values:
        return values[bit]
    if bit in memo:
        return memo[bit]
    memo[bit] = None
    driver = drivers.get(bit)
    if not driver or driver[0] != "cell":
        return None
    _, name, pin, index = driver
    cell = cells[name]
    if pin != "Y" or not cell["type"].startswith("$") or cell["type"].startswith("$_"):
        return None
    kind = cell["type"]
    connections = cell["connections"]
    parameters = cell.get("parameters", {})

    def operand(port):
        bits = connections.get(port, [])
        width = int(str(parameters.get("Y_WIDTH", len(bits))), 2) if "Y_WIDTH" in parameters else len(bits)
        signed = int(str(parameters.get(f"{port}_SIGNED", "0")), 2)
        word = [evaluate(b, values, cells, drivers, memo) for b in bits]
        fill = word[-1] if signed and word else 0
        return word + [fill] * max(0, width - len(word))

    def boolean(word):
        if any(value == 1 for value in word):
            return 1
        return 0 if all(value == 0 for value in word) else None

    def logic_and(a, b):
        if a == 0 or b == 0:
            return 0
        return 1 if a == 1 and b == 1 else None

    def logic_or(a, b):
        if a == 1 or b == 1:
            return 1
        return 0 if a == 0 and b == 0 else None

    def invert(a):
        return None if a is None else 1 - a

    result = None
    if kind in ("$pos", "$buf"):
        result = operand("A")[index]
    elif kind == "$not":
        result = invert(operand("A")[index])
    elif kind in ("$and", "$or"):
        combine = logic_and if kind == "$and" else logic_or
        result = combine(operand("A")[index], operand("B")[index])
    elif kind in ("$logic_and", "$logic_or", "$logic_not", "$reduce_or", "$reduce_bool", "$reduce_and"):
        if index > 0:
            result = 0
        elif kind == "$logic_not":
            result = invert(boolean(operand("A")))
        elif kind == "$reduce_and":
            word = operand("A")
            result = 0 if 0 in word else (1 if all(value == 1 for value in word) else None)
        elif kind in ("$reduce_or", "$reduce_bool"):
            result = boolean(operand("A"))
        else:
            combine = logic_and if kind == "$logic_and" else logic_or
            result = combine(boolean(operand("A")), boolean(operand("B")))
    elif kind == "$mux":
        select = evaluate(connections["S"][0], values, cells, drivers, memo)
        low = evaluate(connections["A"][index], values, cells, drivers, memo)
        high = evaluate(connections["B"][index], values, cells, drivers, memo)
        result = low if select == 0 else high if select == 1 else (low if low == high else None)
    memo[bit] = result
    return result


def enable_in_reset(register, resets, cells, drivers):
    # True when the register loads 0 at every clock edge while the core reset is asserted.
    values = {bit: level for bit, level in resets.items() if level is not None}
    if not values:
        return False
    cell = cells[register]
    kind = cell["type"]
    connections = cell["connections"]
    memo = {}
    loads = lambda pin: [evaluate(bit, values, cells, drivers, memo) for bit in connections[pin]]
    if kind == "$dff":
        return all(value == 0 for value in loads("D"))
    if kind == "$dffe":
        enabled = int(str(cell["parameters"]["EN_POLARITY"]), 2)
        return all(value == enabled for value in loads("EN")) and all(value == 0 for value in loads("D"))
    return False


def display(name):
    return name.removeprefix("$driver$")


def trace(bit, clock, cells, drivers):
    # Returns ("constant", value), ("register", name, edge, cell) or ("fault", reason).
    seen = set()
    while True:
        if isinstance(bit, str):
            if bit in ("0", "1"):
                return ("constant", bit)
            return ("fault", f"tied to '{bit}'")
        if bit in seen:
            return ("fault", "a buffer loop")
        seen.add(bit)
        if bit not in drivers:
            return ("fault", "undriven")
        kind, name, pin, index = drivers[bit]
        if kind == "port":
            return ("fault", f"module input {name}")
        cell = cells[name]
        kind = cell["type"]
        if kind in BUFFERS and pin == "Y" and index < len(cell["connections"]["A"]):
            bit = cell["connections"]["A"][index]
            continue
        if kind in PLAIN_REGISTERS or PLAIN_GATE_REGISTER.match(kind):
            if pin != "Q":
                return ("fault", f"{kind} {display(name)} pin {pin}")
            if cell["connections"]["C" if kind.startswith("$_") else "CLK"] != [clock]:
                return ("fault", f"{kind} {display(name)} on another clock net")
            if kind.startswith("$_"):
                edge = "rising" if kind.split("_")[2][0] == "P" else "falling"
            else:
                edge = "rising" if int(cell["parameters"]["CLK_POLARITY"], 2) else "falling"
            return ("register", display(name), edge, name)
        if kind in ASYNC_REGISTERS or ASYNC_GATE_REGISTER.match(kind):
            return ("fault", f"{kind} {display(name)} with an asynchronous reset, set or load")
        if LATCH.match(kind):
            return ("fault", f"latch {kind} {display(name)}")
        return ("fault", f"{kind} {display(name)}")


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def check_class(label, bits, clock, tie_allowed, cells, drivers):
    # Returns the verdict, the line and the cells of the registers found.
    registers = set()
    edges = set()
    constants = 0
    for position, bit in enumerate(bits):
        result = trace(bit, clock, cells, drivers)
        if result[0] == "register":
            registers.add(result[3])
            edges.add(result[2])
        elif result[0] == "constant" and tie_allowed:
            constants += 1
        elif result[0] == "constant":
            return False, f"{label}: FAIL, bit {position} tied to {result[1]}, which only a tie-off pin may be", set()
        else:
            return False, f"{label}: FAIL, bit {position} from {result[1]}", set()
    parts = []
    if registers:
        parts.append(f"{plural(len(bits) - constants, 'bit')} from {plural(len(registers), 'register')}"
                     f" on the macro clock ({', '.join(sorted(edges))} edge)")
    if constants:
        parts.append(f"{plural(constants, 'bit')} tied")
    return True, f"{label}: PASS, {', '.join(parts)}", registers


def check_stage_above(label, registers, qualified, cells, drivers, names, resets):
    # Follows every input of the pin registers except the clock through logic to the first registers.
    sources = set()
    asynchronous = set()
    faults = []
    reset_seen = set()
    seen = set()
    stack = []
    for name in registers:
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input" and pin not in CLOCK_PINS:
                stack.extend(bits)
    while stack:
        bit = stack.pop()
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                faults.append(f"a bit tied to '{bit}'")
            continue
        if bit in seen:
            continue
        seen.add(bit)
        if bit in resets:
            reset_seen.add(names.get(bit, str(bit)))
            continue
        if bit not in drivers:
            faults.append(f"undriven net {names.get(bit, bit)}")
            continue
        kind, name, pin, index = drivers[bit]
        if kind == "port":
            faults.append(f"module input {name}")
            continue
        cell = cells[name]
        kind = cell["type"]
        if kind in PLAIN_REGISTERS or PLAIN_GATE_REGISTER.match(kind):
            sources.add(name)
        elif kind in ASYNC_REGISTERS or ASYNC_GATE_REGISTER.match(kind):
            asynchronous.add(display(name))
        elif LATCH.match(kind):
            faults.append(f"latch {display(name)}")
        elif kind.startswith("$memrd") and int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2):
            arst = cell["connections"].get("ARST", ["0"])
            if any(not isinstance(b, str) or b != "0" for b in arst):
                asynchronous.add(display(name))
            else:
                sources.add(name)
        elif not kind.startswith("$"):
            faults.append(f"blackbox {kind} {display(name)}")
        else:
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] == "input":
                    stack.extend(bits)

    if asynchronous:
        faults.insert(0, f"{plural(len(asynchronous), 'register')} with an asynchronous reset, set or load: "
                         f"{', '.join(sorted(asynchronous))}")
    if reset_seen and not qualified:
        faults.append(f"the core reset {', '.join(sorted(reset_seen))} reaches the register's logic")
    if qualified and not all(enable_in_reset(name, resets, cells, drivers) for name in registers):
        faults.append("the register does not load 0 while the core reset is asserted")
    if faults:
        return False, f"{label} one stage up: FAIL, {', and '.join(sorted(set(faults), key=faults.index))}"
    line = f"{label} one stage up: PASS, {plural(len(sources), 'register')} without asynchronous reset, set or load"
    if reset_seen:
        line += f", and the core reset {', '.join(sorted(reset_seen))}"
    return True, line


def check_macro(name, cell, kept, cells, drivers, names, resets):
    # Returns (verdict, line, traced one stage up) for every line.
    connections = cell.get("connections", {})
    directions = cell.get("port_directions", {})
    inputs = [pin for pin in connections if directions.get(pin) == "input"]
    required = [CLOCK, *REGISTERED, MASK, "A_DLY"]
    absent = [pin for pin in required if pin not in inputs]
    if not inputs or absent:
        return [(False, f"{name}: FAIL, pins not found: {' '.join(absent) if inputs else 'none'}", False)]
    clock = connections[CLOCK]
    if len(clock) != 1 or isinstance(clock[0], str):
        return [(False, f"{name} {CLOCK}: FAIL, not one clock net ({clock})", False)]

    # PINS
    classes = []
    for pin in REGISTERED:
        classes.append((pin, check_class(f"{name} {pin}", connections[pin], clock[0], False, cells, drivers)))
    classes.append((MASK, check_class(f"{name} {MASK}", connections[MASK], clock[0], True, cells, drivers)))
    lines = [(passed, line, False) for _, (passed, line, _) in classes]
    ties = [pin for pin in inputs if pin == "A_DLY" or pin.startswith("A_BIST_")]
    tie_bits = [bit for pin in ties for bit in connections[pin]]
    passed, line, _ = check_class(f"{name} {TIES}", tie_bits, clock[0], True, cells, drivers)
    lines.append((passed, line, False))
    unknown = [pin for pin in inputs if pin not in required and pin not in ties]
    if unknown:
        lines.append((False, f"{name}: FAIL, input pins of no known class: {' '.join(unknown)}", False))

    # ONE STAGE UP
    if not kept:
        return lines
    if clock[0] not in resets:
        resets[clock[0]] = reset_nets(clock[0], cells, drivers)
    for pin, (passed, _, registers) in classes:
        label = f"{name} {pin}"
        if not passed:
            lines.append((False, f"{label} one stage up: FAIL, not traced, since the pins fail", True))
        else:
            passed, line = check_stage_above(label, registers, pin == "A_MEN", cells, drivers, names,
                                             resets[clock[0]])
            lines.append((passed, line, True))
    return lines


def main():
    parser = argparse.ArgumentParser(description="SRAM macro inputs driven by plain registers on the macro's clock.")
    parser.add_argument("--replace", metavar="FILE",
                        help="read FILE in place of the design.json file that defines the same module")
    parser.add_argument("--build", default="build/checks/macro_inputs")
    args = parser.parse_args()

    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    try:
        for variable in ("PDK_ROOT", "FLOW_HOME"):
            if variable not in os.environ:
                raise Unreadable(f"{variable} is not set")
        design = json.loads((ROOT / "design.json").read_text())
        files = [ROOT / name for name in design["files"]]
        if args.replace:
            replacement = (ROOT / args.replace).resolve()
            modules = re.findall(r"^\s*module\s+(\w+)", replacement.read_text(), re.MULTILINE)
            defining = [path for path in files if path.is_file() and modules and
                        re.search(rf"^\s*module\s+{modules[0]}\b", path.read_text(), re.MULTILINE)]
            if len(modules) != 1 or len(defining) != 1:
                raise Unreadable(f"{args.replace} must define one module that one design.json file defines")
            files = [replacement if path == defining[0] else path for path in files]
            print(f"case: {args.replace} in place of {defining[0].relative_to(ROOT)}")

        # EXPECTED MACROS
        counts, kept = expected_counts(ROOT / design["spec"])
        if set(design["macros"]) != set(counts):
            raise Unreadable(f"design.json macros {sorted(design['macros'])} differ from the specification's "
                             f"Memories table {sorted(counts)}")
        print("expected from the specification, Memories: " +
              ", ".join(f"{count} {macro}" for macro, count in sorted(counts.items())))
        print("kept through rst_n, checked one stage up: " + (", ".join(sorted(kept)) or "none"))

        netlist = build_netlist(design, files, build)
        cells, drivers, names = load_top(netlist, design["top"])
    except Unreadable as error:
        print(f"MACRO INPUTS FAIL: {error}")
        return 1

    # MACROS
    results = []
    found = {macro: 0 for macro in counts}
    resets = {}
    for name, cell in sorted(cells.items()):
        if cell["type"] not in counts:
            continue
        found[cell["type"]] += 1
        for passed, line, above in check_macro(display(name), cell, cell["type"] in kept, cells, drivers, names,
                                               resets):
            print(line)
            results.append((passed, above))

    faults = []
    for macro in sorted(counts):
        print(f"{macro}: {found[macro]} found, {counts[macro]} expected")
        if found[macro] != counts[macro]:
            faults.append(f"{found[macro]} {macro} found, {counts[macro]} expected")
    pins = [passed for passed, above in results if not above]
    stage = [passed for passed, above in results if above]
    if pins.count(False):
        faults.append(f"{pins.count(False)} of {len(pins)} pin classes")
    if stage.count(False):
        faults.append(f"{stage.count(False)} of {len(stage)} pin classes one stage up")
    if not pins:
        faults.append("no macro pins checked")
    if kept and not stage:
        faults.append("nothing traced one stage up")
    if faults:
        print(f"MACRO INPUTS FAIL: {'; '.join(faults)}")
        return 1
    print(f"MACRO INPUTS PASS: {sum(found.values())} macros, {len(pins)} pin classes, {len(stage)} of them "
          f"also one stage up")
    return 0


if __name__ == "__main__":
    sys.exit(main())

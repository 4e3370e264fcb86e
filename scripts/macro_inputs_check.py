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

The macro count of each type comes from the Memories table of the specification, and every type in
design.json must be in it. A count that differs, a macro without pins, a failed Yosys run and a netlist
that cannot be read all fail. The script prints one line per macro and pin class and a final verdict
line, and exits 0 only when every line passes.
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
    count_column = rows[0].index("Count")
    macro_column = rows[0].index("Macro")
    counts = {}
    for row in rows[1:]:
        if len(row) != len(rows[0]) or not row[count_column].isdigit():
            raise Unreadable(f"Memories table row '{' | '.join(row)}' is not a count and a macro")
        macro = row[macro_column].strip("` ")
        counts[macro] = counts.get(macro, 0) + int(row[count_column])
    return counts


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
    return cells, drivers


def display(name):
    return name.removeprefix("$driver$")


def trace(bit, clock, cells, drivers):
    # Returns ("constant", value), ("register", name, edge) or ("fault", reason).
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
            return ("register", display(name), edge)
        if kind in ASYNC_REGISTERS or ASYNC_GATE_REGISTER.match(kind):
            return ("fault", f"{kind} {display(name)} with an asynchronous reset, set or load")
        if LATCH.match(kind):
            return ("fault", f"latch {kind} {display(name)}")
        return ("fault", f"{kind} {display(name)}")


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def check_class(label, bits, clock, tie_allowed, cells, drivers):
    registers = set()
    edges = set()
    constants = 0
    for position, bit in enumerate(bits):
        result = trace(bit, clock, cells, drivers)
        if result[0] == "register":
            registers.add(result[1])
            edges.add(result[2])
        elif result[0] == "constant" and tie_allowed:
            constants += 1
        elif result[0] == "constant":
            return False, f"{label}: FAIL, bit {position} tied to {result[1]}, which only a tie-off pin may be"
        else:
            return False, f"{label}: FAIL, bit {position} from {result[1]}"
    parts = []
    if registers:
        parts.append(f"{plural(len(bits) - constants, 'bit')} from {plural(len(registers), 'register')}"
                     f" on the macro clock ({', '.join(sorted(edges))} edge)")
    if constants:
        parts.append(f"{plural(constants, 'bit')} tied")
    return True, f"{label}: PASS, {', '.join(parts)}"


def check_macro(name, cell, cells, drivers):
    lines = []
    connections = cell.get("connections", {})
    directions = cell.get("port_directions", {})
    inputs = [pin for pin in connections if directions.get(pin) == "input"]
    required = [CLOCK, *REGISTERED, MASK, "A_DLY"]
    absent = [pin for pin in required if pin not in inputs]
    if not inputs or absent:
        return [(False, f"{name}: FAIL, pins not found: {' '.join(absent) if inputs else 'none'}")]
    clock = connections[CLOCK]
    if len(clock) != 1 or isinstance(clock[0], str):
        return [(False, f"{name} {CLOCK}: FAIL, not one clock net ({clock})")]

    for pin in REGISTERED:
        lines.append(check_class(f"{name} {pin}", connections[pin], clock[0], False, cells, drivers))
    lines.append(check_class(f"{name} {MASK}", connections[MASK], clock[0], True, cells, drivers))
    ties = [pin for pin in inputs if pin == "A_DLY" or pin.startswith("A_BIST_")]
    tie_bits = [bit for pin in ties for bit in connections[pin]]
    lines.append(check_class(f"{name} {TIES}", tie_bits, clock[0], True, cells, drivers))
    unknown = [pin for pin in inputs if pin not in required and pin not in ties]
    if unknown:
        lines.append((False, f"{name}: FAIL, input pins of no known class: {' '.join(unknown)}"))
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
        counts = expected_counts(ROOT / design["spec"])
        if set(design["macros"]) != set(counts):
            raise Unreadable(f"design.json macros {sorted(design['macros'])} differ from the specification's "
                             f"Memories table {sorted(counts)}")
        print("expected from the specification, Memories: " +
              ", ".join(f"{count} {macro}" for macro, count in sorted(counts.items())))

        netlist = build_netlist(design, files, build)
        cells, drivers = load_top(netlist, design["top"])
    except Unreadable as error:
        print(f"MACRO INPUTS FAIL: {error}")
        return 1

    # MACROS
    results = []
    found = {macro: 0 for macro in counts}
    for name, cell in sorted(cells.items()):
        if cell["type"] not in counts:
            continue
        found[cell["type"]] += 1
        for passed, line in check_macro(display(name), cell, cells, drivers):
            print(line)
            results.append(passed)

    faults = []
    for macro in sorted(counts):
        print(f"{macro}: {found[macro]} found, {counts[macro]} expected")
        if found[macro] != counts[macro]:
            faults.append(f"{found[macro]} {macro} found, {counts[macro]} expected")
    failed = results.count(False)
    if failed:
        faults.append(f"{failed} of {len(results)} pin classes")
    if not results:
        faults.append("no macro pins checked")
    if faults:
        print(f"MACRO INPUTS FAIL: {'; '.join(faults)}")
        return 1
    print(f"MACRO INPUTS PASS: {sum(found.values())} macros, {len(results)} pin classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PULSE_LIMIT_NS = 3.3
SWITCH_LIMIT_CYCLES = 8.0
MINIMUM_SWITCHES = 200
PORTS = ["clk_a", "clk_b", "scan_clk", "rst_n", "test_mode"]
ZERO_COUNTS = ["timeouts", "foreign_edges", "mixed_edges", "missing_edges", "unknown_values", "calibration_errors"]

# The slow corner is simulated with the late delays of its SDF and the fast corner with the early ones.
CORNERS = {"slow": "max", "fast": "min"}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def identifier(name, used):
    base = re.sub(r"\W", "_", unescape(name))
    if not re.match(r"[A-Za-z_]", base):
        base = "n_" + base
    candidate = base
    count = 1
    while candidate in used:
        candidate = f"{base}_{count}"
        count += 1
    used.add(candidate)
    return candidate


# DELAY FILES
def write_delays(build, out, corner):
    environment = dict(os.environ, FLOW_BUILD=str(build), FLOW_CORNERS=corner, FLOW_THREADS="1",
                       SWITCH_OUT=str(out))
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/clock_switch_extract.tcl"], cwd=ROOT,
                                env=environment, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"{corner} extraction did not run: {error}")
    (out / f"extract_{corner}.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "[ERROR" in line]
    if result.returncode != 0 or errors:
        raise CheckError(f"{corner} extraction failed: {(errors or ['exit ' + str(result.returncode)])[0]}")
    for name in [f"kholm_demod_{corner}.sdf", f"structure_{corner}.txt"]:
        if not (out / name).is_file():
            raise CheckError(f"{corner} extraction wrote no {name}")


def read_structure(path):
    cells = []
    ports = {}
    selects = []
    observed = []
    unended = []
    for line in path.read_text().splitlines():
        fields = line.split() or [""]
        if fields[0] == "cell" and len(fields) >= 3:
            pins = []
            for pin in fields[3:]:
                match = re.fullmatch(r"(\w+):(in|out)=(\S+)", pin)
                if not match:
                    raise CheckError(f"unparsed pin in {path.name}: {pin}")
                pins.append(match.groups())
            cells.append((fields[1], fields[2], pins))
        elif fields[0] == "port" and len(fields) == 3:
            ports[fields[1]] = fields[2]
        elif fields[0] == "select" and len(fields) == 3:
            selects.append((fields[1], fields[2]))
        elif fields[0] == "observe" and len(fields) == 3:
            observed.append((fields[1], fields[2]))
        elif fields[0] == "unended" and len(fields) == 2:
            unended.append(fields[1])
        else:
            raise CheckError(f"unparsed line in {path.name}: {line}")
    if sorted(ports) != sorted(PORTS) or any(ports[port] != port for port in ports):
        raise CheckError(f"switch inputs are {sorted(ports)}, expected the ports {sorted(PORTS)}")
    if len(selects) != 1:
        raise CheckError(f"expected one select register ahead of the switch, found {len(selects)}")
    if unended:
        raise CheckError(f"a branch of root buffers ends ahead of a tree buffer, at {', '.join(unended)}")
    if not any(label.startswith("clkbuf_") for label, _ in observed[2:]):
        raise CheckError("no branch of root buffers from the test mux to a tree buffer")
    return cells, ports, selects[0], observed


def read_sdf(path, instances, mode):
    text = path.read_text()
    blocks = {}
    for block in text.split("\n (CELL\n")[1:]:
        match = re.search(r"^\s*\(INSTANCE ?(.*)\)$", block, re.MULTILINE)
        if not match:
            raise CheckError(f"CELL without INSTANCE in {path.name}")
        name = unescape(match.group(1).strip())
        if name in instances:
            blocks[name] = block[:block.index("\n )")] + "\n"
    index = {"min": 0, "typ": 1, "max": 2}[mode]
    interconnect = {}
    for driver, load, rise, fall in re.findall(
            r"^\s*\(INTERCONNECT (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)$", text, re.MULTILINE):
        instance, _, pin = unescape(load).rpartition("/")
        if instance not in instances:
            continue
        values = []
        for triple in (rise, fall):
            parts = triple.split(":")
            if len(parts) != 3 or not parts[index]:
                raise CheckError(f"unparsed INTERCONNECT delay in {path.name}: {driver} {load}")
            values.append(float(parts[index]))
        interconnect[(instance, pin)] = (unescape(driver), values)
    return blocks, interconnect


# EXTRACT NETLIST AND ITS SDF
def write_extract(out, corner, structure, variant, extra_fall):
    broken = variant == "_plain_mux"
    cells, ports, select, observed = structure
    instances = {name for name, _, _ in cells}
    blocks, interconnect = read_sdf(out / f"kholm_demod_{corner}.sdf", instances, CORNERS[corner])

    used = set(PORTS) | {"select_b", "observed"}
    nets = {port: port for port in ports}
    nets[select[0]] = "select_b"
    names = {}
    drivers = {net: net for net in ports}
    drivers[select[0]] = select[1]
    for name, master, pins in cells:
        names[name] = identifier(name, used)
        for pin, direction, net in pins:
            if net not in nets:
                nets[net] = identifier(net, used)
            if direction == "out":
                drivers[net] = f"{name}/{pin}"

    switch_or = "u_clock_switch.u_or"
    legs = {}
    lines = ["`timescale 1ns/1ps", "module clock_switch_extract (",
             "  input  clk_a,", "  input  clk_b,", "  input  scan_clk,", "  input  rst_n,", "  input  test_mode,",
             "  input  select_b,", f"  output [{len(observed) - 1}:0] observed", ");", ""]
    lines += [f"  wire {nets[net]};" for net in sorted(nets) if net not in ports and net != select[0]]
    lines.append("")

    # Each load pin gets its own wire behind its interconnect delay, and the driver that the SDF names
    # for that pin must be the database's.
    for name, master, pins in cells:
        connections = []
        for pin, direction, net in pins:
            if direction == "in":
                if net not in drivers:
                    raise CheckError(f"{name}/{pin} has no driver in the extract")
                if (name, pin) not in interconnect:
                    raise CheckError(f"no INTERCONNECT delay for {name}/{pin} in the {corner} SDF")
                driver, (rise, fall) = interconnect[(name, pin)]
                if driver != drivers[net]:
                    raise CheckError(f"SDF drives {name}/{pin} from {driver}, the database from {drivers[net]}")
                wire = identifier(f"{name}_{pin}", used)
                lines.append(f"  wire {wire};")
                lines.append(f"  assign #({rise:.4f}, {fall:.4f}) {wire} = {nets[net]};")
                connections.append(f".{pin}({wire})")
                if name.startswith("u_clock_switch.u_gate_") and pin == "CLK":
                    legs[name[-1]] = wire
            else:
                connections.append(f".{pin}({nets[net]})")
        if broken and name == switch_or:
            continue
        if master != "sg13g2_tiehi" and name not in blocks:
            raise CheckError(f"no CELL entry for {name} in the {corner} SDF")
        lines.append(f"  {master} {names[name]} ({', '.join(connections)});")
        lines.append("")

    if broken:
        if sorted(legs) != ["a", "b"] or switch_or not in names:
            raise CheckError("switch gates or OR cell not found for the plain multiplexer")
        output = [net for _, _, pins in cells for pin, direction, net in pins
                  if direction == "out" and drivers[net] == f"{switch_or}/X"][0]
        lines.append(f"  assign {nets[output]} = select_b ? {legs['b']} : {legs['a']};")
    for index, (_, net) in enumerate(observed):
        lines.append(f"  assign observed[{index}] = {nets[net]};")
    lines += ["", "endmodule", ""]
    (out / f"switch_extract_{corner}{variant}.v").write_text("\n".join(lines))

    # Icarus evaluates no timing checks and ignores conditional delays, so both are left out. Every
    # conditional arc here also has its unconditional entry (the test mux select and the reset gate).
    sdf = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "clock_switch_extract")', " (DIVIDER /)", " (TIMESCALE 1ns)"]
    for name in sorted(blocks):
        if broken and name == switch_or:
            continue
        block = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)\n", "\n", blocks[name], flags=re.DOTALL)
        plain = set(re.findall(r"^\s*\(IOPATH (\S+) (\S+) ", block, re.MULTILINE))
        for arc in re.findall(r"\(COND [^\n]*\n\s*\(IOPATH (\S+) (\S+) ", block):
            if arc not in plain:
                raise CheckError(f"{name} has a conditional arc {' to '.join(arc)} without a plain one")
        block = re.sub(r"\n\s*\(COND [^\n]*\n\s*\(IOPATH [^\n]*\)\)(?=\n)", "", block)
        if name == switch_or and extra_fall:
            block = re.sub(r"(\(IOPATH [AB] X \([^)]*\) \()([^)]*)\)", lambda match: match.group(1) + ":".join(
                f"{float(value) + extra_fall:.4f}" if value else "" for value in match.group(2).split(":")) + ")",
                block)
        block = re.sub(r"^(\s*\(INSTANCE ?).*\)$", lambda match: match.group(1) + names[name] + ")", block,
                       count=1, flags=re.MULTILINE)
        sdf.append(" (CELL\n" + block + " )")
    sdf.append(")")
    (out / f"switch_extract_{corner}{variant}.sdf").write_text("\n".join(sdf) + "\n")


# SIMULATION
def simulate(out, corner, points, seed, variant):
    cells = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    image = out / f"switch_{corner}{variant}.vvp"
    sdf = out / f"switch_extract_{corner}{variant}.sdf"
    compile_command = ["iverilog", "-g2012", "-gspecify", f"-T{CORNERS[corner]}", "-o", str(image),
                       f"-DPOINTS={points}", f'-DSDF_FILE="{sdf}"', "-s", "clock_switch_timed_tb",
                       str(ROOT / "tests/clock_switch/clock_switch_timed_tb.sv"),
                       str(out / f"switch_extract_{corner}{variant}.v"),
                       str(cells / "sg13g2_udp.v"), str(cells / "sg13g2_stdcell.v")]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    (out / f"build_{corner}{variant}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CheckError(f"{corner} build failed: {(errors or ['exit ' + str(result.returncode)])[0]}")

    try:
        result = subprocess.run(["vvp", "-n", str(image), "-sdf-verbose", f"+seed={seed}"],
                                capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner} simulation timed out")
    output = result.stdout + result.stderr
    (out / f"switch_{corner}{variant}.log").write_text(output)
    annotation = [line for line in output.splitlines() if "SDF" in line and ("ERROR" in line or "WARNING" in line)]
    if result.returncode != 0 or annotation:
        raise CheckError(f"{corner} simulation failed: {(annotation or ['exit ' + str(result.returncode)])[0]}")

    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", output, re.MULTILINE):
        try:
            figures[name] = float(value)
        except ValueError:
            raise CheckError(f"{corner} figure {name} is not a number: {value}")
    verdicts = [line for line in output.splitlines() if line.startswith("CLOCK SWITCH TIMED ")]
    if len(verdicts) != 1:
        raise CheckError(f"{corner} simulation printed no verdict")
    return figures, verdicts[0]


def cycles(value):
    if value is None:
        return "-"
    return "none" if value >= 1.0e8 else f"{value:.3f}"


def judge(figures, verdict, observed):
    required = ["switches"] + ZERO_COUNTS
    for index in range(len(observed)):
        required += [f"point{index}_{name}" for name in
                     ["delay_a_ns", "delay_b_ns", "min_high_ns", "min_low_ns", "max_switch_clk_b_cycles"]]
    missing = [name for name in required if name not in figures]
    if missing:
        return [f"missing figures {', '.join(missing)}"]

    failures = []
    for index, (label, _) in enumerate(observed):
        if figures[f"point{index}_min_high_ns"] < PULSE_LIMIT_NS:
            failures.append(f"high pulse at {label}")
        if figures[f"point{index}_min_low_ns"] < PULSE_LIMIT_NS:
            failures.append(f"low pulse at {label}")
        if figures[f"point{index}_max_switch_clk_b_cycles"] > SWITCH_LIMIT_CYCLES:
            failures.append(f"switch time at {label}")
    if figures["switches"] < MINIMUM_SWITCHES:
        failures.append("switch count")
    failures += [name.replace("_", " ") for name in ZERO_COUNTS if figures[name] != 0]
    if verdict != "CLOCK SWITCH TIMED PASS":
        failures.append("testbench verdict")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Clock switch simulation on the routed database with SDF delays.")
    parser.add_argument("build", nargs="?", default="build/kholm_demod")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--broken", action="store_true",
                        help="replace the switch's OR cell by a plain multiplexer of its two legs")
    parser.add_argument("--extra-fall", type=float, default=0.0, metavar="NS",
                        help="add NS to the fall delays of the switch's OR cell, a duty-cycle loss")
    args = parser.parse_args()
    variant = "_plain_mux" if args.broken else "_extra_fall" if args.extra_fall else ""

    if "PDK_ROOT" not in os.environ:
        print("clock switch timed simulation: PDK_ROOT is not set")
        return 1
    build = (ROOT / args.build).resolve()
    out = build / "checks/switch_timed"
    inputs = [build / "final.odb"] + [build / f"final_{corner}.spef" for corner in CORNERS]
    absent = [str(path) for path in inputs if not path.is_file()]
    if absent:
        print(f"clock switch timed simulation: missing {', '.join(absent)}")
        return 1
    out.mkdir(parents=True, exist_ok=True)

    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            for job in [pool.submit(write_delays, build, out, corner) for corner in CORNERS]:
                job.result()
        structures = {corner: read_structure(out / f"structure_{corner}.txt") for corner in CORNERS}
        if structures["slow"] != structures["fast"]:
            raise CheckError("the two extraction sessions found different cells")
        structure = structures["slow"]
        observed = structure[3]

        results = {}
        for corner in CORNERS:
            write_extract(out, corner, structure, variant, args.extra_fall)
            results[corner] = simulate(out, corner, len(observed), args.seed, variant)
    except CheckError as error:
        print(f"clock switch timed simulation: {error}")
        return 1

    # RESULTS TABLE
    report = [f"database {build / 'final.odb'}", f"seed {args.seed}", f"cells {len(structure[0])}"]
    if args.broken:
        report.append("switch OR cell replaced by a plain multiplexer")
    if args.extra_fall:
        report.append(f"switch OR cell fall delays {args.extra_fall:+.3f} ns")
    report.append("")
    report.append(f"{'corner':<7}{'point':<28}{'net':<22}{'delay a':>9}{'delay b':>9}"
                  f"{'min high':>10}{'min low':>9}{'switch':>8}")
    failed = False
    for corner, (figures, verdict) in results.items():
        for index, (label, net) in enumerate(observed):
            report.append(f"{corner:<7}{label:<28}{net:<22}"
                          f"{figures.get(f'point{index}_delay_a_ns', float('nan')):>9.3f}"
                          f"{figures.get(f'point{index}_delay_b_ns', float('nan')):>9.3f}"
                          f"{figures.get(f'point{index}_min_high_ns', float('nan')):>10.3f}"
                          f"{figures.get(f'point{index}_min_low_ns', float('nan')):>9.3f}"
                          f"{cycles(figures.get(f'point{index}_max_switch_clk_b_cycles')):>8}")
        counts = " ".join(f"{name} {figures.get(name, float('nan')):.0f}" for name in
                          ["switches"] + ZERO_COUNTS + ["ambiguous_edges", "phase_bins_hit", "source_phase_bins_hit"])
        report.append(f"{corner:<7}{counts}")
        failures = judge(figures, verdict, observed)
        if failures:
            failed = True
            report.append(f"{corner:<7}limits missed: {', '.join(failures)}")
    report.append("")
    report.append("CLOCK SWITCH TIMED " + ("FAIL" if failed else "PASS"))
    text = "\n".join(report) + "\n"
    (out / f"results{variant}.txt").write_text(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

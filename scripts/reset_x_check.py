#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
REQUIRED = ["core_cycles", "ahb_cycles", "unknown_samples", "bank_writes_0", "bank_writes_1"]
MINIMUM_CORE_CYCLES = 500

# FAULTS
# --drop-reset takes the reset off the decision FIFO's fill count, so dec_valid follows an unknown count.
# --drop-drain-reset takes it off the plan sequencer's drain request, which then stays unknown in idle.
# --drop-parity-reset takes it off the write side's bank parity. The bank of the first burst is then unknown,
# so both write enables are unknown from its first symbol on, while they stay known with no burst open.
FAULTS = {
    "drop_reset": ("rtl/decision_output.sv", "      stored <= '0;", "dropped"),
    "drop_drain_reset": ("rtl/plan_sequencer.sv", "      drain_req   <= 1'b0;", "dropped_drain"),
    "drop_parity_reset": ("rtl/burst_writer.sv", "      parity         <= 1'b0;", "dropped_parity"),
}
OUTPUTS = ["dec_valid", "dec_data", "map_ready", "hreadyout", "hresp", "hrdata", "scan_out"]


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset.")
    faults = parser.add_mutually_exclusive_group()
    faults.add_argument("--drop-reset", action="store_true",
                        help=f"simulate a copy of {FAULTS['drop_reset'][0]} without the reset of its fill count")
    faults.add_argument("--drop-drain-reset", action="store_true",
                        help=f"simulate a copy of {FAULTS['drop_drain_reset'][0]} without the reset of drain_req")
    faults.add_argument("--drop-parity-reset", action="store_true",
                        help=f"simulate a copy of {FAULTS['drop_parity_reset'][0]} without the reset of the bank parity")
    parser.add_argument("--no-map", action="store_true",
                        help="send no map entry, so that no burst opens and no bank is written")
    parser.add_argument("--build", default="build/checks/reset_x")
    args = parser.parse_args()

    if "PDK_ROOT" not in os.environ:
        print("reset X check: PDK_ROOT is not set")
        return 1
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if design["top"] != "kholm_demod" or missing:
        print(f"reset X check: design.json names another top or missing files {' '.join(missing)}")
        return 1

    fault = next((name for name in FAULTS if getattr(args, name)), None)
    label = "reset_x"
    if args.no_map:
        print("no map entry is sent")
    if fault:
        fault_file, fault_line, label = FAULTS[fault]
        original = (ROOT / fault_file).read_text().splitlines(keepends=True)
        kept = [line for line in original if line.rstrip("\n") != fault_line]
        if len(original) - len(kept) != 1:
            print(f"reset X check: the reset line of the fault is not in {fault_file} exactly once")
            return 1
        if ROOT / fault_file not in files:
            print(f"reset X check: design.json does not list {fault_file}")
            return 1
        copy = build / pathlib.Path(fault_file).name
        copy.write_text("".join(kept))
        files = [copy if path == ROOT / fault_file else path for path in files]
        print(f"fault: {fault_file} without '{fault_line.strip()}'")

    cells = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    image = build / (f"reset_x_{label}.vvp" if fault else "reset_x.vvp")
    image.unlink(missing_ok=True)
    command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", str(image),
        str(ROOT / "tests/reset_x/reset_x_tb.sv"),
        *[str(path) for path in files],
        str(cells / "sg13g2_udp.v"),
        str(cells / "sg13g2_stdcell.v"),
        str(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        str(sram / "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
        str(sram / "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    (build / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        # The kit's cell models give many "sorry:" lines on every build, so only those are left out.
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if not ("sorry:" in line and line.startswith(os.environ["PDK_ROOT"]))]
        print("\n".join(errors[-20:]))
        print("reset X check: build failed")
        return 1

    plusargs = ["+no_map"] if args.no_map else []
    try:
        result = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print("reset X check: simulation timed out after 300 s")
        return 1
    output = result.stdout
    log = f"{label}.log" if fault else "run.log"
    if args.no_map:
        log = f"no_map_{log}"
    (build / log).write_text(output + result.stderr)
    print(output, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        print("reset X check: simulation failed")
        return 1

    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)$", output, re.MULTILINE)}
    absent = [name for name in REQUIRED if name not in figures]
    if absent:
        print(f"reset X check: missing figures {', '.join(absent)}")
        return 1
    verdict = re.findall(r"^RESET X (PASS|FAIL)$", output, re.MULTILINE)
    if verdict == ["FAIL"]:
        unknown = re.findall(r"^first unknown (\S+) at", output, re.MULTILINE)
        ports = [name for name in unknown if name in OUTPUTS]
        inside = [name for name in unknown if name not in OUTPUTS]
        if ports:
            print(f"reset X check: control outputs unknown after reset: {', '.join(ports)}")
        if inside:
            print(f"reset X check: drain request or bank write enable unknown after reset: {', '.join(inside)}")
        idle = [str(bank) for bank in (0, 1) if figures[f"bank_writes_{bank}"] == 0]
        if idle:
            print(f"reset X check: no write to bank {' or '.join(idle)}, so a write enable was not seen with a burst open")
        if not unknown and not idle:
            print("reset X check: unknown samples after reset, none named")
        return 1
    if verdict != ["PASS"]:
        print("reset X check: no verdict")
        return 1
    if (figures["unknown_samples"] != 0 or figures["bank_writes_0"] < 1 or figures["bank_writes_1"] < 1
            or figures["core_cycles"] < MINIMUM_CORE_CYCLES or figures["ahb_cycles"] < 1):
        print("reset X check: figures out of range")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

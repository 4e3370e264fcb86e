#!/usr/bin/env python3
"""Equivalence proofs of the surviving mutants, original RTL against a mutated copy.

Each proof in tests/proofs/ names the RTL files of a module or cluster, its top, and the text changes
that make the mutated copy. The changes are applied to a scratch copy in the build folder, never to
rtl/. Yosys builds a miter of the two tops from a start of zeros with rst_n as a free input, and ABC
(dprove) decides it. A proof with method "induction" instead matches the two copies signal by signal
(equiv_make) and proves every match at once by temporal induction (equiv_induct); named views that a
proof adds to both copies relate registers whose encoding differs. A port of a cluster's module that is
left unconnected or connected at another width fails the build. The script prints one PROOF line per
proof and exits 0 only when every proof is decided equal. A proof that is undecided, not equal, or that
fails to build or to parse exits 1.
"""
import argparse
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# A port that a cluster leaves unconnected, or connects at another width, stops the build: the RTL's
# ports have changed and the cluster no longer matches the design.
PORT_CHECKS = ("-Werror=unconnected-input-port -Werror=unconnected-output-port "
               "-Werror=port-width-trunc -Werror=port-width-expand")


def load(path):
    proof = tomllib.loads(path.read_text())
    if "extends" in proof:
        base = load(ROOT / proof["extends"])
        for key in ("changes", "views", "gate_views", "unmatched"):
            base[key] = base.get(key, []) + proof.get(key, [])
        base["free"] = base.get("free", []) + proof.get("free", [])
        base["name"] = proof["name"]
        base["mutant"] = proof.get("mutant", base.get("mutant"))
        return base
    return proof


def prepare(proof, work):
    gold = work / "gold"
    gate = work / "gate"
    for side in (gold, gate):
        shutil.rmtree(side, ignore_errors=True)
        side.mkdir(parents=True)
    for name in proof["files"]:
        source = ROOT / name
        if not source.is_file():
            raise RuntimeError(f"missing {name}")
        shutil.copy(source, gold / source.name)
        shutil.copy(source, gate / source.name)

    # MUTATION
    edits = [(gold, change) for change in proof.get("views", [])]
    edits += [(gate, change) for change in proof.get("gate_views", []) + proof.get("changes", [])]
    for side, change in edits:
        target = side / Path(change["file"]).name
        text = target.read_text()
        count = text.count(change["old"])
        if count != 1:
            raise RuntimeError(f"change in {change['file']} matches {count} places, not one")
        target.write_text(text.replace(change["old"], change["new"]))

    # The mutated copy gets its own module names, so both copies can sit in one design.
    modules = []
    for path in gate.iterdir():
        modules += re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE)
    for path in gate.iterdir():
        text = path.read_text()
        for module in modules:
            text = re.sub(rf"\b{module}\b", f"{module}_mutant", text)
        path.write_text(text)
    return gold, gate


def yosys_script(proof, gold, gate, work):
    top = proof["top"]
    gold_files = " ".join(str(gold / Path(name).name) for name in proof["files"])
    gate_files = " ".join(str(gate / Path(name).name) for name in proof["files"])
    lines = [
        f"read_slang {gold_files} --top {top} {PORT_CHECKS}",
        f"read_slang {gate_files} --top {top}_mutant {PORT_CHECKS}",
        "proc",
        "memory",
    ]
    # A stale register of a lost-reset mutant loads a free value at every reset: an input of the
    # mutated top, which the original gets as well and leaves unread.
    for free in proof.get("free", []):
        lines.append(f"add -input {free['name']} {free['width']} {top}")
    # The RTL's own assertions are checks of the bench, not outputs: a cluster's free inputs can break
    # them in both copies alike, so they are taken out before the miter is built.
    lines += [
        "async2sync",
        "chformal -lower",
        "chformal -remove",
        "opt_clean",
        f"miter -equiv -flatten {top} {top}_mutant miter",
        "hierarchy -top miter",
        "setundef -zero",
        "setundef -zero -init",
        "opt -fast -nosdff -nodffe",
        "dffunmap",
        "techmap",
        "opt -fast -nosdff -nodffe",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit {work / 'miter.aig'}",
    ]
    return "\n".join(lines) + "\n"


def induction_script(proof, gold, gate, work):
    top = proof["top"]
    gold_files = " ".join(str(gold / Path(name).name) for name in proof["files"])
    gate_files = " ".join(str(gate / Path(name).name) for name in proof["files"])
    (work / "unmatched.txt").write_text("\n".join(proof.get("unmatched", [])) + "\n")
    lines = [
        f"read_slang {gold_files} --top {top} {PORT_CHECKS}",
        f"read_slang {gate_files} --top {top}_mutant {PORT_CHECKS}",
        "proc",
        "memory",
        "async2sync",
        "chformal -lower",
        "chformal -remove",
        f"flatten {top} {top}_mutant",
        "setundef -zero",
        "opt_clean",
        f"select -list {top}/o:*",
        f"equiv_make -blacklist {work / 'unmatched.txt'} {top} {top}_mutant equiv",
        "hierarchy -top equiv",
        "select -list equiv/o:*",
        "equiv_simple -seq 2",
        "equiv_induct -seq 2",
        "equiv_status",
    ]
    return "\n".join(lines) + "\n"


def build_errors(output, log_path):
    """The last lines of a failed Yosys run and every error that slang gave while reading."""
    lines = output.strip().splitlines()[-10:]
    log = log_path.read_text() if log_path.is_file() else ""
    lines += [line for line in log.splitlines() if ": error: " in line and line not in lines]
    return "\n".join(lines)


def run_induction(proof, label, gold, gate, work):
    script = work / "equiv.ys"
    script.write_text(induction_script(proof, gold, gate, work))
    result = subprocess.run(["yosys", "-l", str(work / "yosys.log"), str(script)], capture_output=True, text=True)
    log = (work / "yosys.log").read_text() if (work / "yosys.log").is_file() else ""
    if result.returncode != 0:
        print(build_errors(result.stdout + result.stderr, work / "yosys.log"))
        print(f"{label}: error, the induction did not run")
        return False

    # Every output of the original must have been matched with the mutated copy's.
    listed = re.findall(r"^(\w+)/(\S+)$", log, re.MULTILINE)
    outputs = {name for module, name in listed if module == proof["top"]}
    matched = {name for module, name in listed if module == "equiv"}
    if not outputs or outputs - matched:
        print(f"{label}: error, outputs not matched: {' '.join(sorted(outputs - matched)) or 'none listed'}")
        return False
    status = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if status and status.group(2) == "0" and "Equivalence successfully proven!" in log:
        print(f"{label}: equal ({status.group(1)} matched signals proved by induction, {len(outputs)} outputs)")
        return True
    if status:
        print(f"{label}: not proved, {status.group(2)} of {int(status.group(1)) + int(status.group(2))} "
              f"matched signals unproven")
        return False
    print(f"{label}: undecided, no status in the Yosys log")
    return False


def run_proof(path, build, timeout):
    proof = load(path)
    name = proof["name"]
    label = f"PROOF {name} (mutant {proof.get('mutant', '-')})"
    work = build / name
    work.mkdir(parents=True, exist_ok=True)
    try:
        gold, gate = prepare(proof, work)
    except RuntimeError as error:
        print(f"{label}: error, {error}")
        return False

    if proof.get("method") == "induction":
        return run_induction(proof, label, gold, gate, work)

    script = work / "miter.ys"
    script.write_text(yosys_script(proof, gold, gate, work))
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not (work / "miter.aig").is_file():
        print(build_errors(result.stdout + result.stderr, work / "yosys.log"))
        print(f"{label}: error, the miter did not build")
        return False
    inputs = re.findall(r"Number of input wire bits:\s+(\d+)", (work / "yosys.log").read_text())

    command = ["yosys-abc", "-c", f"read_aiger {work / 'miter.aig'}; strash; print_stats; dprove"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        print(f"{label}: undecided after {timeout} s")
        return False
    output = result.stdout + result.stderr
    (work / "abc.log").write_text(output)
    size = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", output)
    figures = f"{size.group(3)} flops, {size.group(4)} AND nodes" if size else "size not read"
    if re.search(r"^Networks are equivalent\.", output, re.MULTILINE | re.IGNORECASE):
        print(f"{label}: equal ({figures})")
        return True
    frame = re.search(r"asserted in frame (\d+)", output)
    # dprove reports a difference as "NOT EQUIVALENT." or names the engine that found it, as in
    # "NOT EQUIVALENT after simulation."
    if re.search(r"^Networks are not equivalent( after [a-z ]+)?\.", output, re.MULTILINE | re.IGNORECASE):
        where = f", outputs differ in frame {frame.group(1)}" if frame else ""
        print(f"{label}: not equal{where} ({figures})")
        return False
    print("\n".join(output.strip().splitlines()[-5:]))
    print(f"{label}: undecided, no verdict in the ABC log")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("proofs", nargs="*", type=Path, help="proof files (default: tests/proofs/*.toml)")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/mutant_proofs", help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            print(f"mutant proofs: {tool} not found")
            return 1
    proofs = args.proofs or sorted((ROOT / "tests/proofs").glob("*.toml"))
    if not proofs:
        print("mutant proofs: no proof files")
        return 1

    results = [run_proof(path.resolve(), args.build.resolve(), args.timeout) for path in proofs]
    passed = sum(results)
    print(f"{passed} of {len(results)} proofs equal")
    print("MUTANT PROOFS PASS" if passed == len(results) else "MUTANT PROOFS FAIL")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())

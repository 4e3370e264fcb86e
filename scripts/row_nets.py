"""Nets across the macro rows of a routed or placed database, by the unit that drives them (openroad -python).

The floorplan (specification, Floorplan) stacks the core in bands between macro rows, and a net with pins
on both sides of Row B or Row C can only cross in the row's spine or edge channels. For each of the two
rows this prints how many signal nets and clock nets have pins on both sides, and the signal nets by the
unit of their driver (its first two levels of hierarchy, or the port). A row is found from the macros'
places: macros whose y extents lie within 20 um are one row, and a row along the core's south or north edge
separates nothing. The script fails on a database without a block, with other than two separating rows, or
with a net whose driver it can't place.

    openroad -no_init -exit -python scripts/row_nets.py build/kholm_demod/final.odb --run R29
"""
import argparse
import collections
import sys

from openroad import Design, Tech

CLOSE_UM = 20.0
EDGE_UM = 10.0
ROW_NAMES = ["Row B", "Row C"]


def separating_rows(block):
    """(bottom, top) of each macro row that separates two bands, in database units, from the bottom up."""
    dbu = block.getDbUnitsPerMicron()
    spans = sorted((inst.getBBox().yMin(), inst.getBBox().yMax())
                   for inst in block.getInsts() if inst.getMaster().isBlock() and inst.isPlaced())
    merged = []
    for bottom, top in spans:
        if merged and bottom - merged[-1][1] < CLOSE_UM * dbu:
            merged[-1][1] = max(merged[-1][1], top)
        else:
            merged.append([bottom, top])
    core = block.getCoreArea()
    return [(bottom, top) for bottom, top in merged
            if bottom > core.yMin() + EDGE_UM * dbu and top < core.yMax() - EDGE_UM * dbu]


def pin_ys(net):
    ys = []
    for iterm in net.getITerms():
        found, _, y = iterm.getAvgXY()
        if not found:
            y = iterm.getInst().getLocation()[1]
        ys.append(y)
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            box = pin.getBBox()
            ys.append((box.yMin() + box.yMax()) // 2)
    return ys


def unit_of(inst):
    parts = inst.getName().replace("\\", "").split(".")
    return ".".join([part for part in parts[:-1] if part.startswith("u_")][:2])


def driver_unit(net, depth=3):
    """The unit most of the net's named cells belong to, looking back through unnamed drivers (synthesized
    gates and flow buffers carry no hierarchy in a flat netlist); the port for a net driven by one."""
    if not any(iterm.isOutputSignal() for iterm in net.getITerms()):
        return "port" if net.getBTerms() else None
    units = collections.Counter(unit_of(iterm.getInst()) for iterm in net.getITerms())
    units.pop("", None)
    if units:
        return min(units.items(), key=lambda item: (-item[1], item[0]))[0]
    if depth:
        driver = next(iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal())
        for iterm in driver.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                unit = driver_unit(iterm.getNet(), depth - 1)
                if unit not in (None, "no named cell within three levels"):
                    return unit
    return "no named cell within three levels"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("odb")
    parser.add_argument("--run", default="", help="run name for the header")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        sys.exit(f"row nets: no block in {args.odb}")
    rows = separating_rows(block)
    if len(rows) != len(ROW_NAMES):
        sys.exit(f"row nets: {len(rows)} separating macro rows in {args.odb}, expected {len(ROW_NAMES)}")
    dbu = block.getDbUnitsPerMicron()

    signal = collections.Counter()
    clock = collections.Counter()
    by_unit = {name: collections.Counter() for name in ROW_NAMES}
    for net in block.getNets():
        kind = net.getSigType()
        if kind in ("POWER", "GROUND"):
            continue
        ys = pin_ys(net)
        if len(ys) < 2:
            continue
        for name, (bottom, top) in zip(ROW_NAMES, rows):
            middle = (bottom + top) / 2
            if min(ys) < middle < max(ys):
                if kind == "CLOCK":
                    clock[name] += 1
                    continue
                unit = driver_unit(net)
                if unit is None:
                    sys.exit(f"row nets: net {net.getName()} has no driver")
                signal[name] += 1
                by_unit[name][unit] += 1

    print(f"nets across the macro rows{' in run ' + args.run if args.run else ''} ({args.odb})")
    for name, (bottom, top) in zip(ROW_NAMES, rows):
        print(f"{name} (y {bottom / dbu:.1f} to {top / dbu:.1f} um): {signal[name]} signal nets, {clock[name]} clock nets")
        for unit, count in sorted(by_unit[name].items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:5d}  {unit}")


if __name__ == "__main__":
    main()

import math
import os
import re

import odb
from openroad import Design, Tech

build = os.environ["FLOW_BUILD"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build}/1_floorplan.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
PIN_HALO = 10.0       # on the edge with the macro's pins
SIDE_HALO = 5.0       # on every other edge
SPINE_MIN = 70.0
EDGE_CHANNEL = 20.0   # between a core side edge and the macros beside it


def snap_up(value, step):
    return math.ceil(value / step - 1e-6) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-6) * step


def index_after(name, unit):
    found = re.search(re.escape(unit) + r"\D*(\d+)", name)
    return int(found.group(1)) if found else None


# MACROS BY QUERY
# T0..T5 hold taps 2k and 2k+1 and are numbered by their index inside the tap store, S is the state
# store's macro and B0, B1 are the symbol buffer's banks.
taps, states, banks, others = {}, [], {}, []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName()
    if master.getName() == "RM_IHPSG13_1P_64x64_c2_bm_bist" and "tap_store" in name:
        taps[index_after(name, "tap_store")] = inst
    elif master.getName() == "RM_IHPSG13_1P_64x64_c2_bm_bist" and "state_store" in name:
        states.append(inst)
    elif master.getName() == "RM_IHPSG13_1P_256x48_c2_bm_bist" and "symbol_buffer" in name:
        banks[index_after(name, "symbol_buffer")] = inst
    else:
        others.append(name)

if sorted(taps) != list(range(6)) or len(states) != 1 or sorted(banks) != [0, 1] or others:
    raise SystemExit(f"macros not as planned: taps {sorted(taps)}, state {len(states)}, banks {sorted(banks)}, others {others}")

tap_width = taps[0].getMaster().getWidth() / dbu
tap_height = taps[0].getMaster().getHeight() / dbu
bank_width = banks[0].getMaster().getWidth() / dbu
bank_height = banks[0].getMaster().getHeight() / dbu

# CORE AND SPINE
# Each macro row is split by a central spine, the main way between the bands above and below it.
# The 64x64 macros stand 20 um in from the core's west and east edges: flush with them, they left the
# cells at the west end of E1 and E2 only the die margin to cross Row B, and global routing overflowed
# there (run R6, runs/global_route.rst). Both sides keep the channel, so the spine stays centred, and it
# takes what is left.
core = block.getCoreArea()
core_x = core.xMin() / dbu
core_y = core.yMin() / dbu
core_width = core.dx() / dbu
core_height = core.dy() / dbu

west_x = snap_up(EDGE_CHANNEL, SITE_WIDTH)
east_x = snap_down(core_width - tap_width - EDGE_CHANNEL, SITE_WIDTH)
spine_left = west_x + tap_width
spine_right = east_x
if spine_right - spine_left < SPINE_MIN:
    raise SystemExit(f"spine {spine_right - spine_left:.2f} um is narrower than {SPINE_MIN} um")
bank0_x = snap_down(spine_left - bank_width, SITE_WIDTH)

# BANDS
# Rows bottom to top: A (T4, T5), E1, B (T2, T3 back to back with T0, T1), E2, C (B0, B1), E3, D (S).
# Every macro edge keeps its halo inside its row, and every row starts on the cell row grid.
row_a = snap_up(tap_height + PIN_HALO, ROW_HEIGHT)
row_b_lower = snap_up(PIN_HALO, ROW_HEIGHT)
row_b_upper = snap_up(tap_height + SIDE_HALO, ROW_HEIGHT)
row_b = row_b_lower + row_b_upper + snap_up(tap_height + PIN_HALO, ROW_HEIGHT)
row_c = snap_up(PIN_HALO, ROW_HEIGHT) + snap_up(bank_height + SIDE_HALO, ROW_HEIGHT)
state_y = snap_down(core_height - tap_height, ROW_HEIGHT)
row_d = core_height - state_y + snap_up(PIN_HALO, ROW_HEIGHT)

# Share of the cell area in each band, measured on this netlist. E1 holds the tap cells of T2 to T5 and
# the logic that serves them alone: their tap memory registers and stored words, the regressor
# positions past the last tap, and their pair sums, group sums and update clock gates. E2 holds the same
# for T0 and T1, the rest of the equalizer and datapath, the front end, the symbol buffer's ports and the
# decision output. Everything else, the burst queue and header decoder among them, belongs in E3.
# Synthesis flattens the design, so a register's band comes from its name, and a gate takes the bands of
# the registers and macro inputs that its output reaches, its area split evenly between them.
E1_MACROS = range(2, 6)


def band_of_register(name):
    # Macro index of the taps that a register serves: tap k, pair p and group g use macros k/2, p and
    # 2g and up, the lane clock gate g drives taps 4g to 4g+3, and bit b of the stored words goes to
    # macro b/64.
    served = {"tap": 2, "g_macro": 1, "stored_word_q": 64, "pair_sums": 1, "group_sums": 0.5, "lane": 0.5}
    for part, per_macro in served.items():
        found = re.search(rf"u_(?:equalizer|tap_store)\.{part}\\?\[(\d+)", name)
        if found:
            return "E1" if int(int(found.group(1)) / per_macro) in E1_MACROS else "E2"
    if "u_equalizer.extension" in name:
        return "E1"
    if name.startswith(("u_front_end.", "u_datapath.", "u_burst_control.u_symbol_buffer.",
                        "u_burst_control.u_decision_output.")):
        return "E2"
    return "E3"


macro_band = {**{taps[index].getId(): ("E1" if index in E1_MACROS else "E2") for index in taps},
              **{bank.getId(): "E2" for bank in banks.values()}, states[0].getId(): "E3"}

# Signal nets as numbers: each gate's input nets and each net's driving gate.
cell_area, inputs, driver, owner, starts = {}, {}, {}, {}, {"E1": [], "E2": [], "E3": []}
for inst in block.getInsts():
    master = inst.getMaster()
    nets = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if iterm.isInputSignal():
            nets.append(net.getId())
        elif iterm.isOutputSignal() and not master.isBlock():
            driver[net.getId()] = inst.getId()
    if master.isBlock():
        starts[macro_band[inst.getId()]] += nets
        continue
    cell_area[inst.getId()] = master.getWidth() * master.getHeight() / dbu ** 2
    inputs[inst.getId()] = nets
    if inst.findITerm("CLK") is not None or inst.findITerm("GATE") is not None:
        band = band_of_register(inst.getName())
        owner[inst.getId()] = {band}
        starts[band] += nets

# Each band's cones, backwards from its register and macro inputs up to the next register.
registers = set(owner)
for band, front in starts.items():
    seen = set()
    while front:
        gate = driver.get(front.pop())
        if gate is None or gate in registers or gate in seen:
            continue
        seen.add(gate)
        owner.setdefault(gate, set()).add(band)
        front += inputs[gate]
band_area = {"E1": 0.0, "E2": 0.0, "E3": 0.0}
for cell, area in cell_area.items():
    bands = owner.get(cell, band_area.keys())
    for band in bands:
        band_area[band] += area / len(bands)
band_share = {band: area / sum(band_area.values()) for band, area in band_area.items()}
print("cell area by band: " + ", ".join(f"{band} {area:.0f} um2 ({100 * band_share[band]:.1f} %)" for band, area in band_area.items()))

# E1 holds its own cells at the density of the whole core, with row A's spine and half of row B's,
# rounded up to the row grid. Row B is crossed only in its spine and edge channels. Spare room in E1
# drew tap 3 below the row (run R34b), but one row too few already pushed E1's taps up into the spine,
# so the rounding goes up. E3 keeps its minimum for the state store's hold strip and the north pins, and
# burst control sits in the top of E2 beside the datapath that its lookups feed: at its own share E3
# took them apart, and setup after the clock tree fell from -0.32 to -0.83 ns (run R35).
e3_min = 90.0
free_height = core_height - row_a - row_b - row_c - row_d
spine_area = (spine_right - spine_left) * (row_a + row_b / 2)
placeable = free_height * core_width + (spine_right - spine_left) * (row_a + row_b) \
    + (core_width - 2 * bank_width) * row_c + (east_x - SIDE_HALO) * row_d
e1 = snap_up((band_share["E1"] * placeable - spine_area) / core_width, ROW_HEIGHT)
e3 = snap_up(e3_min, ROW_HEIGHT)
e2 = free_height - e1 - e3

e1_y = row_a
row_b_y = e1_y + e1
e2_y = row_b_y + row_b
row_c_y = e2_y + e2
e3_y = row_c_y + row_c
if e2 < e1:
    raise SystemExit(f"core too short for the bands: E1 {e1:.2f} um, E2 {e2:.2f} um, E3 {e3:.2f} um")

# PLACEMENT
# All signal pins are on the macro's bottom edge, so R0 faces them down and MX faces them up.
placements = [
    (taps[4], west_x, 0.0, "MX"),
    (taps[5], east_x, 0.0, "MX"),
    (taps[2], west_x, row_b_y + row_b_lower, "R0"),
    (taps[3], east_x, row_b_y + row_b_lower, "R0"),
    (taps[0], west_x, row_b_y + row_b_lower + row_b_upper, "MX"),
    (taps[1], east_x, row_b_y + row_b_lower + row_b_upper, "MX"),
    (banks[0], bank0_x, row_c_y + snap_up(PIN_HALO, ROW_HEIGHT), "R0"),
    (banks[1], east_x, row_c_y + snap_up(PIN_HALO, ROW_HEIGHT), "R0"),
    (states[0], east_x, state_y, "R0"),
]


def box(x1, y1, x2, y2):
    """A core-relative rectangle in database units, clipped to the core."""
    x1, x2 = max(x1, 0.0), min(x2, core_width)
    y1, y2 = max(y1, 0.0), min(y2, core_height)
    return [int(round((core_x + v) * dbu)) if i % 2 == 0 else int(round((core_y + v) * dbu))
            for i, v in enumerate((x1, y1, x2, y2))]


for inst, x, y, orient in placements:
    inst.setOrient(orient)
    inst.setLocation(*box(x, y, x, y)[:2])
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, int(SIDE_HALO * dbu), int(PIN_HALO * dbu), int(SIDE_HALO * dbu), int(SIDE_HALO * dbu))

# KEEP-OUTS
# Rows are cut 5 um around every macro, and a hard blockage keeps the first 10 um in front of the
# pins free for their Metal2 escapes. The hold delay cells go in the strip just beyond it.
design.evalTclString(f"cut_rows -halo_width_x {SIDE_HALO} -halo_width_y {SIDE_HALO}")
for inst, x, y, orient in placements:
    width = inst.getMaster().getWidth() / dbu
    height = inst.getMaster().getHeight() / dbu
    if orient == "R0":
        odb.dbBlockage_create(block, *box(x - SIDE_HALO, y - PIN_HALO, x + width + SIDE_HALO, y))
    else:
        odb.dbBlockage_create(block, *box(x - SIDE_HALO, y + height, x + width + SIDE_HALO, y + height + PIN_HALO))

# The spine of rows A, B and C carries the nets between the bands and the clock trunk from the south
# pins, so the placer is kept out of a corridor of the planned spine width at its centre. Repair
# buffers may still go there, and any width beyond it is ordinary placement area.
spine_centre = (spine_left + spine_right) / 2
corridor = SPINE_MIN - 2 * SIDE_HALO
for y1, y2 in ((0.0, e1_y), (row_b_y, e2_y), (row_c_y, e3_y)):
    odb.dbBlockage_create(block, *box(spine_centre - corridor / 2, y1, spine_centre + corridor / 2, y2)).setSoft()

# The rows left in the edge channels beside the macros are removed: no supply strap reaches them, and
# the channels are kept for the nets between the ends of the bands.
stubs = [row for row in block.getRows() if row.getBBox().dx() < EDGE_CHANNEL * dbu]
for row in stubs:
    odb.dbRow_destroy(row)
print(f"{len(stubs)} rows narrower than {EDGE_CHANNEL} um removed from the edge channels")

print(f"core {core_width:.2f} x {core_height:.2f} um, spine x {core_x + spine_left:.2f} .. {core_x + spine_right:.2f} um")
print(f"bands (um): row A {row_a:.2f}, E1 {e1:.2f}, row B {row_b:.2f}, E2 {e2:.2f}, row C {row_c:.2f}, E3 {e3:.2f}, row D {row_d:.2f}")
for inst, x, y, orient in placements:
    bbox = inst.getBBox()
    print(f"{inst.getName()} {orient} at ({bbox.xMin() / dbu:.2f}, {bbox.yMin() / dbu:.2f})")

design.writeDb(f"{build}/2_macros.odb")

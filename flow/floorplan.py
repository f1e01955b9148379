# Hard block floorplan
#
# Run by flow/regions.py inside nextpnr before placement, and on its own on
# the synthesized netlist: python3 flow/floorplan.py build/flow/modem.json
import collections
import json
import re
import sys

# Multiplier and block RAM sites of the LFE5U-85F (Trellis database). Four
# multipliers share one DSP block, at columns 4, 5, 8 and 9, then 13 to 18, and so on.
MULTIPLIER_ROWS = (10, 34, 58)
MULTIPLIER_COLUMNS = (4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45,
                      49, 50, 53, 54, 58, 59, 62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92,
                      96, 97, 100, 101, 105, 106, 109, 110, 114, 115, 118, 119)
RAM_ROWS = (22, 46, 70, 82)
RAM_COLUMNS = (4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51,
               53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100,
               102, 105, 107, 109, 111, 114, 116, 118, 120)
MULTIPLIER = "MULT18X18D"
RAM = "DP16KD"

# Each carrier's demodulator and down-converter fill three DSP blocks of their
# antenna's multiplier row from the carrier's start column, demodulator first,
# and the same columns of the block RAM row below. The decoders and
# modulators share multiplier row 10 and block RAM row 22. The control domain
# and the FIFOs stay free, because fixing the control RAMs in row 82 pulled the
# control domain away from its pins, its FIFOs and the decoders.
CARRIER_STARTS = (4, 31, 58, 87)
GROUPS = collections.OrderedDict()
for antenna, (multiplier_row, ram_row) in enumerate(((34, 46), (58, 70))):
    for kind, row in ((MULTIPLIER, multiplier_row), (RAM, ram_row)):
        GROUPS[(kind, row)] = [(start, ["g_demod[%d]" % (4 * antenna + carrier), "g_ddc[%d]" % (4 * antenna + carrier)])
                               for carrier, start in enumerate(CARRIER_STARTS)]
DECODERS = ["g_dec[%d]" % carrier for carrier in range(4)]
MODULATORS = ["g_mod[%d]" % channel for channel in range(2)]
GROUPS[(MULTIPLIER, 10)] = [(4, DECODERS + MODULATORS)]
GROUPS[(RAM, 22)] = [(4, DECODERS), (114, MODULATORS)]

FIXED_UNITS = sorted({unit for groups in GROUPS.values() for _, units in groups for unit in units})
UNIT_NAME = re.compile(r"^(g_\w+\[\d+\])")


def device_sites():
    sites = {}
    for row in MULTIPLIER_ROWS:
        sites[(MULTIPLIER, row)] = [(column, (MULTIPLIER, column, row)) for column in MULTIPLIER_COLUMNS]
    for row in RAM_ROWS:
        sites[(RAM, row)] = [(column, (RAM, column, row)) for column in RAM_COLUMNS]
    return sites


def allocate(sites, counts):
    """Give each fixed unit its sites. sites maps (kind, row) to (column, site)
    pairs that are free, counts maps unit to kind to the number of cells.
    Returns the sites by unit and kind, warnings and errors."""
    errors, warnings = [], []
    placed = collections.defaultdict(dict)
    present = [unit for unit in FIXED_UNITS if unit in counts]
    if not present:
        return placed, warnings, errors
    for unit in FIXED_UNITS:
        if unit not in counts:
            errors.append("%s: in the floorplan but not in the netlist" % unit)
    for unit, kinds in counts.items():
        if unit not in FIXED_UNITS and kinds.get(MULTIPLIER, 0) + kinds.get(RAM, 0) and unit.split("[")[0] in (
                "g_demod", "g_ddc", "g_dec", "g_mod"):
            errors.append("%s: has %s but no place in the floorplan" % (unit, dict(kinds)))
    for (kind, row), groups in GROUPS.items():
        free = sorted(sites.get((kind, row), []))
        taken = set()
        for index, (start, units) in enumerate(groups):
            limit = groups[index + 1][0] if index + 1 < len(groups) else None
            pointer = start
            for unit in units:
                need = counts.get(unit, {}).get(kind, 0)
                mine = [item for item in free if item[0] >= pointer and item not in taken][:need]
                if len(mine) < need:
                    spare = [item for item in free if item not in taken and item not in mine]
                    spare.sort(key=lambda item: abs(item[0] - pointer))
                    extra = spare[:need - len(mine)]
                    if len(mine) + len(extra) < need:
                        errors.append("%s: needs %d %s in row %d, %d free" % (unit, need, kind, row, len(mine) + len(extra)))
                        continue
                    warnings.append("%s: %d %s of row %d taken left of its start column %d"
                                    % (unit, len(extra), kind, row, pointer))
                    mine += extra
                elif limit is not None and mine and mine[-1][0] >= limit:
                    warnings.append("%s: %s of row %d reach column %d, past the next group's start %d"
                                    % (unit, kind, row, mine[-1][0], limit))
                taken.update(mine)
                placed[unit][kind] = [site for _, site in mine]
                if mine:
                    pointer = max(column for column, _ in mine) + 1
    return placed, warnings, errors


def spare_report(sites, placed):
    lines = []
    for (kind, row) in GROUPS:
        row_sites = {site for _, site in sites.get((kind, row), [])}
        used = sum(1 for kinds in placed.values() for site in kinds.get(kind, []) if site in row_sites)
        lines.append("%s row %d: %d of %d sites fixed" % (kind, row, used, len(row_sites)))
    return lines


def netlist_counts(path, top="modem_top"):
    """Multipliers and block RAMs below each top-level instance of a synthesized netlist"""
    modules = json.load(open(path))["modules"]
    memo = {}

    def totals(name):
        if name not in memo:
            count = collections.Counter()
            for cell in modules[name]["cells"].values():
                if cell["type"] in (MULTIPLIER, RAM):
                    count[cell["type"]] += 1
                elif cell["type"] in modules and modules[cell["type"]]["cells"]:
                    count.update(totals(cell["type"]))
            memo[name] = count
        return memo[name]

    counts = collections.defaultdict(collections.Counter)
    for name, cell in modules[top]["cells"].items():
        found = UNIT_NAME.match(name)
        unit = found.group(1) if found else name.split(".")[0]
        if cell["type"] in (MULTIPLIER, RAM):
            counts[unit][cell["type"]] += 1
        elif cell["type"] in modules and modules[cell["type"]]["cells"]:
            counts[unit].update(totals(cell["type"]))
    return counts


def place_hard_blocks():
    """Bind the fixed units' multipliers and block RAMs in nextpnr (pre-place)"""
    sites = collections.defaultdict(list)
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in (MULTIPLIER, RAM):
            location = ctx.getBelLocation(bel)
            sites[(kind, location.y)].append((location.x, bel))
    for key, items in sites.items():
        expected = MULTIPLIER_COLUMNS if key[0] == MULTIPLIER else RAM_COLUMNS
        rows = MULTIPLIER_ROWS if key[0] == MULTIPLIER else RAM_ROWS
        if key[1] not in rows or sorted(column for column, _ in items) != sorted(expected):
            raise RuntimeError("floorplan: the device's %s sites in row %d differ from the table" % key)
    free = {key: [(column, bel) for column, bel in items if ctx.checkBelAvail(bel)] for key, items in sites.items()}
    cells = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, cell in ctx.cells:
        if cell.type in (MULTIPLIER, RAM):
            found = UNIT_NAME.match(name)
            if found:
                cells[found.group(1)][cell.type].append(name)
    counts = {unit: {kind: len(names) for kind, names in kinds.items()} for unit, kinds in cells.items()}
    placed, warnings, errors = allocate(free, counts)
    if not any(unit in counts for unit in FIXED_UNITS):
        print("floorplan: no fixed unit in this design, nothing fixed")
        return
    for line in warnings:
        print("floorplan warning: " + line)
    if errors:
        raise RuntimeError("floorplan: " + "; ".join(errors))
    fixed = 0
    for unit, kinds in sorted(placed.items()):
        for kind, bels in kinds.items():
            for name, bel in zip(sorted(cells[unit][kind]), bels):
                ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
                if not ctx.isBelLocationValid(bel, False):
                    raise RuntimeError("floorplan: %s at %s is not a legal placement" % (name, bel))
                fixed += 1
    for line in spare_report(free, placed):
        print("floorplan: " + line)
    print("floorplan: %d multipliers and block RAMs fixed in %d units" % (fixed, len(placed)))


def main():
    path = sys.argv[1]
    plant = sys.argv[2] if len(sys.argv) > 2 else None
    print("floorplan: reading %s" % path)
    counts = netlist_counts(path)
    if plant == "extra-multiplier":
        counts["g_mod[0]"][MULTIPLIER] += 1
        print("floorplan: planted one more multiplier in g_mod[0]")
    elif plant == "renamed-unit":
        counts["g_demod_x[0]"] = counts.pop("g_demod[0]")
        print("floorplan: planted g_demod[0] renamed to g_demod_x[0]")
    elif plant is not None:
        print("floorplan: unknown plant %s" % plant)
        print("0 passed, 1 failed")
        sys.exit(1)
    sites = device_sites()
    placed, warnings, errors = allocate(sites, counts)
    for unit in FIXED_UNITS:
        if unit in placed:
            print("%-12s %s" % (unit, ", ".join("%d %s" % (len(placed[unit][kind]), kind) for kind in sorted(placed[unit]))))
    for line in spare_report(sites, placed):
        print(line)
    for line in warnings:
        print("WARNING " + line)
    for line in errors:
        print("ERROR " + line)
    if not any(unit in counts for unit in FIXED_UNITS):
        errors.append("no fixed unit in the netlist")
        print("ERROR no fixed unit in the netlist")
    failed = len(warnings) + len(errors)
    print("%d passed, %d failed" % (0 if failed else 1, failed))
    sys.exit(1 if failed else 0)


# nextpnr runs its scripts as __main__ too, with ctx defined
if __name__ == "__main__" and "ctx" not in globals():
    main()

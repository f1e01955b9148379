#!/usr/bin/env python3
"""Placement bands of triplicated cells"""
import argparse
import copy as copy_module
import json
import os
import re
import sys

COPY = re.compile(r"tmr_copy([012])")
BEL_TILE = re.compile(r"^X(\d+)/Y(\d+)/")
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from bands import LFE5U_85F_LOGIC_COLUMNS, LFE5U_85F_LOGIC_ROWS, tile_bands, unreachable  # noqa: E402


def band_of(tile, bands):
    return bands.get(tile)


def top_module(design):
    modules = design.get("modules", {})
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        tops = [name for name, module in modules.items() if module.get("cells")]
    if len(tops) != 1:
        raise ValueError("no single top module in the netlist")
    return tops[0]


def top_cells(design):
    return design["modules"][top_module(design)]["cells"]


def copy_leaves(synthesized):
    """Map the flat name of every leaf cell inside a kept tmr_copy<k> instance
    to (copy, instance path), with nextpnr's naming of a flattened hierarchy."""
    modules = synthesized.get("modules", {})

    def is_instance(kind):
        return kind in modules and not modules[kind].get("attributes", {}).get("blackbox")

    leaves = {}
    instances = {}
    nested = []

    # walk the kept hierarchy from the top
    stack = [(top_module(synthesized), "", None, None)]
    while stack:
        module, prefix, copy, instance = stack.pop()
        for name, cell in modules[module]["cells"].items():
            path = prefix + name
            if is_instance(cell["type"]):
                own = COPY.search(name.split(".")[-1])
                child_copy, child_instance = copy, instance
                if own:
                    if copy is None:
                        child_copy, child_instance = int(own.group(1)), path
                        instances[path] = child_copy
                    elif int(own.group(1)) != copy:
                        nested.append(path)
                stack.append((cell["type"], path + ".", child_copy, child_instance))
            elif copy is not None and not cell["type"].startswith("$"):
                leaves[path] = (copy, instance)
    if nested:
        raise ValueError("copy instance inside a copy of another number: " + ", ".join(nested[:5]))
    return leaves, instances


def leaf_of(name, leaves):
    """The synthesized leaf a placed cell comes from. The packer keeps a
    cell's name or appends a $ suffix (a carry cell becomes name$CCU2_COMB0
    and name$CCU2_COMB1)."""
    if name in leaves:
        return name
    cut = name.rfind("$")
    while cut > 0:
        if name[:cut] in leaves:
            return name[:cut]
        cut = name.rfind("$", 0, cut)
    return None


def check(design, synthesized, bands, verbose=True):
    """Return (passed, failed, problems) for one routed netlist."""
    problems = []
    groups = {}
    per_copy = {k: {"cells": 0, "flops": 0, "luts": 0, "outside": 0} for k in range(3)}
    leaves, instances = copy_leaves(synthesized)
    found = set()
    lookalikes = 0

    # collect the placed copy cells
    for name, cell in top_cells(design).items():
        leaf = leaf_of(name, leaves)
        stamp = cell.get("attributes", {}).get("tmr_copy")
        if leaf is None:
            if stamp is not None:
                problems.append(f"{name}: constrained as copy {stamp} but in no copy instance")
            if COPY.search(name):
                lookalikes += 1
            continue
        found.add(leaf)
        copy, instance = leaves[leaf]
        if stamp is not None and str(stamp) != str(copy):
            problems.append(f"{name}: constrained as copy {stamp} but in copy {copy}")
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            problems.append(f"{name}: not placed")
            continue
        tile_match = BEL_TILE.match(bel)
        if not tile_match:
            problems.append(f"{name}: unparsed bel {bel}")
            continue
        tile = (int(tile_match.group(1)), int(tile_match.group(2)))
        band = band_of(tile, bands)
        stats = per_copy[copy]
        stats["cells"] += 1
        if cell["type"] == "TRELLIS_FF":
            stats["flops"] += 1
        elif cell["type"] == "TRELLIS_COMB":
            stats["luts"] += 1
        if band != copy:
            stats["outside"] += 1

        # group the three copies of one cell by the path around the copy number
        head = instance.rsplit(".", 1)
        head[-1] = COPY.sub("tmr_copy*", head[-1])
        key = ".".join(head) + name[len(instance):]
        groups.setdefault(key, {}).setdefault(copy, []).append((name, tile, band))

    # every copy leaf must reach the routed netlist
    for leaf in sorted(set(leaves) - found):
        copy, _ = leaves[leaf]
        problems.append(f"{leaf}: copy {copy} cell missing after routing")
        key = COPY.sub("tmr_copy*", leaf)
        groups.setdefault(key, {})

    # every copy instance must have its two partners
    instance_groups = {}
    for path, copy in instances.items():
        head = path.rsplit(".", 1)
        head[-1] = COPY.sub("tmr_copy*", head[-1])
        instance_groups.setdefault(".".join(head), []).append(copy)
    for key, copies in sorted(instance_groups.items()):
        if sorted(copies) != [0, 1, 2]:
            problems.append(f"{key}: copy instances " + ",".join(str(k) for k in sorted(copies)))

    # judge every group of copies
    passed = failed = 0
    missing = shared = outside = 0
    for key, copies in sorted(groups.items()):
        reasons = []
        if sorted(copies) != [0, 1, 2] or any(len(cells) != 1 for cells in copies.values()):
            reasons.append("copies " + ",".join(f"{k}x{len(v)}" for k, v in sorted(copies.items())))
            missing += 1
        placed = [cells[0] for _, cells in sorted(copies.items())]
        if len({band for _, _, band in placed}) != len(placed):
            reasons.append("two copies in one band")
            shared += 1
        wrong = [name for k, cells in copies.items() for name, _, band in cells if band != k]
        if wrong:
            reasons.append(f"{len(wrong)} outside their band")
            outside += 1
        if reasons:
            failed += 1
            problems.append(f"{key}: " + "; ".join(reasons))
        else:
            passed += 1

    if not groups:
        problems.append("no cell inside a kept tmr_copy0, tmr_copy1 or tmr_copy2 instance")
    if problems and not failed:
        failed = 1

    if verbose:
        print(f"{'copy':>4} {'tiles':>6} {'cells':>6} {'flops':>6} {'luts':>6} {'outside':>8}")
        for k in range(3):
            stats = per_copy[k]
            tiles = sum(1 for band in bands.values() if band == k)
            print(f"{k:>4} {tiles:>6} {stats['cells']:>6} {stats['flops']:>6} {stats['luts']:>6} {stats['outside']:>8}")
        print(f"copy instances: {len(instances)}, cells named tmr_copy<k> outside them: {lookalikes}")
        print(f"groups: {len(groups)}, missing a copy {missing}, sharing a band {shared}, outside a band {outside}")
        for problem in problems[:20]:
            print("FAIL " + problem)
        if len(problems) > 20:
            print(f"... {len(problems) - 20} more")
    return passed, failed, problems


def mutations(design, synthesized, bands):
    """Bad variants of a good netlist, and one harmless variant that must pass."""
    leaves, _ = copy_leaves(synthesized)
    cells = top_cells(design)
    names = sorted(name for name in cells
                   if leaf_of(name, leaves) is not None and leaves[leaf_of(name, leaves)][0] == 1
                   and "NEXTPNR_BEL" in cells[name].get("attributes", {}))
    if not names:
        raise ValueError("selftest input has no placed copy 1 cell")
    victim = names[0]
    partner = victim.replace("tmr_copy1", "tmr_copy0")

    band0_x, band0_y = min(tile for tile, band in bands.items() if band == 0)

    def moved_tile(bel, x, y):
        return BEL_TILE.sub(lambda m: f"X{x}/Y{y}/", bel)

    shared = copy_module.deepcopy(design)
    bel = top_cells(shared)[victim]["attributes"]["NEXTPNR_BEL"]
    top_cells(shared)[victim]["attributes"]["NEXTPNR_BEL"] = moved_tile(bel, band0_x, band0_y)
    yield "copy 1 moved into band 0", shared, synthesized, True

    missing = copy_module.deepcopy(design)
    del top_cells(missing)[victim]
    yield "copy 1 missing", missing, synthesized, True

    swapped = copy_module.deepcopy(design)
    swap_cells = top_cells(swapped)
    if partner in swap_cells:
        first = swap_cells[victim]["attributes"]["NEXTPNR_BEL"]
        second = swap_cells[partner]["attributes"]["NEXTPNR_BEL"]
        swap_cells[victim]["attributes"]["NEXTPNR_BEL"] = second
        swap_cells[partner]["attributes"]["NEXTPNR_BEL"] = first
        yield "copies 0 and 1 swapped", swapped, synthesized, True

    unplaced = copy_module.deepcopy(design)
    del top_cells(unplaced)[victim]["attributes"]["NEXTPNR_BEL"]
    yield "copy 1 not placed", unplaced, synthesized, True

    # a copy 1 cell that is not in the copy 1 instance
    instance = leaves[leaf_of(victim, leaves)][1]
    extra = copy_module.deepcopy(design)
    twin = dict(copy_module.deepcopy(cells[victim]))
    top_cells(extra)[instance + ".extra_LUT4_Z"] = twin
    synthesized_extra = copy_module.deepcopy(synthesized)
    module = synthesized_extra["modules"][top_module(synthesized_extra)]
    module["cells"][instance + ".extra_LUT4_Z"] = {"type": "LUT4", "connections": {}}
    yield "copy cell named like copy 1 but flattened outside it, stamped as copy 1", extra, synthesized_extra, True

    # the copy name stands in a flattened cell only
    lookalike = copy_module.deepcopy(design)
    stray = copy_module.deepcopy(cells[victim])
    stray["attributes"].pop("tmr_copy", None)
    stray["attributes"]["NEXTPNR_BEL"] = moved_tile(stray["attributes"]["NEXTPNR_BEL"], band0_x, band0_y)
    top_cells(lookalike)[instance.replace("tmr_copy1", "") + "next_tmr_copy1_LUT4_Z"] = stray
    yield "unconstrained cell named tmr_copy1 in band 0 (must pass)", lookalike, synthesized, False

    # one copy instance lost in synthesis
    merged = copy_module.deepcopy(synthesized)
    module = merged["modules"][top_module(merged)]
    found = None
    stack = [(top_module(merged), "")]
    while stack and found is None:
        name, prefix = stack.pop()
        for cell_name, cell in merged["modules"][name]["cells"].items():
            if prefix + cell_name == instance:
                found = (name, cell_name)
                break
            if cell["type"] in merged["modules"] and not merged["modules"][cell["type"]].get("attributes", {}).get("blackbox"):
                stack.append((cell["type"], prefix + cell_name + "."))
    if found is not None:
        del merged["modules"][found[0]]["cells"][found[1]]
        yield "copy 1 instance missing from the synthesized netlist", design, merged, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed JSON from nextpnr --write")
    parser.add_argument("--synth", required=True, help="synthesized JSON with the kept hierarchy, as given to nextpnr")
    parser.add_argument("--selftest", action="store_true", help="also check that bad variants fail")
    args = parser.parse_args()

    try:
        bands = tile_bands(LFE5U_85F_LOGIC_ROWS, LFE5U_85F_LOGIC_COLUMNS)
        with open(args.netlist) as handle:
            design = json.load(handle)
        with open(args.synth) as handle:
            synthesized = json.load(handle)
        passed, failed, _ = check(design, synthesized, bands)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot check {args.netlist}: {error}")
        print("0 passed, 1 failed")
        return 1

    if args.selftest:
        # the real netlist must pass, every bad variant fail and the harmless one pass
        verdicts_passed = int(failed == 0)
        verdicts_failed = int(failed != 0)
        # a lone logic row beyond the placer's reach of the others has no band rule
        try:
            tile_bands(list(range(2, 8)) + [30] + list(range(50, 56)), LFE5U_85F_LOGIC_COLUMNS)
            print("MISSED: band rule for a lone row 22 rows from the others")
            verdicts_failed += 1
        except ValueError as error:
            print(f"caught: band rule for a lone row 22 rows from the others ({error})")
            verdicts_passed += 1
        # stripes of whole rows leave the rows next to a block RAM row out of reach of one band
        rows = sorted(LFE5U_85F_LOGIC_ROWS)
        stripes = {(x, y): index % 3 for index, y in enumerate(rows) for x in LFE5U_85F_LOGIC_COLUMNS}
        lacking = unreachable(stripes)
        if lacking:
            print(f"caught: single-row stripes leave {len(lacking)} logic tiles out of reach of a band")
            verdicts_passed += 1
        else:
            print("MISSED: single-row stripes leave no logic tile out of reach of a band")
            verdicts_failed += 1
        for label, variant, variant_synth, bad in mutations(design, synthesized, bands):
            print(f"=== {label}")
            _, variant_failed, problems = check(variant, variant_synth, bands, verbose=False)
            good = (variant_failed > 0) == bad
            verdict = ("caught" if bad else "accepted") if good else ("MISSED" if bad else "REJECTED")
            print(f"{verdict}: {label}" + (f" ({problems[0]})" if problems else ""))
            verdicts_passed += good
            verdicts_failed += not good
        print(f"{verdicts_passed} passed, {verdicts_failed} failed")
        return 1 if verdicts_failed else 0

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

# Copy bands by logic tile
#
# nextpnr-ecp5's refinement placer (the simulated annealing pass that follows
# the static placer) looks for a new bel for a cell in the 3 x 3 tiles around
# it once its search diameter has shrunk to one, and loops until it finds one
# inside the cell's region. Its swaps move the other cell to the old bel
# without testing that cell's region, so a copy cell can land in any tile.
# Every logic tile must therefore have a tile of every band among itself and
# its eight neighbours, or the placer can hang on a copy cell pushed there.
#
# Rows with a logic row above and below take one band each, in stripes of one
# row, so that rows y-1, y and y+1 hold the three bands. A row next to a block
# RAM row or the fabric edge has one logic neighbour only; it alternates the
# two bands that its neighbour lacks in blocks of two tiles along the row, so
# that columns x-1, x and x+1 hold both (carry chains of a copy up to two
# tiles long still fit in it).
REACH = 1


def segments(logic_rows):
    """Runs of logic rows that are physically adjacent"""
    rows = sorted(logic_rows)
    runs = [[rows[0]]]
    for row in rows[1:]:
        if row == runs[-1][-1] + 1:
            runs[-1].append(row)
        else:
            runs.append([row])
    return runs


def edge_row(columns, bands):
    """Two bands in blocks of two tiles, single tiles at both ends so that the
    end columns also see both bands"""
    columns = sorted(columns)
    sizes = [1] + [2] * ((len(columns) - 2) // 2)
    sizes += [1] * (len(columns) - sum(sizes))
    out = {}
    index = 0
    for block, size in enumerate(sizes):
        for _ in range(size):
            out[columns[index]] = bands[block % 2]
            index += 1
    return out


def unreachable(tiles):
    """Tiles that lack some band among themselves and their eight neighbours"""
    missing = []
    for (x, y) in tiles:
        seen = {tiles.get((x + dx, y + dy)) for dx in (-REACH, 0, REACH) for dy in (-REACH, 0, REACH)}
        lacking = [band for band in range(3) if band not in seen]
        if lacking:
            missing.append(((x, y), lacking))
    return missing


def tile_bands(logic_rows, logic_columns):
    """Band of every logic tile (x, y) for a fabric whose logic rows all hold
    the same logic columns"""
    columns = sorted(logic_columns)
    if len(columns) < 3:
        raise ValueError("too few logic columns for three bands")
    tiles = {}
    base = 0
    for run in segments(logic_rows):
        # the next run starts one band on, which evens out the bands' sizes
        # when the runs have a multiple of three inner rows
        if len(run) < 2:
            raise ValueError("logic row %d has no logic row next to it" % run[0])
        row_band = {}
        inner = run[1:-1] if len(run) > 2 else run[1:]
        for index, row in enumerate(inner):
            row_band[row] = (base + index) % 3
        base = (base + len(inner) + 1) % 3
        for row in sorted(set(run) - set(inner)):
            neighbour = row + 1 if row + 1 in row_band else row - 1
            others = [band for band in range(3) if band != row_band[neighbour]]
            for x, band in edge_row(columns, others).items():
                tiles[(x, row)] = band
        for row, band in row_band.items():
            for x in columns:
                tiles[(x, row)] = band
    missing = unreachable(tiles)
    if missing:
        (x, y), lacking = missing[0]
        raise ValueError("%d logic tiles lack a band in reach, first X%d/Y%d lacks band %s"
                         % (len(missing), x, y, lacking[0]))
    return tiles


# Logic tiles of the LFE5U-85F (read from nextpnr-ecp5's chip database): rows
# 2 to 93 less the block RAM and multiplier rows, columns 2 to 124 in each
LFE5U_85F_LOGIC_ROWS = [row for row in range(2, 94) if row not in (10, 22, 34, 46, 58, 70, 82)]
LFE5U_85F_LOGIC_COLUMNS = list(range(2, 125))

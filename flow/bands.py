# Copy bands by logic tile

# nextpnr-ecp5's refinement placer loops until it finds a bel of the cell's
# band in the 3 x 3 tiles around it, and its swaps move the displaced cell
# without a region test, so every logic tile needs all three bands in reach.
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
    # Give rows between two logic rows one band each in turn. A row next to a
    # block RAM row or the edge alternates the two bands its neighbour lacks in
    # blocks of two tiles, which still fits a copy's carry chain of two tiles.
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

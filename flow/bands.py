# Copy bands by row

# The refinement placer looks for a new bel only a few rows around a cell and
# never gives up, so a copy cell left outside its band must have a row of its
# own band close by. Two-row stripes, with every row within three rows of all
# bands, still hung it on a 2,500-cell unit, and single rows did not.
REACH = 2


def stripe_bands(logic_rows, height):
    rows = sorted(logic_rows)
    sizes = [1, 1, 1] + [height] * ((len(rows) - 6) // height)
    sizes += [1] * (len(rows) - sum(sizes))
    bands = {}
    for stripe, size in enumerate(sizes):
        for _ in range(size):
            bands[rows[len(bands)]] = stripe % 3
    return bands


def farthest(bands):
    return max(min(abs(row - other) for other, band in bands.items() if band == copy)
               for row in bands for copy in range(3))


def row_bands(logic_rows):
    """Band of every logic row: stripes of logic rows, stripe n in band n mod 3,
    single rows at both ends, and the tallest stripes in the middle that keep
    every row within REACH rows of all three bands"""
    if len(logic_rows) < 6:
        raise ValueError("too few logic rows for three bands")
    for height in (3, 2, 1):
        bands = stripe_bands(logic_rows, height)
        if farthest(bands) <= REACH:
            return bands
    raise ValueError("no stripe height keeps every row within reach of all bands")


# Rows with logic slices on the LFE5U-85F: 2 to 93 less the block RAM and
# multiplier rows
LFE5U_85F_LOGIC_ROWS = [row for row in range(2, 94) if row not in (10, 22, 34, 46, 58, 70, 82)]

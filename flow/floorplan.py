# nextpnr pre-place script: each link half and its dispatcher side register stay
# beside their pins. Left alone, the placer pulls the SCLK logic towards the core
# and the half's clock falls to about 75 to 105 MHz.

# pins of link A are on column 0, rows 17 to 44, and those of link B on column 126
regions = [
    ("link_a_region", (1, 8, 22, 52), ("link_a.", "dispatch.side_a.")),
    ("link_b_region", (104, 8, 125, 52), ("link_b.", "dispatch.side_b.")),
]

for name, box, prefixes in regions:
    ctx.createRectangularRegion(name, *box)
    count = 0
    for cell_name, cell in ctx.cells:
        if cell_name.startswith(prefixes):
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    if count == 0:
        raise RuntimeError("floorplan: no cell matches %s" % ", ".join(prefixes))
    print("floorplan: %d cells in %s" % (count, name))

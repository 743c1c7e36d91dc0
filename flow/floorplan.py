# Each link half and its dispatcher side register stay beside their pins. Left alone,
# the placer pulls the SCLK logic towards the core and the half's clock falls to about
# 75 to 105 MHz. The Ethernet port stays beside the RGMII pins (rows 47 to 56 on the
# left side) for the same reason.

# The block RAMs of each heap engine are held in a third of the die's width and one
# of its halves, which has two block RAM rows (y 22 and 46, or 70 and 82) and 34 or
# 36 block RAMs, and the engine's logic follows them. Left alone, the placer strings
# each engine along one or two block RAM rows across most of the width.

regions = [
    ("link_a_region", (1, 8, 22, 52), ("link_a.", "dispatch.side_a."), None),
    ("link_b_region", (104, 8, 125, 52), ("link_b.", "dispatch.side_b."), None),
    ("ethernet_region", (1, 40, 26, 70), ("ethernet.",), None),
]

engine_boxes = [(2, 0, 41, 58), (42, 0, 81, 58), (82, 0, 124, 58),
                (2, 59, 41, 95), (42, 59, 81, 95), (82, 59, 124, 95)]

for engine, box in enumerate(engine_boxes):
    regions.append(("engine%d_ram_region" % engine, box, ("engines[%d]." % engine,), "DP16KD"))

for name, box, prefixes, cell_type in regions:
    ctx.createRectangularRegion(name, *box)
    count = 0
    for cell_name, cell in ctx.cells:
        if cell_name.startswith(prefixes) and (cell_type is None or cell.type == cell_type):
            ctx.constrainCellToRegion(cell_name, name)
            count += 1
    if count == 0:
        raise RuntimeError("floorplan: no cell matches %s" % ", ".join(prefixes))
    print("floorplan: %d cells in %s" % (count, name))

# Each link half and its dispatcher side register stay beside their pins. Left alone,
# the placer pulls the SCLK logic towards the core and the half's clock falls to about
# 75 to 105 MHz. The Ethernet port stays beside the RGMII pins (rows 47 to 56 on the
# left side) for the same reason.

regions = [
    ("link_a_region", (1, 8, 22, 52), ("link_a.", "dispatch.side_a."), None),
    ("link_b_region", (104, 8, 125, 52), ("link_b.", "dispatch.side_b."), None),
    ("ethernet_region", (1, 40, 26, 70), ("ethernet.",), None),
]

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

# The 29 block RAMs of each heap engine are placed one by one in a third of the die's
# width and one of its halves, which has two block RAM rows (y 22 and 46, or 70 and 82)
# with 17 or 18 block RAMs each. The sift step runs from one level's RAMs through the
# compare into the read address of the next level, so each level's left and right RAMs
# sit side by side and the levels follow each other along the row: levels 2, 3 and 4
# fill one row, and level 1 sits across from level 2 in the other row with the probe's
# RAMs (the root level, the key store, the row count, the metadata and the directory),
# so that only the step from level 1 to level 2 crosses between rows. The metadata RAM sits with
# the probe because its write data comes from the S4 registers. The free places of
# each box are left at the end that faces the other units with block RAMs (the link
# halves' row FIFOs, the SDRAM FIFOs and spill buffers, the Ethernet FIFOs and the
# drain's frame store). The engine's logic is not constrained and follows its RAMs.
# Left to the placer inside a box, an engine's RAMs were spread over both rows in no
# order and a level's output crossed up to 20 columns and 24 rows to its compare
# (seventh and eighth rounds).

def words(name, count):
    return ["%s.memory.0.%d" % (name, index) for index in range(count)]

full_row = (words("sift.bank[2].left", 2) + words("sift.bank[2].right", 2)
            + words("sift.bank[3].left", 2) + words("sift.bank[3].right", 2)
            + words("sift.bank[4].left", 4) + words("sift.bank[4].right", 4))
other_row = (words("sift.bank[1].left", 2) + words("sift.bank[1].right", 2)
             + words("sift.level0", 2) + words("key_store", 2) + words("count_store", 1)
             + ["metadata.0.0"] + words("directory", 3))

engine_boxes = [(2, 0, 41, 58), (42, 0, 81, 58), (82, 0, 124, 58),
                (2, 59, 41, 95), (42, 59, 81, 95), (82, 59, 124, 95)]

# full row, other row, and "down" to fill from the highest column
ram_rows = [
    (46, 22, "down"),    # free places at the left of row 22, beside link A
    (46, 22, "down"),    # free places at the left of row 22, SDRAM and spill
    (46, 22, "up"),      # free places at the right of row 22, beside link B
    (82, 70, "down"),    # free places at the left of row 70, beside Ethernet
    (70, 82, "down"),    # free places at the left of row 82, the drain
    (70, 82, "up"),
]

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, bel))

placed = 0
for engine, ((x0, y0, x1, y1), (full_y, other_y, order)) in enumerate(zip(engine_boxes, ram_rows)):
    prefix = "engines[%d].heap." % engine
    for y, names in ((full_y, full_row), (other_y, other_row)):
        if not y0 <= y <= y1:
            raise RuntimeError("floorplan: row %d outside the box of engine %d" % (y, engine))
        row = sorted(site for site in sites[y] if x0 <= site[0] <= x1)
        if order == "down":
            row.reverse()
        if len(row) < len(names):
            raise RuntimeError("floorplan: %d block RAMs for %d in row %d" % (len(row), len(names), y))
        for (x, bel), name in zip(row, names):
            cell_name = prefix + name
            if cell_name not in ctx.cells:
                raise RuntimeError("floorplan: no cell %s" % cell_name)
            ctx.cells[cell_name].setAttr("BEL", str(bel))
            placed += 1

# The SDRAM FIFOs and the spill unit's partition table take the free places of row 22
# beside the SDRAM logic at the top, and the two block RAMs of the spill writer's
# fragment buffer the free places in the middle of rows 46 and 70, between the engines
# it takes beats from and the SDRAM write FIFO. Left to the placer, the write FIFO and the buffer
# went to row 82 at the bottom, so the FIFO's 32 output bits crossed the die to the DQ
# registers, and the other units' RAMs sat up to 60 rows from their logic.
other_rams = [
    ("sdram.write_fifo.memory.0.0", 49, 22),
    ("sdram.read_fifo.memory.0.0", 46, 22),
    ("spill.partitions.0.0", 44, 22),
    ("spill.partitions.0.1", 42, 22),
    ("spill.writer.buffer.0.0", 42, 46),
    ("spill.writer.buffer.0.1", 42, 70),
]

for cell_name, x, y in other_rams:
    bel = dict(sites[y]).get(x)
    if bel is None or cell_name not in ctx.cells:
        raise RuntimeError("floorplan: no block RAM site %d, %d for %s" % (x, y, cell_name))
    ctx.cells[cell_name].setAttr("BEL", str(bel))
print("floorplan: %d other block RAMs placed" % len(other_rams))

engine_rams = 0
for cell_name, cell in ctx.cells:
    if cell.type == "DP16KD" and cell_name.startswith("engines["):
        engine_rams += 1
if placed != engine_rams:
    raise RuntimeError("floorplan: %d of %d engine block RAMs placed" % (placed, engine_rams))
print("floorplan: %d engine block RAMs placed" % placed)

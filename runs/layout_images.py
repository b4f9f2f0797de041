import argparse
import fnmatch
import struct
import sys
import zlib

import odb

UNITS = [
    ("u_datapath/u_regfile", (214, 62, 62)),
    ("u_datapath/g_lane[0]", (240, 160, 40)),
    ("u_datapath/g_lane[1]", (226, 196, 40)),
    ("u_datapath/g_lane[2]", (190, 214, 60)),
    ("u_datapath/g_lane[3]", (140, 200, 60)),
    ("u_datapath", (246, 130, 130)),
    ("u_scheduler", (60, 120, 230)),
    ("u_decode", (96, 172, 240)),
    ("u_core_regs", (160, 90, 220)),
    ("u_cfg_port", (220, 120, 220)),
    ("u_stream_in", (40, 180, 160)),
    ("u_stream_out", (30, 140, 120)),
    ("u_load_port", (120, 200, 200)),
    ("u_frame_tracker", (120, 120, 200)),
    ("u_op_store", (170, 170, 90)),
    ("u_coef_bank", (200, 150, 100)),
    ("u_state_bank", (170, 120, 80)),
    ("u_frame_buffer", (140, 100, 60)),
]
OTHER = (150, 150, 150)
CLOCK = (40, 40, 40)
MACRO = (90, 90, 90)
CORE = (236, 236, 236)
BLOCKED = (214, 214, 200)
ADDED = (0, 0, 0)
ADDED_MARK_UM = 12.0


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                    + chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die, width):
        self.die = die
        self.scale = width / die.dx()
        self.width = width
        self.height = int(die.dy() * self.scale) + 1
        self.pixels = [bytearray(b"\xff" * 3 * width) for _ in range(self.height)]

    def fill(self, x0, y0, x1, y1, colour):
        left = int((x0 - self.die.xMin()) * self.scale)
        right = max(left + 1, int((x1 - self.die.xMin()) * self.scale))
        bottom = int((y0 - self.die.yMin()) * self.scale)
        top = max(bottom + 1, int((y1 - self.die.yMin()) * self.scale))
        span = bytes(colour) * (min(self.width, right) - max(0, left))
        for y in range(max(0, bottom), min(self.height, top)):
            row = self.pixels[self.height - 1 - y]
            row[3 * max(0, left):3 * min(self.width, right)] = span


def unit_colour(inst):
    name = inst.getName().replace("\\", "")
    if inst.isBlock():
        return MACRO
    if name.startswith("clkbuf") or name.startswith("clkload") or "/clkbuf" in name:
        return CLOCK
    for prefix, colour in UNITS:
        if name.startswith(prefix):
            return colour
    return OTHER


def mark(canvas, insts, dbu):
    half = int(ADDED_MARK_UM * dbu / 2)
    for inst in insts:
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        canvas.fill(x - half, y - half, x + half, y + half, ADDED)


def main():
    parser = argparse.ArgumentParser(description="Layout and placement-density pictures of a database.")
    parser.add_argument("database")
    parser.add_argument("--layout", required=True, help="PNG of the cells coloured by unit")
    parser.add_argument("--density", required=True, help="PNG of the placement density")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--bin-um", type=float, default=20.0)
    parser.add_argument("--mark-added", metavar="START_DATABASE",
                        help="mark the cells that this earlier database does not hold (an ECO's cells)")
    parser.add_argument("--mark-master", metavar="PATTERN",
                        help="mark the cells whose master matches this pattern (the clock gates, say)")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    insts = [inst for inst in block.getInsts() if inst.isPlaced()]
    if not insts:
        sys.exit(f"FAIL  {arguments.database} has no placed instance")
    functional = [inst for inst in insts if inst.getMaster().getType() == "CORE"]

    # LAYOUT
    canvas = Canvas(die, arguments.width)
    canvas.fill(core.xMin(), core.yMin(), core.xMax(), core.yMax(), CORE)
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        canvas.fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), BLOCKED)
    for inst in insts:
        if inst.getMaster().getType() not in ("CORE", "BLOCK"):
            continue
        box = inst.getBBox()
        colour = unit_colour(inst)
        if (arguments.mark_added or arguments.mark_master) and not inst.isBlock():
            colour = tuple((channel + 2 * 255) // 3 for channel in colour)
        canvas.fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour)

    # A cell is a pixel or two across, so each added cell gets a square mark
    # over the other cells' paler colours.
    if arguments.mark_added:
        start = odb.dbDatabase.create()
        odb.read_db(start, arguments.mark_added)
        earlier = {inst.getName() for inst in start.getChip().getBlock().getInsts()}
        added = [inst for inst in functional if inst.getName() not in earlier]
        mark(canvas, added, dbu)
        print(f"{len(added)} added cells marked")
    if arguments.mark_master:
        matched = [inst for inst in functional if fnmatch.fnmatch(inst.getMaster().getName(), arguments.mark_master)]
        mark(canvas, matched, dbu)
        print(f"{len(matched)} cells of {arguments.mark_master} marked")
    write_png(arguments.layout, canvas.width, canvas.height, canvas.pixels)

    # DENSITY
    # Cell area over the free area of each bin, green to red, bins under
    # macros and halos dark.
    size = int(arguments.bin_um * dbu)
    columns = core.dx() // size + 1
    rows = core.dy() // size + 1
    used = [[0] * columns for _ in range(rows)]
    blocked = [[0] * columns for _ in range(rows)]

    def spread(grid, box):
        for row in range(max(0, (box.yMin() - core.yMin()) // size), min(rows, (box.yMax() - core.yMin()) // size + 1)):
            for column in range(max(0, (box.xMin() - core.xMin()) // size),
                                min(columns, (box.xMax() - core.xMin()) // size + 1)):
                x0 = core.xMin() + column * size
                y0 = core.yMin() + row * size
                overlap_x = min(box.xMax(), x0 + size) - max(box.xMin(), x0)
                overlap_y = min(box.yMax(), y0 + size) - max(box.yMin(), y0)
                if overlap_x > 0 and overlap_y > 0:
                    grid[row][column] += overlap_x * overlap_y

    for inst in insts:
        if inst.isBlock():
            spread(blocked, inst.getBBox())
    for blockage in block.getBlockages():
        spread(blocked, blockage.getBBox())
    for inst in functional:
        spread(used, inst.getBBox())

    canvas = Canvas(die, arguments.width)
    histogram = [0] * 11
    for row in range(rows):
        for column in range(columns):
            free = size * size - min(size * size, blocked[row][column])
            if free < 0.2 * size * size:
                colour = (60, 60, 60)
            else:
                density = min(1.0, used[row][column] / free)
                histogram[int(density * 10)] += 1
                colour = (int(255 * min(1, 2 * density)), int(255 * min(1, 2 * (1 - density))), 40)
            canvas.fill(core.xMin() + column * size, core.yMin() + row * size,
                        core.xMin() + (column + 1) * size, core.yMin() + (row + 1) * size, colour)
    write_png(arguments.density, canvas.width, canvas.height, canvas.pixels)

    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in functional) / dbu / dbu
    print(f"{len(functional)} cells, {cell_area:.0f} um2 of cell area")
    print("bins by density tenth: " + " ".join(str(count) for count in histogram))


main()

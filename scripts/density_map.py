# Placed cell density by bin

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--bin", type=float, default=10.0, help="bin side in um")
    parser.add_argument("--worst", type=int, default=10, help="bins to list")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um: report this window's density too")
    args = parser.parse_args([argument for argument in sys.argv[1:] if argument != "--"])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    side = args.bin * dbu
    columns = int((core.xMax() - core.xMin()) // side) + 1
    rows = int((core.yMax() - core.yMin()) // side) + 1
    logic = [[0.0] * rows for _ in range(columns)]
    blocked = [[0.0] * rows for _ in range(columns)]
    pins = [[0] * rows for _ in range(columns)]

    # Spread each box's area over the bins it overlaps
    def add(grid, box, scale=1.0):
        x0, y0, x1, y1 = box
        for column in range(max(0, int((x0 - core.xMin()) // side)), min(columns, int((x1 - core.xMin()) // side) + 1)):
            for row in range(max(0, int((y0 - core.yMin()) // side)), min(rows, int((y1 - core.yMin()) // side) + 1)):
                bx0 = core.xMin() + column * side
                by0 = core.yMin() + row * side
                dx = min(x1, bx0 + side) - max(x0, bx0)
                dy = min(y1, by0 + side) - max(y0, by0)
                if dx > 0 and dy > 0:
                    grid[column][row] += dx * dy * scale

    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        corners = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
            add(blocked, corners)
            continue
        add(logic, corners)
        signal_pins = sum(1 for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL")
        column = int(((box.xMin() + box.xMax()) / 2 - core.xMin()) // side)
        row = int(((box.yMin() + box.yMax()) / 2 - core.yMin()) // side)
        if 0 <= column < columns and 0 <= row < rows:
            pins[column][row] += signal_pins

    bins = []
    for column in range(columns):
        for row in range(rows):
            bx0 = core.xMin() + column * side
            by0 = core.yMin() + row * side
            area = (min(core.xMax(), bx0 + side) - bx0) * (min(core.yMax(), by0 + side) - by0)
            free = area - blocked[column][row]
            if free <= 0.25 * side * side:
                continue
            bins.append((logic[column][row] / free, bx0 / dbu, by0 / dbu, pins[column][row] / (free / dbu / dbu)))
    bins.sort(reverse=True)
    print(f"Density map: {args.odb}, {args.bin:g} um bins, {len(bins)} bins with a quarter or more free")
    print(f"Density map: mean {sum(b[0] for b in bins) / len(bins):.3f}, bins over 0.80: {sum(1 for b in bins if b[0] > 0.8)}")
    for density, x, y, pin_density in bins[:args.worst]:
        print(f"  bin at ({x:6.1f}, {y:6.1f}) um  density {density:.3f}  signal pins/um2 {pin_density:5.1f}")

    if args.window:
        x0, y0, x1, y1 = (float(value) * dbu for value in args.window.split(","))
        inside = [b for b in bins if x0 <= b[1] * dbu < x1 and y0 <= b[2] * dbu < y1]
        if not inside:
            print("Density map: FAIL, no bin in the window")
            return 1
        print(f"Density map: window {args.window} um, {len(inside)} bins, "
              f"density {min(b[0] for b in inside):.3f} to {max(b[0] for b in inside):.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import csv
import struct
import sys
import zlib

TILE = 4    # global-route cells per tile side; each tile shows its busiest cell
PIXELS = 5  # pixels per tile side


# Blue below 50% usage, through green and yellow to orange at 90% and red at 100%, magenta above
def colour(usage):
    ramp = [(0.0, (20, 30, 90)), (50.0, (30, 140, 60)), (75.0, (230, 220, 40)),
            (90.0, (240, 120, 20)), (100.0, (200, 20, 20))]
    if usage > 100.0:
        return (230, 40, 230)
    for (low, low_rgb), (high, high_rgb) in zip(ramp, ramp[1:]):
        if usage <= high:
            t = max(0.0, (usage - low) / (high - low))
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return ramp[-1][1]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0]) // 3
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    heatmap_path, macros_path, output_path = sys.argv[1:4]
    cells = []
    with open(heatmap_path) as handle:
        for row in csv.DictReader(handle):
            cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]),
                          float(row["value (%)"])))
    size = cells[0][2] - cells[0][0]
    columns = int(round(max(c[2] for c in cells) / size))
    lines = int(round(max(c[3] for c in cells) / size))
    tiles_x = (columns + TILE - 1) // TILE
    tiles_y = (lines + TILE - 1) // TILE
    tiles = [[0.0] * tiles_x for _ in range(tiles_y)]
    for x0, y0, _, _, usage in cells:
        tx = int(x0 / size + 0.5) // TILE
        ty = int(y0 / size + 0.5) // TILE
        tiles[ty][tx] = max(tiles[ty][tx], usage)

    width = tiles_x * PIXELS
    height = tiles_y * PIXELS
    image = [[(0, 0, 0)] * width for _ in range(height)]
    for ty in range(tiles_y):
        rgb = [colour(tiles[ty][tx]) for tx in range(tiles_x)]
        for py in range(PIXELS):
            line = image[height - 1 - (ty * PIXELS + py)]
            for tx in range(tiles_x):
                for px in range(PIXELS):
                    line[tx * PIXELS + px] = rgb[tx]

    scale = PIXELS / (TILE * size)
    with open(macros_path) as handle:
        for row in csv.reader(handle):
            x0, y0, x1, y1 = (float(v) * scale for v in row[1:5])
            left, right = int(x0), min(width - 1, int(x1))
            bottom, top = int(y0), min(height - 1, int(y1))
            for x in range(left, right + 1):
                image[height - 1 - bottom][x] = image[height - 1 - top][x] = (255, 255, 255)
            for y in range(bottom, top + 1):
                image[height - 1 - y][left] = image[height - 1 - y][right] = (255, 255, 255)

    write_png(output_path, [[v for rgb in line for v in rgb] for line in image])

    usages = sorted((tiles[ty][tx], tx, ty) for ty in range(tiles_y) for tx in range(tiles_x))
    tile_um = TILE * size
    print(f"{tiles_x} x {tiles_y} tiles of {tile_um:.2f} um, "
          f"{sum(1 for u in usages if u[0] > 90.0)} above 90%, {sum(1 for u in usages if u[0] > 100.0)} above 100%")
    for usage, tx, ty in reversed(usages[-5:]):
        print(f"  {usage:6.1f}% at x {tx * tile_um:.1f} um, y {ty * tile_um:.1f} um")


if __name__ == "__main__":
    main()

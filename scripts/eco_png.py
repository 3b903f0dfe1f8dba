# Picture of the cells that the ECO changed

import argparse
import struct
import sys
import zlib

COLOURS = {"kept": (150, 150, 150), "removed": (40, 90, 220), "added": (230, 40, 40)}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes", help="box file of scripts/eco_cells.tcl")
    parser.add_argument("png_file")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the region to draw, in um")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Scale the region to the picture, database units being nanometres
    x1, y1, x2, y2 = (value * 1000 for value in args.area)
    scale = args.width / (x2 - x1)
    width = args.width
    height = int((y2 - y1) * scale)
    pixels = bytearray([255] * (width * height * 3))

    # Draw kept cells first, then removed ones, then added ones on top
    boxes = {kind: [] for kind in COLOURS}
    for line in open(args.boxes):
        kind, *values = line.split()
        boxes[kind].append([int(value) for value in values])
    if not boxes["kept"]:
        sys.exit(f"eco_png: no cells in {args.boxes}")
    for kind in ("kept", "removed", "added"):
        colour = COLOURS[kind]
        for bx1, by1, bx2, by2 in boxes[kind]:
            if bx2 < x1 or bx1 > x2 or by2 < y1 or by1 > y2:
                continue
            px1 = max(0, int((bx1 - x1) * scale))
            px2 = min(width - 1, max(px1, int((bx2 - x1) * scale) - 1))
            py1 = max(0, int((y2 - by2) * scale))
            py2 = min(height - 1, max(py1, int((y2 - by1) * scale) - 1))
            for py in range(py1, py2 + 1):
                start = (py * width + px1) * 3
                pixels[start:start + (px2 - px1 + 1) * 3] = bytes(colour) * (px2 - px1 + 1)
        print(f"eco_png: {len(boxes[kind])} {kind} cells", flush=True)
    write_png(args.png_file, width, height, pixels)
    print(f"eco_png: wrote {args.png_file}, {width} x {height}")


if __name__ == "__main__":
    main()

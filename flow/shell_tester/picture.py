#!/usr/bin/env python3
# Shell tester layout picture

import argparse
import os
import struct
import subprocess
import sys
import tempfile
import zlib
from pathlib import Path


def bitmap_to_png(bitmap, png):
    data = bitmap.read_bytes()
    if data[:2] != b"BM":
        sys.exit(f"picture: {bitmap} is no bitmap")
    offset = struct.unpack_from("<I", data, 10)[0]
    width, height, _, depth = struct.unpack_from("<iiHH", data, 18)
    if depth != 24:
        sys.exit(f"picture: {bitmap} has {depth} bits a pixel, not 24")

    # Turn the bottom-up BGR rows into top-down RGB rows, each behind a zero filter byte
    stride = (width * 3 + 3) // 4 * 4
    rows = []
    for row in range(abs(height)):
        source = row if height < 0 else abs(height) - 1 - row
        start = offset + source * stride
        bgr = data[start:start + width * 3]
        rgb = bytearray(len(bgr))
        rgb[0::3] = bgr[2::3]
        rgb[1::3] = bgr[1::3]
        rgb[2::3] = bgr[0::3]
        rows.append(b"\x00" + bytes(rgb))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, abs(height), 8, 2, 0, 0, 0)
    png.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                    + chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF layout into a PNG file")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--resolution", default="0.15", help="um per pixel")
    args = parser.parse_args()

    # Draw a bitmap, because the layout viewer here writes no PNG of its own
    with tempfile.TemporaryDirectory() as folder:
        bitmap = Path(folder) / "layout.bmp"
        environment = dict(os.environ, QT_QPA_PLATFORM="offscreen", PICTURE_DEF=args.layout,
                           PICTURE_BITMAP=str(bitmap), PICTURE_RESOLUTION=args.resolution)
        script = Path(__file__).with_name("picture.tcl")
        print(f"picture: drawing {args.layout}")
        subprocess.run(["openroad", "-no_init", "-exit", str(script)], env=environment, check=True)
        if not bitmap.exists():
            sys.exit("picture: the viewer wrote no bitmap")
        bitmap_to_png(bitmap, Path(args.png))
    print(f"picture: wrote {args.png}")


if __name__ == "__main__":
    main()

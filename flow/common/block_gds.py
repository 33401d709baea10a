#!/usr/bin/env python3
# Block GDS for a parent level

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the block's final GDS")
    parser.add_argument("--top", required=True, help="the block's top cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"block_gds: {args.gds} has no cell {args.top}")

    # Prefix the block's own via cells with its name. The parent streams
    # via cells of the same names with other cuts, and the merge would
    # otherwise replace the block's with the parent's.
    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{args.top}_{cell.name}"
            renamed += 1

    # Write no date into the library header, so that an unchanged block gives the same file and the parent's stages
    # that hash it are kept
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"block_gds: {args.out}, {renamed} via cells renamed")


if __name__ == "__main__":
    main()

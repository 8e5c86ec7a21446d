#!/usr/bin/env python3
# ------------------------------------------------------------------------
# shrink_picture.py    Palette PNG of a layout picture
# ------------------------------------------------------------------------
"""Rewrites a PNG with a small palette, so that a layout picture stays small enough to commit."""

import argparse
import os

from PIL import Image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--colors", type=int, default=16)
    args = parser.parse_args()

    picture = Image.open(args.source).convert("RGB")
    picture.quantize(colors=args.colors).save(args.target, optimize=True)
    print(f"{args.target}: {picture.width} x {picture.height}, {os.path.getsize(args.target) // 1024} kB")


if __name__ == "__main__":
    main()

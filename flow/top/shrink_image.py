#!/usr/bin/env python3
# ------------------------------------------------------------------------
# shrink_image.py    Scale a layout picture down to a PNG
# ------------------------------------------------------------------------
"""Scale a binary PPM down by an integer factor and write it as a PNG.

The layout viewer leaves out cells that are smaller than a few pixels, so
the picture is drawn large and averaged down here, where each cell still
leaves a trace.
"""

import argparse
import pathlib
import struct
import zlib

import numpy


def read_ppm(path):
    data = pathlib.Path(path).read_bytes()
    fields = []
    index = 0
    while len(fields) < 4:
        while data[index:index + 1].isspace():
            index += 1
        start = index
        while not data[index:index + 1].isspace():
            index += 1
        fields.append(data[start:index])
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise SystemExit(f"{path} is no 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, dtype=numpy.uint8, count=width * height * 3, offset=index + 1)
    return pixels.reshape(height, width, 3)


def shrink(image, factor):
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    blocks = image[:height, :width].astype(numpy.float32)
    blocks = blocks.reshape(height // factor, factor, width // factor, factor, 3)
    # brighten what is averaged away, so that lone cells stay visible
    mean = blocks.mean(axis=(1, 3))
    peak = blocks.max(axis=(1, 3))
    return numpy.clip(0.5 * mean + 0.5 * peak, 0, 255).astype(numpy.uint8)


def write_png(path, image, levels, comment):
    # a small palette keeps the file small
    step = 256 // levels
    quantized = (image // step) * step + step // 2
    height, width, _ = quantized.shape
    keys = (quantized[..., 0].astype(numpy.uint32) << 16) | (quantized[..., 1].astype(numpy.uint32) << 8) \
        | quantized[..., 2]
    colours, index = numpy.unique(keys, return_inverse=True)
    if len(colours) > 256:
        raise SystemExit("too many colours for a palette")
    index = index.reshape(height, width).astype(numpy.uint8)
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), index])
    palette = b"".join(struct.pack(">BBB", (c >> 16) & 255, (c >> 8) & 255, c & 255) for c in colours.tolist())

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    text = chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")) if comment else b""
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette) + text \
        + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=3)
    parser.add_argument("--levels", type=int, default=8)
    parser.add_argument("--comment", default="")
    args = parser.parse_args()
    write_png(args.target, shrink(read_ppm(args.source), args.factor), args.levels, args.comment)


if __name__ == "__main__":
    main()

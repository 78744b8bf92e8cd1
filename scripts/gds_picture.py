#!/usr/bin/env python3
import argparse
import os
import struct
import sys
import time
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

# LAYER STYLE
# Drawn bottom to top. Each style gives the fill and edge opacity of a layer, and the detail
# style also the edge width in pixels.
LAYERS = [
    # name, GDS layers, colour, overview (fill, edge), detail (fill, edge, width)
    ("cells", ["7/0", "16/0", "17/0"], "#4a505a", (0.30, 0.0), (0.18, 0.0, 1)),
    ("M1", ["19/0"], "#59647a", (0.12, 0.0), (0.18, 0.0, 1)),
    ("M2", ["20/0"], "#4c8dff", (0.12, 0.0), (0.16, 0.0, 1)),
    ("V1", ["21/0"], "#9ec5fe", (0.0, 0.0), (0.30, 0.0, 1)),
    ("M3", ["30/0"], "#3ccf5a", (0.14, 0.0), (0.18, 0.0, 1)),
    ("V2", ["25/0"], "#a3e4b0", (0.0, 0.0), (0.30, 0.0, 1)),
    ("M4", ["40/0"], "#ffd43b", (0.16, 0.0), (0.45, 0.45, 1)),
    ("V3", ["35/0"], "#fff0b0", (0.0, 0.0), (0.80, 0.80, 1)),
    ("M5", ["50/0"], "#f03e3e", (0.25, 0.0), (0.60, 0.90, 1)),
    ("V4", ["45/0"], "#ffb3b3", (0.0, 0.0), (0.90, 0.90, 1)),
    ("M6", ["60/0"], "#b07cff", (0.28, 0.0), (0.55, 0.90, 1)),
    ("V5", ["55/0"], "#dcc2ff", (0.0, 0.0), (0.90, 0.90, 1)),
    ("M7", ["70/0"], "#22d3ee", (0.50, 0.0), (0.45, 0.95, 1)),
    ("V6", ["65/0"], "#b0f0fa", (0.0, 0.0), (0.90, 0.90, 1)),
    ("M8", ["80/0"], "#ffa94d", (0.22, 0.0), (0.20, 0.95, 2)),
    ("V7", ["75/0"], "#ffd8a8", (0.0, 0.0), (0.90, 0.90, 1)),
    ("M9", ["90/0"], "#f1f3f5", (0.18, 0.0), (0.16, 0.95, 2)),
    ("V8", ["85/0"], "#ffffff", (0.0, 0.0), (0.90, 0.90, 1)),
    ("SRAM", ["SRAM_ABSTRACT"], "#c0c8d8", (0.10, 0.80), (0.06, 0.70, 1)),
    ("outline", ["235/0"], "#ffffff", (0.0, 0.90), (0.0, 0.90, 1)),
]
# Macros that abut would share one merged edge, so these layers are framed shape by shape.
FRAMED = {"SRAM", "outline"}
BACKGROUND = "#0e1116"
PALETTE_SIZE = 128


def fail(message):
    print(f"gds_picture: {message}", file=sys.stderr)
    sys.exit(1)


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=np.float32)


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="area in microns, the whole top cell by default")
    parser.add_argument("--style", choices=["overview", "detail"], default="detail")
    parser.add_argument("--size", type=int, default=1600, help="long side in pixels")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    parser.add_argument("--max-kib", type=int, default=1024)
    parser.add_argument("--threads", type=int, default=2)
    return parser.parse_args()


# SRAM ABSTRACTS
# The kit's SRAMs exist only as LEF, so their cells are empty in the GDS. Each is given its LEF
# outline on a layer that the picture alone uses. Any other empty cell stops the picture, since
# a top drawn without its partitions' layout would look complete.
def add_sram_outlines(layout, lef_dir):
    marker = layout.layer(db.LayerInfo("SRAM_ABSTRACT"))
    for cell in layout.each_cell():
        if not cell.is_ghost_cell() or cell.parent_cells() == 0:
            continue
        lef = os.path.join(lef_dir, f"{cell.name}.lef")
        if not os.path.isfile(lef):
            fail(f"cell {cell.name} has no layout in the GDS and no LEF at {lef}")
        abstract = db.Layout()
        abstract.read(lef)
        macro = abstract.cell(cell.name)
        if macro is None or macro.bbox().empty():
            fail(f"{lef} gives no outline for {cell.name}")
        cell.shapes(marker).insert(macro.dbbox().to_itype(layout.dbu))
        print(f"{cell.name}: no layout in the GDS, drawn as its LEF outline {macro.dbbox()}")


# Draws the layers in white on black, so that the red channel is their coverage. A hollow
# drawing gives the frame of every shape.
def coverage(view, sources, window, width, height, hollow=False):
    view.clear_layers()
    for source in sources:
        node = lay.LayerPropertiesNode()
        node.source = f"{source}@1"
        node.fill_color = 0xffffff
        node.frame_color = 0xffffff
        node.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), node)
    pixels = view.get_pixels_with_options(width, height, 0, 3, 0.0, window)
    raw = np.frombuffer(pixels.to_bytes()[8:], dtype=np.uint8).reshape(height, width, 4)
    return raw[..., 2].astype(np.float32) / 255.0


def edges(mask, width):
    padded = np.pad(mask, width, mode="edge")
    inner = mask.copy()
    for dy in range(2 * width + 1):
        for dx in range(2 * width + 1):
            np.minimum(inner, padded[dy:dy + mask.shape[0], dx:dx + mask.shape[1]], out=inner)
    return mask - inner


# PALETTE
# The picture is cut to 128 colours by a weighted k-means over its colours at 6 bits a channel,
# because a full-colour PNG of routed metal at this size is about 3 MB.
def quantize(pixels):
    flat = (pixels.reshape(-1, 3) >> 2).astype(np.uint32)
    keys = (flat[:, 0] << 12) | (flat[:, 1] << 6) | flat[:, 2]
    unique, inverse, counts = np.unique(keys, return_inverse=True, return_counts=True)
    colours = np.stack([unique >> 12, (unique >> 6) & 63, unique & 63], axis=1)
    colours = colours.astype(np.float32) * 4 + 2
    weights = counts.astype(np.float32)
    centres = colours[np.argsort(-counts)[:PALETTE_SIZE]].copy()
    labels = np.zeros(len(colours), dtype=np.int64)
    for _ in range(8):
        for start in range(0, len(colours), 8192):
            chunk = colours[start:start + 8192]
            distance = ((chunk[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
            labels[start:start + 8192] = distance.argmin(axis=1)
        total = np.bincount(labels, weights=weights, minlength=len(centres))
        for channel in range(3):
            summed = np.bincount(labels, weights=weights * colours[:, channel], minlength=len(centres))
            centres[:, channel] = np.where(total > 0, summed / np.maximum(total, 1), centres[:, channel])
    palette = np.clip(centres + 0.5, 0, 255).astype(np.uint8)
    return palette, labels[inverse].reshape(pixels.shape[:2]).astype(np.uint8)


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_png(path, palette, index):
    height, width = index.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8), index], axis=1)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(png_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        stream.write(png_chunk(b"PLTE", palette.tobytes()))
        stream.write(png_chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        stream.write(png_chunk(b"IEND", b""))


# Reads the file back and returns how many palette entries its pixels use.
def colours_in_png(path, width, height):
    data = open(path, "rb").read()
    if not data.startswith(b"\x89PNG\r\n\x1a\n"):
        fail(f"{path} is not a PNG")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">II", body[:8])
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if header != (width, height):
        fail(f"{path} holds {header}, not {width} x {height}")
    rows = np.frombuffer(zlib.decompress(compressed), dtype=np.uint8)
    if rows.size != height * (width + 1):
        fail(f"{path} has {rows.size} bytes of pixels, not {height * (width + 1)}")
    return len(np.unique(rows.reshape(height, width + 1)[:, 1:]))


def main():
    arguments = parse_arguments()
    start = time.time()

    if not os.path.isfile(arguments.gds):
        fail(f"missing input {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    if len(layout.top_cells()) != 1 or layout.top_cell().bbox().empty():
        fail(f"{arguments.gds} has no single non-empty top cell")
    top = layout.top_cell()
    add_sram_outlines(layout, arguments.lef_dir)

    # WINDOW
    die = top.dbbox()
    margin = 0.01 * max(die.width(), die.height())
    window = db.DBox(*arguments.window) if arguments.window else die.enlarged(margin, margin)
    if not window.overlaps(die):
        fail(f"window {window} lies outside {top.name} {die}")
    if window.width() >= window.height():
        width = arguments.size
        height = max(1, round(arguments.size * window.height() / window.width()))
    else:
        height = arguments.size
        width = max(1, round(arguments.size * window.width() / window.height()))

    view = lay.LayoutView()
    view.set_config("drawing-workers", str(arguments.threads))
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    loaded = time.time()

    # COMPOSITE
    image = np.broadcast_to(rgb(BACKGROUND), (height, width, 3)).copy()
    drawn = []
    for name, sources, colour, overview, detail in LAYERS:
        fill, edge, edge_width = (*overview, 1) if arguments.style == "overview" else detail
        if fill == 0 and edge == 0:
            continue
        mask = coverage(view, sources, window, width, height)
        if not mask.any():
            continue
        drawn.append(name)
        if name in FRAMED:
            outline = coverage(view, sources, window, width, height, hollow=True)
        else:
            outline = edges(mask, edge_width)
        alpha = np.maximum(mask * fill, outline * edge)
        image += (rgb(colour) - image) * alpha[..., None]
    if not [name for name in drawn if name.startswith("M")]:
        fail(f"no metal inside {window}")
    composed = time.time()

    # EMPTY RENDER
    pixels = np.clip(image + 0.5, 0, 255).astype(np.uint8)
    if np.all(pixels == pixels[0, 0]):
        fail(f"{arguments.png} would be one colour")
    palette, index = quantize(pixels)
    write_png(arguments.png, palette, index)
    used = colours_in_png(arguments.png, width, height)
    size = os.path.getsize(arguments.png)
    if used < 2:
        os.remove(arguments.png)
        fail(f"{arguments.png} came out one colour")
    if size > arguments.max_kib * 1024:
        os.remove(arguments.png)
        fail(f"{arguments.png} came out at {size / 1024:.0f} KiB, above {arguments.max_kib} KiB")

    print(f"{arguments.png}: {width} x {height} px over {window.width():.1f} x {window.height():.1f} um "
          f"from ({window.left:.2f}, {window.bottom:.2f}), {used} colours, {size / 1024:.0f} KiB")
    print(f"layers {' '.join(drawn)}")
    print(f"read {loaded - start:.1f} s, drawn {composed - loaded:.1f} s, "
          f"written {time.time() - composed:.1f} s")


if __name__ == "__main__":
    main()

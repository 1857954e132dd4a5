#!/usr/bin/env python3
import argparse
import json
import struct
import sys
import zlib

import numpy as np

WIDTH = 127
HEIGHT = 96
SCALE = 5

# instance name of the top level -> unit and colour
UNITS = {
    "clocks": ("clock_reset", (230, 25, 75)),
    "host": ("host_interface", (60, 180, 75)),
    "front_end_a": ("rx_front_end A", (255, 225, 25)),
    "front_end_b": ("rx_front_end B", (245, 130, 48)),
    "sync_a": ("symbol_sync A", (0, 130, 200)),
    "sync_b": ("symbol_sync B", (70, 240, 240)),
    "estimator": ("channel_estimator", (145, 30, 180)),
    "pass_1": ("decision_pass 1", (240, 50, 230)),
    "pass_2": ("decision_pass 2", (210, 245, 60)),
    "pass_3": ("decision_pass 3", (250, 190, 212)),
    "demapper": ("soft_demapper", (0, 128, 128)),
    "payload": ("payload_bus", (170, 110, 40)),
    "dac_out": ("dac lanes", (128, 0, 0)),
    "transmit": ("transmit_chain", (255, 255, 255)),
    "service": ("tx_service", (0, 0, 128)),
    "g_monitor": ("spectrum_monitor", (255, 215, 180)),
}
OTHER = ("other", (128, 128, 128))
BACKGROUND = (24, 24, 24)
EBR_ROWS = (22, 46, 70, 82)
DSP_ROWS = (10, 34, 58)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="draw the placement of a routed nextpnr JSON by unit")
    parser.add_argument("routed_json")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed_json) as f:
        design = json.load(f)
    modules = design.get("modules", {})
    if len(modules) != 1:
        print(f"placement_png: expected one module, found {len(modules)}")
        return 1
    cells = next(iter(modules.values()))["cells"]

    counts = np.zeros((HEIGHT, WIDTH, len(UNITS) + 1), dtype=np.int32)
    names = list(UNITS)
    placed = 0
    per_unit = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        x, y = (int(part[1:]) for part in bel.split("/")[:2])
        path = name.split(".")
        # the three passes sit one level down, inside decision_chain
        instance = path[1] if path[0] == "passes" and len(path) > 2 else path[0]
        index = names.index(instance) if instance in UNITS else len(names)
        counts[y, x, index] += 1
        label = UNITS.get(instance, OTHER)[0]
        per_unit[label] = per_unit.get(label, 0) + 1
        placed += 1
    if placed == 0:
        print("placement_png: no placed cells, the JSON must come from nextpnr --write after placement")
        return 1

    palette = np.array([colour for _, colour in UNITS.values()] + [OTHER[1]], dtype=np.uint8)
    tiles = np.empty((HEIGHT, WIDTH, 3), dtype=np.uint8)
    tiles[:] = BACKGROUND
    for row in EBR_ROWS:
        tiles[row, :] = (48, 48, 72)
    for row in DSP_ROWS:
        tiles[row, :] = (72, 48, 48)
    occupied = counts.sum(axis=2) > 0
    tiles[occupied] = palette[counts.argmax(axis=2)[occupied]]

    image = np.repeat(np.repeat(tiles, SCALE, axis=0), SCALE, axis=1)
    write_png(args.png, image)
    for label, count in sorted(per_unit.items(), key=lambda item: -item[1]):
        colour = next((c for l, c in list(UNITS.values()) + [OTHER] if l == label), OTHER[1])
        print(f"{label:20s} {count:7d} cells  rgb{colour}")
    print(f"placement_png: {placed} cells drawn to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

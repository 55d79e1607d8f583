#!/usr/bin/env python3
# Layout picture from a placed database

import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_floorplan import dump, parse  # noqa: E402

SCALE = 6.0
COLOURS = {"macro": "#4a6fa5", "scan": "#d9822b", "gate": "#f2c14e", "buffer": "#7fb069", "cell": "#bbbbbb"}


def kind(inst):
    if inst["block"]:
        return "macro"
    if inst["master"].startswith("SDFH"):
        return "scan"
    if inst["master"].startswith("ICG"):
        return "gate"
    if inst["master"].startswith(("BUF", "INV")):
        return "buffer"
    return "cell"


def main():
    odb, picture = sys.argv[1:3]
    print(f"layout_picture: reading {odb}")
    design = parse(dump(odb))
    die = design["die"]
    width = (die[2] - die[0]) * SCALE
    height = (die[3] - die[1]) * SCALE
    shapes = [f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="white" stroke="black" stroke-width="2"/>']
    for group in ("cell", "buffer", "scan", "gate", "macro"):
        for inst in design["insts"]:
            if kind(inst) != group or inst["master"].startswith("TAPCELL"):
                continue
            x0, y0, x1, y1 = inst["box"]
            shapes.append(f'<rect x="{x0 * SCALE:.1f}" y="{height - y1 * SCALE:.1f}" width="{(x1 - x0) * SCALE:.1f}" '
                          f'height="{(y1 - y0) * SCALE:.1f}" fill="{COLOURS[group]}"/>')
    for pin in design["pins"]:
        if pin["kind"] in ("POWER", "GROUND"):
            continue
        x0, y0, x1, y1 = pin["box"]
        shapes.append(f'<circle cx="{(x0 + x1) / 2 * SCALE:.1f}" cy="{height - (y0 + y1) / 2 * SCALE:.1f}" r="2" fill="#c0392b"/>')
    svg = Path(picture).with_suffix(".svg")
    svg.write_text(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">' + "".join(shapes) + "</svg>")
    subprocess.run(["convert", str(svg), str(picture)], check=True)
    svg.unlink()
    print(f"layout_picture: wrote {picture}")


if __name__ == "__main__":
    main()

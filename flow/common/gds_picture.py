#!/usr/bin/env python3
# Layout picture from a GDS

import os
import sys

import klayout.lay as lay


def main():
    gds, picture = sys.argv[1:3]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    print(f"gds_picture: reading {gds}")
    view = lay.LayoutView()
    view.load_layout(gds, True)
    layers = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")
    if os.path.exists(layers):
        view.load_layer_props(layers)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"gds_picture: wrote {picture} ({width} x {height})")


if __name__ == "__main__":
    main()

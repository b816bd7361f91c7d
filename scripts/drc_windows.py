#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py   Distinct die windows covered by sign-off DRC draws
# ==============================================================================
# Usage: $PYTHON_EXE scripts/drc_windows.py SIGNOFF_OUT_DIR [SIGNOFF_OUT_DIR ...]
# Each sign-off run writes the window clips that its DRC deck ran on
# (drc/windowN.gds). A window is keyed by the centre of the largest layer
# extent under 20 um in its clip, rounded to 5 um, since the clip's own cell
# spans the whole die. The count is a report, not a check: it fails only when
# a run has no clips or a clip has no window-sized layer.
import glob
import sys

import klayout.db as kdb


def windows(run):
    files = sorted(glob.glob(f"{run}/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window clips in {run}/drc")
    keys = set()
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes = [b for b in boxes if not b.empty() and b.width() < 20 and b.height() < 20]
        if not boxes:
            sys.exit(f"drc_windows: no window-sized layer in {path}")
        box = max(boxes, key=lambda b: b.width() * b.height())
        keys.add((round(box.center().x / 5), round(box.center().y / 5)))
    return len(files), keys


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__ or "usage: drc_windows.py RUN [RUN ...]")
    union = set()
    for run in sys.argv[1:]:
        count, keys = windows(run)
        union |= keys
        print(f"{run}: {count} windows, {len(keys)} distinct")
    print(f"DRC WINDOWS {len(union)} distinct in {len(sys.argv) - 1} runs")


if __name__ == "__main__":
    main()

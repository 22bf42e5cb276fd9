"""The ECO lane with the cells that the ECO added, marked by kind, over its outline and macros."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts" / "analysis"))
from drop_map import BLACK, EMPTY, Canvas, read_def, read_lef_sizes  # noqa: E402

KINDS = [
    ("null test and stage-5 select", (30, 90, 220)),
    ("stage-10 keep and clear", (220, 30, 30)),
    ("hold buffer", (20, 160, 60)),
    ("other repair", (230, 140, 0)),
]


def kind(name, master):
    if name.startswith("eco_null_") and ("_data" in name or name.endswith("_keep")):
        return "stage-10 keep and clear"
    if name.startswith("eco_null_"):
        return "null test and stage-5 select"
    if master.startswith("HB"):
        return "hold buffer"
    return "other repair"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="the ECO stage's list of new cells: name, cell, x, y")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF (repeatable)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    arguments = parser.parse_args()

    die, macros, _ = read_def(arguments.def_file, read_lef_sizes(arguments.lef))
    cells = []
    for line in Path(arguments.cells).read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            sys.exit(f"eco picture: unreadable line in {arguments.cells}: {line}")
        cells.append((words[0], words[1], float(words[2]), float(words[3])))
    if not cells:
        sys.exit(f"eco picture: no cells in {arguments.cells}")

    scale = arguments.scale
    margin = 20
    legend = 16 * (len(KINDS) + 2)
    width = int((die[2] - die[0]) * scale) + 2 * margin
    height = int((die[3] - die[1]) * scale) + 2 * margin + legend
    canvas = Canvas(width, height)

    def pixel(x, y):
        return margin + int((x - die[0]) * scale), margin + legend + int((die[3] - y) * scale)

    left, top = pixel(die[0], die[3])
    right, bottom = pixel(die[2], die[1])
    canvas.rectangle(left, top, right, bottom, BLACK)
    for name, x0, y0, x1, y1 in macros:
        px0, py0 = pixel(x0, y1)
        px1, py1 = pixel(x1, y0)
        canvas.fill(px0, py0, px1, py1, EMPTY)
        canvas.rectangle(px0, py0, px1, py1, BLACK)

    counts = {label: 0 for label, _ in KINDS}
    colours = dict(KINDS)
    for name, master, x, y in cells:
        label = kind(name, master)
        counts[label] += 1
        px, py = pixel(x, y)
        canvas.fill(px - 3, py - 3, px + 4, py + 4, colours[label])

    canvas.text(margin, 4, arguments.title, BLACK, 2)
    for row, (label, colour) in enumerate(KINDS):
        y = 24 + 16 * row
        canvas.fill(margin, y, margin + 10, y + 10, colour)
        canvas.text(margin + 16, y + 2, f"{label}: {counts[label]}", BLACK, 1)
    canvas.save_png(arguments.png)
    print(f"eco picture: {len(cells)} cells, {len(macros)} macros, {arguments.png}")


if __name__ == "__main__":
    main()

"""A level's final layout with its spare clusters marked by kind, each with the diamond that it reaches, and
its hot spots."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts" / "analysis"))
from drop_map import BLACK, EMPTY, Canvas, read_def, read_lef_sizes  # noqa: E402

KINDS = [
    ("cluster", (30, 90, 220)),
    ("stage-10 cluster (AND2)", (220, 30, 30)),
    ("APB crossing cluster (asynchronous flop)", (20, 160, 60)),
    ("hot spot", (230, 140, 0)),
]
REACH_COLOUR = (170, 190, 230)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="the spare stage's plan: cluster and place lines")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF (repeatable)")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()

    die, macros, _ = read_def(arguments.def_file, read_lef_sizes(arguments.lef))
    clusters = []
    for line in Path(arguments.plan).read_text().splitlines():
        words = line.split()
        if words and words[0] == "cluster":
            if len(words) != 6:
                sys.exit(f"spare picture: unreadable line in {arguments.plan}: {line}")
            clusters.append((words[2], float(words[3]), float(words[4]), words[5]))
    if not clusters:
        sys.exit(f"spare picture: no clusters in {arguments.plan}")

    scale = arguments.scale
    margin = 20
    legend = 16 * (len(KINDS) + 2)
    width = int((die[2] - die[0]) * scale) + 2 * margin
    height = int((die[3] - die[1]) * scale) + 2 * margin + legend
    canvas = Canvas(width, height)

    def pixel(x, y):
        return margin + int((x - die[0]) * scale), margin + legend + int((die[3] - y) * scale)

    for _, x, y, _ in clusters:
        steps = int(arguments.reach * scale)
        for step in range(steps + 1):
            offset = step / scale
            rest = arguments.reach - offset
            for px, py in (pixel(x + offset, y + rest), pixel(x + offset, y - rest), pixel(x - offset, y + rest),
                           pixel(x - offset, y - rest)):
                if 0 <= px < width and legend + margin <= py < height:
                    canvas.fill(px, py, px + 1, py + 1, REACH_COLOUR)
    left, top = pixel(die[0], die[3])
    right, bottom = pixel(die[2], die[1])
    canvas.rectangle(left, top, right, bottom, BLACK)
    for name, x0, y0, x1, y1 in macros:
        px0, py0 = pixel(x0, y1)
        px1, py1 = pixel(x1, y0)
        canvas.fill(px0, py0, px1, py1, EMPTY)
        canvas.rectangle(px0, py0, px1, py1, BLACK)

    colours = dict(KINDS)
    labels = {"plain": "cluster", "stage10": "stage-10 cluster (AND2)",
              "crossing": "APB crossing cluster (asynchronous flop)"}
    counts = {label: 0 for label, _ in KINDS}
    for kind, x, y, served in clusters:
        label = labels[kind]
        counts[label] += 1
        px, py = pixel(x, y)
        canvas.fill(px - 4, py - 4, px + 5, py + 5, colours[label])
        if served != "-":
            counts["hot spot"] += len(served.split(","))
            canvas.rectangle(px - 7, py - 7, px + 8, py + 8, colours["hot spot"], thickness=2)

    canvas.text(margin, 4, arguments.title, BLACK, 2)
    for row, (label, colour) in enumerate(KINDS):
        y = 24 + 16 * row
        canvas.fill(margin, y, margin + 10, y + 10, colour)
        text = f"{label}: {counts[label]}" if label != "hot spot" else f"cluster serving hot spots ({counts[label]} hot spots)"
        canvas.text(margin + 16, y + 2, text, BLACK, 1)
    canvas.save_png(arguments.png)
    print(f"spare picture: {len(clusters)} clusters, {len(macros)} macros, {arguments.png}")


if __name__ == "__main__":
    main()

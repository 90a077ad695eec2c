#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from brotula.precheck import io_keepouts  # noqa: E402
from brotula.settings import load_settings  # noqa: E402

SCALE = 6.0
PALETTE = ["#4a78c2", "#8a5cc2", "#b05cc2", "#2aa198", "#c27a2a", "#c2a12a", "#6c9a3c", "#c2506a"]


def main():
    parser = argparse.ArgumentParser(prog="draw_plan")
    parser.add_argument("snapshot")
    parser.add_argument("plan")
    parser.add_argument("out", help="output name without extension; writes OUT.svg and OUT.png")
    parser.add_argument("--settings")
    args = parser.parse_args()

    snapshot = json.loads(Path(args.snapshot).read_text())
    plan = json.loads(Path(args.plan).read_text())
    dbu = snapshot["dbu"]
    die = snapshot["die"]
    width = (die[2] - die[0]) / dbu * SCALE
    height = (die[3] - die[1]) / dbu * SCALE

    def x(value):
        return (value - die[0]) / dbu * SCALE

    def y(value):
        return height - (value - die[1]) / dbu * SCALE

    def rect(box, fill, stroke="none", opacity=1.0, line=0.5):
        return (f'<rect x="{x(box[0]):.2f}" y="{y(box[3]):.2f}" width="{(box[2] - box[0]) / dbu * SCALE:.2f}" '
                f'height="{(box[3] - box[1]) / dbu * SCALE:.2f}" fill="{fill}" fill-opacity="{opacity}" '
                f'stroke="{stroke}" stroke-width="{line}"/>')

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 40:.0f}">',
             '<rect width="100%" height="100%" fill="white"/>', rect(snapshot["core"], "#f4f4f4", "#000", 1, 1)]

    # OBSTACLES AND BLOCKAGES
    for blockage in snapshot.get("blockages", []):
        parts.append(rect(blockage["rect"], "#aa3333", "#aa3333", 0.35))
    if args.settings:
        for keepout in io_keepouts(snapshot, load_settings(args.settings)):
            parts.append(rect(keepout["rect"], "#e0a000", "#e0a000", 0.35))
    styles = {"halo": ("#9999ff", "none", 0.5), "channel": ("#33aa33", "#227722", 0.35)}
    for blockage in plan["blockages"]:
        parts.append(rect(blockage["rect"], *styles.get(blockage["kind"], ("#555555", "#333333", 0.45))))

    # MACROS
    masters = sorted({macro["master"] for macro in plan["macros"]})
    colours = {master: PALETTE[index % len(PALETTE)] for index, master in enumerate(masters)}
    for macro in plan["macros"]:
        fixed = not macro["movable"]
        parts.append(rect(macro["bbox"], colours[macro["master"]], "#d00" if fixed else "#000", 0.85, 2 if fixed else 0.8))
        x0, y0, x1, y1 = macro["bbox"]
        edge = macro.get("pin_edge")
        if edge:
            depth = 0.9 * dbu
            bar = {"L": (x0, y0, x0 + depth, y1), "R": (x1 - depth, y0, x1, y1),
                   "B": (x0, y0, x1, y0 + depth), "T": (x0, y1 - depth, x1, y1)}[edge]
            parts.append(rect(bar, "#ff2020", "none", 1.0))

    # CLUSTER CENTRES
    for cluster in plan.get("clusters", []):
        if cluster.get("centroid"):
            cx, cy = cluster["centroid"]
            parts.append(f'<circle cx="{x(cx):.1f}" cy="{y(cy):.1f}" r="3" fill="#222"/>')

    legend = (
        "macros (pin edge red, fixed outlined red), halos (blue), channel rows (green), closed (grey), "
        "user blockage (dark red), I/O keep-outs (amber), cluster centres (dots)")
    parts.append(f'<text x="10" y="{height + 25:.0f}" font-family="DejaVu Sans" font-size="12">{legend}</text>')
    parts.append("</svg>")
    Path(args.out + ".svg").write_text("\n".join(parts))
    subprocess.run(["convert", args.out + ".svg", args.out + ".png"], check=True)


if __name__ == "__main__":
    sys.exit(main())

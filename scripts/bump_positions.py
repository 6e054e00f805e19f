#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

root = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"bump_positions: FAIL {message}")
    sys.exit(1)


def read_sources(config):
    power = tomllib.loads(config.read_text()).get("power", {})
    sources = power.get("sources")
    if not sources or set(sources) != {"VDD", "VSS"}:
        fail(f"{config} has no [power] sources for VDD and VSS")
    columns = {}
    heights = set()
    for net, points in sources.items():
        layers = {layer for layer, _, _ in points}
        if layers != {"M9"}:
            fail(f"{net} sources are on {sorted(layers)}, not M9 alone")
        columns[net] = sorted({x for _, x, _ in points})
        for x in columns[net]:
            heights.add(tuple(sorted(y for _, px, y in points if px == x)))
    if len(heights) != 1:
        fail("the source columns do not all have the same rows")
    ys = list(heights.pop())
    if len(ys) % 3:
        fail("the sources are not in groups of three points")
    pads = [ys[i:i + 3] for i in range(0, len(ys), 3)]
    centres = [pad[1] for pad in pads]
    contacts = [round(y - pads[0][1], 6) for y in pads[0]]
    if any([round(y - pad[1], 6) for y in pad] != contacts for pad in pads):
        fail("the pads do not all touch their straps at the same points")
    pitches = {round(b - a, 6) for a, b in zip(centres, centres[1:])}
    if len(pitches) != 1:
        fail(f"the pad rows are not evenly spaced: {sorted(pitches)}")
    return columns, centres[0], pitches.pop(), contacts


def read_lef(lef):
    text = lef.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{lef} has no SIZE")
    straps = {}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}\n", text, re.M | re.S)
        if not pin:
            fail(f"{lef} has no pin {net}")
        layer = None
        for line in pin.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in ("M8", "M9"):
                straps.setdefault((net, layer), []).append(tuple(float(v) for v in words[1:5]))
    for key in [(net, layer) for net in ("VDD", "VSS") for layer in ("M8", "M9")]:
        if key not in straps:
            fail(f"{lef} carries no {key[1]} strap for {key[0]}")
    return float(size.group(2)), straps


def pad_rows(phase, pitch, height):
    rows = (round(phase + pitch * n, 6) for n in range(-1, math.ceil(height / pitch) + 2))
    return [y for y in rows if -pitch / 2 <= y < height + pitch / 2]


def farthest(points, region):
    if not points:
        return math.inf
    gaps = [(b - a) / 2 for a, b in zip(points, points[1:])]
    return round(max([points[0] - region[0], region[1] - points[-1], *gaps]), 6)


def write_config(config, path, columns, points, comment):
    text = config.read_text()
    sources = {}
    for net in ("VDD", "VSS"):
        sources[net] = [["M9", x, y] for y in points for x in columns[net]]
        rows = [f'["M9", {x!r}, {y!r}]' for _, x, y in sources[net]]
        lines = [", ".join(rows[i:i + 4]) for i in range(0, len(rows), 4)]
        block = f"sources.{net} = [\n    " + ",\n    ".join(lines) + ",\n]\n"
        if net == "VDD":
            block = f"# {comment}\n" + block
        text, count = re.subn(rf"^sources\.{net} = \[\n.*?^\]\n", lambda _: block, text, flags=re.M | re.S)
        if count != 1:
            fail(f"{config} has no single sources.{net} array to replace")
    expected = tomllib.loads(config.read_text())
    expected["power"]["sources"] = sources
    if tomllib.loads(text) != expected:
        fail(f"the configuration for {path} differs from {config} in more than its sources")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Bump rows of a chip grid over the four stacked copies.")
    parser.add_argument("--config", type=Path, default=root / "signoff/rutland_jdc.toml")
    parser.add_argument("--lef", type=Path, default=root / "build/handoff/rutland_jdc.lef")
    parser.add_argument("--pitch", type=float, default=155.52,
                        help="stack pitch of the copies in um, as STACK_STEP in four_leg.sh")
    parser.add_argument("--write-config", type=Path, metavar="FILE",
                        help="write the configuration with the sources of the worst position")
    args = parser.parse_args()
    for path in (args.config, args.lef):
        if not path.is_file():
            fail(f"no file {path}")

    columns, first, pitch, contacts = read_sources(args.config)
    height, straps = read_lef(args.lef)
    vertical = [rect for (net, layer), rects in straps.items() if layer == "M9" for rect in rects]
    span = (min(r[1] for r in vertical), max(r[3] for r in vertical))
    if any((r[1], r[3]) != span for r in vertical):
        fail("the M9 straps do not all span the same y")
    for net, xs in columns.items():
        for x in xs:
            if not any(r[0] <= x <= r[2] for r in straps[(net, "M9")]):
                fail(f"the {net} source column at x {x} is on no {net} M9 strap")
    # the core inset is the same on every side, and the M8 straps start at it
    margin = min(r[0] for (net, layer), rects in straps.items() if layer == "M8" for r in rects)
    region = (margin, height - margin)

    print(f"block height {height} um, stack pitch {args.pitch} um, four copies, copy 0 at the north")
    print(f"M9 straps y {span[0]} to {span[1]} um, cell rows {region[0]} to {round(region[1], 3)} um")
    print(f"bumps every {pitch} um, pads touching at {contacts} um from their centres; each copy sees "
          f"the grid {round(args.pitch % pitch, 6)} um higher in its own y than the copy north of it")
    print()
    print("offset: grid shift north of the committed sources on copy 0; pads: centre in the copy's own y "
          "(contact points on its straps); far: farthest cell row from a contact point")
    print(f"{'offset':>6} {'copy':>4} {'points':>6} {'far':>6}  pads")
    results = []
    for offset in range(int(pitch)):
        for copy in range(4):
            phase = (first + offset + copy * args.pitch) % pitch
            rows = pad_rows(phase, pitch, height)
            points = sorted({round(y + c, 6) for y in rows for c in contacts if span[0] <= y + c <= span[1]})
            distance = farthest(points, region)
            results.append((distance, -len(points), offset, copy, rows, points))
            pads = " ".join(f"{y:.2f}({sum(span[0] <= y + c <= span[1] for c in contacts)})" for y in rows)
            print(f"{offset:>6} {copy:>4} {len(points):>6} {distance:>6.2f}  {pads}")
    print()

    def describe(name, result):
        distance, _, offset, copy, rows, points = result
        print(f"{name}: offset {offset} um, copy {copy}, pads at {rows} um, {len(points)} contact points, "
              f"farthest cell row {distance:.2f} um")

    describe("committed", results[0])
    for copy in range(4):
        describe(f"worst on copy {copy}", max((r for r in results if r[3] == copy), key=lambda r: r[:2]))
    worst = max(results, key=lambda r: r[:2])
    describe("worst", worst)
    if worst[0] == math.inf:
        fail("a copy has no contact point on its straps")
    if args.write_config:
        distance, _, offset, copy, _, points = worst
        comment = (f"bump grid {offset} um north of the committed rows, on copy {copy} at a stack pitch of "
                   f"{args.pitch} um: farthest cell row {distance:.2f} um from a contact point")
        write_config(args.config, args.write_config, columns, points, comment)
        print(f"wrote {args.write_config}")


if __name__ == "__main__":
    main()

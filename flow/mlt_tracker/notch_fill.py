# Same-net notch fill
#
# The detailed router leaves jogs of a few nanometres where a wire meets an off-centre via landing. Such a
# step can face a corner of the same net across the wire, and the kit's Euclidean spacing rule then flags a
# notch that the router does not see. Each notch is closed with the smallest box that clears it without
# narrowing the gap to any other shape.
import argparse
import collections
import itertools
import sys

import klayout.db as db

BUCKET = 20000
STEPS = (0, 5, 10, 20)


def read_rules(path):
    rules = {}
    for line in open(path):
        level, spacing, width = map(int, line.split())
        rules[level] = (spacing, width)
    return rules


def read_shapes(path):
    shapes = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"notch: unparsed line {number} of {path}: {line.strip()}")
        owner, level = fields[0], int(fields[1])
        shapes[level].append((owner, db.Box(*map(int, fields[2:]))))
    return shapes


def bucket_keys(box):
    for x in range(box.left // BUCKET, box.right // BUCKET + 1):
        for y in range(box.bottom // BUCKET, box.top // BUCKET + 1):
            yield x, y


def index_shapes(entries):
    index = collections.defaultdict(list)
    for position, (owner, box) in enumerate(entries):
        for key in bucket_keys(box):
            index[key].append(position)
    return index


def shapes_near(entries, index, window):
    found = set()
    for key in bucket_keys(window):
        for position in index.get(key, ()):
            if entries[position][1].touches(window):
                found.add(position)
    return [entries[position] for position in sorted(found)]


def notches(region, spacing):
    return region.notch_check(spacing, False, db.Metrics.Euclidian)


# Search the boxes around one notch and keep the smallest that clears it
def close_notch(marker, own, others, spacing, width):
    before_width = own.width_check(width, False, db.Metrics.Euclidian).count()
    best = None
    for left, right, bottom, top in itertools.product(STEPS, repeat=4):
        box = db.Box(marker.left - left, marker.bottom - bottom, marker.right + right, marker.top + top)
        added = db.Region(box) - own
        if added.is_empty():
            continue
        merged = (own + added).merged()
        if not notches(merged, spacing).is_empty():
            continue
        if merged.width_check(width, False, db.Metrics.Euclidian).count() > before_width:
            continue
        if not (added & others).is_empty():
            continue
        if not added.separation_check(others, spacing, False, db.Metrics.Euclidian).is_empty():
            continue
        if best is None or added.area() < best[0]:
            best = (added.area(), box)
    return None if best is None else best[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules")
    parser.add_argument("shapes")
    parser.add_argument("--fills", help="write the fills here; without it, only count the notches")
    args = parser.parse_args()

    rules = read_rules(args.rules)
    shapes = read_shapes(args.shapes)
    found = 0
    filled = []
    left = []
    for level in sorted(rules):
        spacing, width = rules[level]
        entries = shapes.get(level, [])

        # Find the notches on the merged layer
        layer = db.Region()
        for owner, box in entries:
            layer.insert(box)
        layer.merge()
        markers = [pair.bbox() for pair in notches(layer, spacing).each()]
        found += len(markers)
        print(f"notch: level {level}, {len(entries)} shapes, {len(markers)} notches at {spacing} nm", flush=True)
        if not markers or not args.fills:
            for marker in markers:
                left.append((level, marker, "not filled"))
            continue

        # Close each notch inside its own net
        index = index_shapes(entries)
        for marker in markers:
            window = marker.enlarged(spacing * 5, spacing * 5)
            nearby = shapes_near(entries, index, window)
            touching = {owner for owner, box in nearby if box.touches(marker.enlarged(1, 1))}
            nets = {owner for owner in touching if not owner.startswith("-")}
            if len(nets) != 1 or len(touching) != 1:
                left.append((level, marker, "not inside one signal net"))
                continue
            net = nets.pop()
            own = db.Region()
            others = db.Region()
            for owner, box in nearby:
                (own if owner == net else others).insert(box)
            own = own.merged().interacting(db.Region(marker.enlarged(1, 1)))
            box = close_notch(marker, own, others.merged(), spacing, width)
            if box is None:
                left.append((level, marker, f"no fill clears it inside net {net}"))
                continue
            filled.append((net, level, box))
            print(f"notch: level {level} net {net} notch {marker} filled with {box}", flush=True)

    if args.fills:
        with open(args.fills, "w") as output:
            for net, level, box in filled:
                output.write(f"{net} {level} {box.left} {box.bottom} {box.right} {box.top}\n")
    for level, marker, reason in left:
        print(f"notch: level {level} notch {marker} left, {reason}", flush=True)
    print(f"notch: {found} found, {len(filled)} filled, {len(left)} left", flush=True)


if __name__ == "__main__":
    main()

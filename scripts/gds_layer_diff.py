#!/usr/bin/env python3
import argparse
import hashlib
import sys

import klayout.db as db


# Each layer of the top cell, flattened, as a count of polygons and a hash of
# their sorted point lists
def layer_prints(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    prints = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        points = sorted(str(polygon) for polygon in region.each())
        digest = hashlib.sha256("\n".join(points).encode()).hexdigest()
        prints[(info.layer, info.datatype)] = (len(points), digest)
    return prints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first = layer_prints(args.first)
    second = layer_prints(args.second)
    differ = 0
    for layer in sorted(set(first) | set(second)):
        a = first.get(layer, (0, ""))
        b = second.get(layer, (0, ""))
        same = a[1] == b[1]
        differ += not same
        print(f"{layer[0]}/{layer[1]}\t{a[0]}\t{b[0]}\t{'same' if same else 'differs'}")
    print(f"{differ} of {len(set(first) | set(second))} layers differ")


if __name__ == "__main__":
    sys.exit(main())

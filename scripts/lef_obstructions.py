#!/usr/bin/env python3
"""Keeps the obstructions of the listed layers in a block's abstract and drops the others."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--keep", nargs="+", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().splitlines()
    out = []
    in_obs = False
    keep_layer = True
    kept = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            keep_layer = True
        elif in_obs and words[:1] == ["LAYER"]:
            keep_layer = words[1] in args.keep
            if keep_layer:
                kept.add(words[1])
        if in_obs and not keep_layer:
            continue
        out.append(line)

    missing = [layer for layer in args.keep if layer not in kept]
    if missing:
        sys.exit(f"FAIL lef_obstructions: no obstruction on {', '.join(missing)} in {args.lef}")
    open(args.lef, "w").write("\n".join(out) + "\n")
    print(f"lef_obstructions: {args.lef} obstructs {', '.join(args.keep)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold buffers by the scene that needed them and by path class."""

import argparse
import collections
import os
import sys

SCENES = [(mode, corner) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
CLASSES = ["scan input", "macro pin", "input port", "output port", "crossing side", "register to register"]
def read_scene(path):
    buffers = {}
    clocks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "clock" and len(fields) == 3:
                clocks[fields[1].replace("\\", "").rsplit("/", 1)[0]] = fields[2]
            elif len(fields) == 6:
                name, master, end, kind, start, slack = [field.replace("\\", "") for field in fields]
                buffers[name] = {"master": master, "end": end, "kind": kind, "start": start,
                                 "slack": None if slack == "-" else float(slack)}
            else:
                sys.exit(f"hold: {path}:{number}: cannot read '{line.strip()}'")
    return buffers, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with MODE_CORNER.tsv for func and shift at SS, TT and FF")
    args = parser.parse_args()

    # Read the six scenes
    scenes = {}
    for mode, corner in SCENES:
        path = os.path.join(args.folder, f"{mode}_{corner}.tsv")
        if not os.path.exists(path):
            sys.exit(f"hold: no {path}")
        scenes[(mode, corner)] = read_scene(path)
    names = set(scenes[SCENES[0]][0])
    if any(set(buffers) != names for buffers, _ in scenes.values()):
        sys.exit("hold: the scenes list different hold buffers")
    func_clocks = scenes[("func", "SS")][1]

    # Bind each buffer to the scene with the least hold slack through it, func first where they tie
    table = collections.Counter()
    for name in names:
        timed = [(scenes[scene][0][name]["slack"], index, scene) for index, scene in enumerate(SCENES)
                 if scenes[scene][0][name]["slack"] is not None]
        if not timed:
            sys.exit(f"hold: no scene times a path through {name}")
        slack, _, scene = min(timed)
        path = scenes[scene][0][name]
        launch = func_clocks.get(path["start"].rsplit("/", 1)[0])
        capture = func_clocks.get(path["end"].rsplit("/", 1)[0])
        if path["kind"] == "scan_input":
            group = "scan input"
        elif path["kind"] == "macro":
            group = "macro pin"
        elif "/" not in path["start"]:
            group = "input port"
        elif path["kind"] == "port":
            group = "output port"
        elif launch and capture and launch != capture:
            group = "crossing side"
        else:
            group = "register to register"
        table[(f"{scene[0]} {scene[1]}", group)] += 1

    # Print buffers by the scene that binds them and by path class
    total = len(names)
    bound = sorted({key[0] for key in table}, key=lambda text: [f"{mode} {corner}" for mode, corner in SCENES].index(text))
    print(f"hold: {total} hold buffers in {args.folder}")
    print(f"{'class':22}" + "".join(f"{scene:>10}" for scene in bound) + f"{'total':>8}")
    for group in CLASSES:
        counts = [table[(scene, group)] for scene in bound]
        print(f"{group:22}" + "".join(f"{count:10d}" for count in counts) + f"{sum(counts):8d}")
    print(f"{'total':22}" + "".join(f"{sum(table[(scene, group)] for group in CLASSES):10d}" for scene in bound) + f"{total:8d}")


if __name__ == "__main__":
    main()

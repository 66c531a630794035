#!/usr/bin/env python3
"""Keep an ORFS level's stages by the content of their inputs, not their dates.

A fresh checkout gives every source a new date, which would make ORFS rebuild a
level from synthesis. Before a run, each stage whose inputs hash as they did when
it was last built has its results touched in stage order, so make sees them as
current; from the first stage whose inputs changed on, the results are removed.
After a run, the hashes of the stages that now exist are saved.

    stage_stamp.py prepare RESULTS_DIR STAGE=FILE,FILE ... 
    stage_stamp.py save RESULTS_DIR STAGE=FILE,FILE ...

Stages are given in flow order, each with the files that it reads. The key of a
stage covers its own files and the keys of all stages before it.
"""

import hashlib
import os
import sys
import time

# results of each stage, by file name prefix
PREFIXES = {
    "synth": ("clock_period", "1_"),
    "floorplan": ("2_",),
    "place": ("3_",),
    "cts": ("4_",),
    "grt": ("5_1_",),
    "route": ("5_2_", "5_3_"),
    "eco": ("5_4_", "5_route"),
    "final": ("6_",),
}


def stage_keys(specs):
    # a stage whose input does not exist yet, and every later one, has no key
    keys = []
    chain = hashlib.sha1()
    missing = False
    for spec in specs:
        name, _, files = spec.partition("=")
        if name not in PREFIXES:
            sys.exit(f"stage_stamp: unknown stage {name}")
        for path in sorted(filter(None, files.split(","))):
            if not os.path.isfile(path):
                missing = True
                continue
            with open(path, "rb") as handle:
                chain.update(path.encode() + b"\0" + handle.read())
        keys.append((name, None if missing else chain.hexdigest()))
    return keys


def outputs(results, name):
    if not os.path.isdir(results):
        return []
    return sorted(
        os.path.join(results, entry)
        for entry in os.listdir(results)
        if entry.startswith(PREFIXES[name])
    )


def prepare(results, keys):
    stamps = os.path.join(results, "stamps")
    now = time.time()
    stale = False
    for index, (name, key) in enumerate(keys):
        stamp = os.path.join(stamps, name)
        saved = open(stamp).read().strip() if os.path.isfile(stamp) else None
        files = outputs(results, name)
        if not stale and key is not None and saved == key and files:
            # older stages get older dates, all of them ahead of any source
            for path in files:
                os.utime(path, (now + index, now + index))
            print(f"stage_stamp: {name} kept")
            continue
        stale = True
        for path in files:
            os.remove(path)
        if os.path.isfile(stamp):
            os.remove(stamp)
        print(f"stage_stamp: {name} to be built")


def save(results, keys):
    stamps = os.path.join(results, "stamps")
    os.makedirs(stamps, exist_ok=True)
    for name, key in keys:
        if key is not None and outputs(results, name):
            with open(os.path.join(stamps, name), "w") as handle:
                handle.write(key + "\n")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("prepare", "save"):
        sys.exit(__doc__)
    results = sys.argv[2]
    keys = stage_keys(sys.argv[3:])
    if sys.argv[1] == "prepare":
        prepare(results, keys)
    else:
        save(results, keys)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import shutil
import sys


def pick(candidates):
    for path in candidates:
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            return path
    return None


def place(source, target):
    if os.path.abspath(source) == os.path.abspath(target):
        return
    # Copies, since a hard link would change with any flow that rewrites its
    # result in place. A copy that still matches in size and date is kept.
    if os.path.exists(target):
        given, kept = os.stat(source), os.stat(target)
        if given.st_size == kept.st_size and given.st_mtime_ns == kept.st_mtime_ns:
            return
        os.remove(target)
    shutil.copy2(source, target + ".part")
    os.replace(target + ".part", target)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--manifest", default="MANIFEST")
    parser.add_argument("--flow", help="the flow's build folder")
    parser.add_argument("--judged", action="append", default=[],
                        help="a sign-off report.json whose layout inputs must be the views handed off")
    parser.add_argument("--written-from", action="append", default=[],
                        help="a file that a view written here was made from, which sign-off must have judged")
    parser.add_argument("views", nargs="+", help="NAME=SOURCE[,FALLBACK...]")
    args = parser.parse_args()

    # every view first, so that a missing one leaves the folder as it was
    chosen = {}
    missing = []
    for view in args.views:
        name, _, sources = view.partition("=")
        candidates = [path for path in sources.split(",") if path]
        if not name or not candidates:
            sys.exit(f"handoff: unreadable view '{view}'")
        source = pick(candidates)
        if source is None:
            missing.append(f"{name} (looked for {', '.join(candidates)})")
            continue
        if source != candidates[0]:
            print(f"handoff: {name} taken from {source}, since {candidates[0]} is missing or empty")
        chosen[name] = source
    if missing:
        for line in missing:
            print(f"handoff: missing or empty view {line}", file=sys.stderr)
        sys.exit(f"HANDOFF FAIL: {len(missing)} views missing")

    # the manifest marks a complete hand-off, so it goes until this one is
    manifest = os.path.join(args.out, args.manifest)
    if os.path.exists(manifest):
        os.remove(manifest)
    for name, source in chosen.items():
        target = os.path.join(args.out, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        place(source, target)

    # files of an earlier hand-off that this one does not list are removed
    for folder, _, files in os.walk(args.out):
        for file in files:
            path = os.path.join(folder, file)
            name = os.path.relpath(path, args.out)
            if name not in chosen and path != manifest:
                print(f"handoff: removed {name}, which this hand-off does not list")
                os.remove(path)

    # A sign-off report records the hash of every file it judged, under the
    # path of its configuration (build/flow/LEVEL/results/FILE), so each one
    # that is handed off must be the very file that was judged.
    hashes = {}
    judged_failures = []
    judged_inputs = {}
    for report in args.judged:
        try:
            inputs = json.load(open(report))["inputs"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"HANDOFF FAIL: sign-off report {report} unreadable ({error})")
        judged_inputs.update(inputs)
        for key, digest in inputs.items():
            parts = key.split("/")
            if len(parts) < 3 or parts[-2] != "results" or not args.flow:
                continue
            local = os.path.abspath(os.path.join(args.flow, *parts[-3:]))
            for name, source in chosen.items():
                if os.path.abspath(source) != local:
                    continue
                path = os.path.join(args.out, name)
                hashes[name] = hashes.get(name) or sha256(path)
                if hashes[name] != digest:
                    judged_failures.append(f"{name} is not the {key} that {report} judged")
    for path in args.written_from:
        recorded = [digest for key, digest in judged_inputs.items() if key == path]
        if not recorded:
            judged_failures.append(f"{path} is among no sign-off run's inputs")
        elif sha256(path) not in recorded:
            judged_failures.append(f"{path} differs from the file that sign-off judged")
    if judged_failures:
        for line in judged_failures:
            print(f"handoff: {line}", file=sys.stderr)
        sys.exit(f"HANDOFF FAIL: {len(judged_failures)} files differ from what sign-off judged")

    rows = []
    for name in sorted(chosen):
        path = os.path.join(args.out, name)
        size = os.path.getsize(path)
        if size == 0:
            sys.exit(f"HANDOFF FAIL: {name} is empty")
        source = chosen[name]
        if os.path.abspath(source) == os.path.abspath(path):
            source = "written-here"
        rows.append(f"{name} {size} {hashes.get(name) or sha256(path)} {source}")
    with open(manifest + ".part", "w") as stream:
        stream.write("# file size sha256 source\n")
        stream.write("\n".join(rows) + "\n")
    os.replace(manifest + ".part", manifest)
    print(f"HANDOFF PASS: {len(rows)} views in {args.out}")


if __name__ == "__main__":
    main()

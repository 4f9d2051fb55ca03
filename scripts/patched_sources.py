#!/usr/bin/env python3
# usage: python3 scripts/patched_sources.py PATCH OUT DESIGN_OUT PATH...

import filecmp
import json
import os
import shutil
import subprocess
import sys


def copy_tree(paths, stage):
    for path in paths:
        if os.path.isdir(path):
            shutil.copytree(path, os.path.join(stage, path), symlinks=True)
        elif os.path.isfile(path):
            os.makedirs(os.path.dirname(os.path.join(stage, path)) or stage, exist_ok=True)
            shutil.copy2(path, os.path.join(stage, path))
        else:
            sys.exit(f"no such source: {path}")


def apply_patch(patch, stage):
    command = ["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
               "-d", stage, "-i", os.path.abspath(patch)]
    result = subprocess.run(command, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stderr.write(result.stderr)
    if result.returncode != 0:
        sys.exit(f"{patch} does not apply cleanly (exit {result.returncode}); the copy is left in {stage}")


def files_under(folder):
    found = set()
    for root, _, names in os.walk(folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(root, name), folder))
    return found


# A file of unchanged content keeps its date, since the checks' rules follow
# dates and would otherwise rerun on every new copy.
def synchronize(stage, out):
    staged = files_under(stage)
    changed = 0
    for name in sorted(staged):
        source = os.path.join(stage, name)
        target = os.path.join(out, name)
        if os.path.isfile(target) and filecmp.cmp(source, target, shallow=False):
            continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
        changed += 1
    stale = files_under(out) - staged if os.path.isdir(out) else set()
    for name in stale:
        os.remove(os.path.join(out, name))
    return changed, len(stale)


def prefixed(value, prefix):
    if isinstance(value, str):
        return prefix + value
    if isinstance(value, list):
        return [prefix + item for item in value]
    return value


def write_design(source, target, prefix):
    with open(source) as stream:
        design = json.load(stream)
    for key in ("files", "inc", "spec", "model"):
        if key in design:
            design[key] = prefixed(design[key], prefix)
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = prefixed(bench[key], prefix)
    text = json.dumps(design, indent=2) + "\n"
    with open(target + ".tmp", "w") as stream:
        stream.write(text)
    os.replace(target + ".tmp", target)


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: patched_sources.py PATCH OUT DESIGN_OUT PATH...")
    patch, out, design_out, paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    if "design.json" not in paths:
        sys.exit("design.json must be among the copied paths")
    if os.path.exists(design_out):
        os.remove(design_out)
    stage = out.rstrip("/") + ".stage"
    shutil.rmtree(stage, ignore_errors=True)
    os.makedirs(stage)
    copy_tree(paths, stage)
    apply_patch(patch, stage)
    changed, removed = synchronize(stage, out)
    shutil.rmtree(stage)
    write_design(os.path.join(out, "design.json"), design_out, out.rstrip("/") + "/")
    print(f"{out}: {changed} files written, {removed} removed; {design_out} points into it")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy the RTL, model and testbench and apply an ECO's patches to the copy.

Writes the copy's design description beside it, with every source path moved into the
copy, so the sign-off command and the flow read the patched files while the committed
ones stay as released.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCE_FOLDERS = ("rtl", "model", "tb", "checks")


def moved(path, folder):
    if path.split("/", 1)[0] in SOURCE_FOLDERS:
        return os.path.join(folder, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for folder in SOURCE_FOLDERS:
        shutil.copytree(folder, os.path.join(args.out, folder))

    # a patch that does not apply exactly stops the build
    for patch in args.patches:
        with open(patch) as text:
            result = subprocess.run(["patch", "-p1", "-d", args.out, "--forward", "--no-backup-if-mismatch",
                                     "--reject-file=-", "-F", "0"],
                                    stdin=text, capture_output=True, text=True)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stdout + result.stderr)
            sys.exit(f"eco_sources: {patch} does not apply exactly")
        print(f"eco_sources: {patch} applied")

    with open("design.json") as text:
        design = json.load(text)
    design["files"] = [moved(path, args.out) for path in design["files"]]
    design["model"] = moved(design["model"], args.out)
    design["bench"]["files"] = [moved(path, args.out) for path in design["bench"]["files"]]
    with open(args.design, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")


if __name__ == "__main__":
    main()

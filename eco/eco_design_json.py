#!/usr/bin/env python3
"""Writes the ECO's design.json: release 1.7's, with its RTL, bench and constraint paths moved to the patched copy.

Usage: eco_design_json.py design.json COPY_DIR > COPY_DIR/design.json
Test data (bench "data") stay where they are, in tests/cases.
"""
import json
import sys


def moved(path, copy_dir):
    if path.startswith(("rtl/", "tb/", "constraints/")) or path in ("rtl", "tb"):
        return f"{copy_dir}/{path}"
    raise SystemExit(f"eco_design_json: unexpected source path {path}")


def main():
    source, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, copy_dir) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy_dir) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path, copy_dir) for path in design["bench"]["inc"]]
    design["flow"]["sdc"] = [moved(path, copy_dir) for path in design["flow"]["sdc"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()

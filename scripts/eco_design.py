#!/usr/bin/env python3
"""Point a patched copy of design.json at the copied RTL and bench."""
import json
import sys


def moved(path, root):
    """Return the path of a copied file, or the path itself for files that are not copied."""
    if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb"):
        return f"{root}/{path}"
    return path


def main():
    source, root = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, root) for path in design["files"]]
    design["inc"] = [moved(path, root) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["inc"] = [moved(path, root) for path in bench["inc"]]
    print(f"eco_design: {len(design['files'])} RTL and {len(bench['files'])} bench files under {root}",
          file=sys.stderr)
    json.dump(design, sys.stdout, indent=1)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()

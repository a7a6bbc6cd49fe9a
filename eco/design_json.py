"""Writes the design description of release 1.1's patched copy.

Generated file: the copy's design JSON is release 1.0's with every source,
bench file and bench data folder taken from the patched copy under ROOT.
Usage: design_json.py BASE_JSON ROOT OUT_JSON
"""
import json
import sys


def main():
    base, root, out = sys.argv[1:4]
    with open(base) as handle:
        design = json.load(handle)
    root = root.rstrip("/")
    design["files"] = [f"{root}/{name}" for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [f"{root}/{name}" for name in bench["files"]]
    bench["data"] = [f"{root}/{name}" for name in bench["data"]]
    design["model"] = f"{root}/{design['model']}"
    with open(out, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import json
import sys


def moved(paths, folders, root):
    return [f"{root}/{path}" if path.split("/")[0] in folders else path for path in paths]


def main():
    parser = argparse.ArgumentParser(description="Write the respin's design description from the base one.")
    parser.add_argument("--base", default="design.json", help="the base design description")
    parser.add_argument("--root", default="build/respin", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("output", help="design description to write")
    arguments = parser.parse_args()

    with open(arguments.base) as handle:
        design = json.load(handle)
    design["files"] = moved(design["files"], ("rtl",), arguments.root)
    design["bench"]["files"] = moved(design["bench"]["files"], ("tb",), arguments.root)
    if not any(path.startswith(arguments.root) for path in design["files"]):
        sys.exit("respin: the base design lists no file under rtl/")

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

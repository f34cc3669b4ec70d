#!/usr/bin/env python3
"""Draw a placed DEF to a PNG with OpenROAD's viewer, off screen."""

import argparse
import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

SCRIPT = """\
source {common}
foreach lef $lef_files {{
  read_lef $lef
}}
read_def {def_file}

save_image -resolution {resolution} {png}
"""


def die_width(def_file):
    units = 1000.0
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                xs = [float(word) for word in words[2::4][:2]]
                return (max(xs) - min(xs)) / units
    raise SystemExit(f"{def_file}: no DIEAREA")


def without_supplies(source, target):
    """Copy a DEF without its supply wires and pins, which would cover the cells."""
    section = None
    pins = []
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            words = line.split()
            if words[:1] == ["SPECIALNETS"]:
                section = "special"
                continue
            if section == "special":
                if words[:2] == ["END", "SPECIALNETS"]:
                    section = None
                continue
            if words[:1] == ["PINS"]:
                section = "pins"
                continue
            if section == "pins":
                if words[:2] == ["END", "PINS"]:
                    signal = [pin for pin in pins if not any(use in pin for use in ("USE POWER", "USE GROUND"))]
                    out.write(f"PINS {len(signal)} ;\n{''.join(signal)}END PINS\n")
                    section = None
                elif words[:1] == ["-"]:
                    pins.append(line)
                else:
                    pins[-1] += line
                continue
            out.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("png", type=pathlib.Path)
    parser.add_argument("--width", type=int, default=1600, help="pixels; cells are drawn only while a row is at least a pixel high")
    parser.add_argument("--straps", action="store_true", help="keep the supply wires and pins")
    args = parser.parse_args()

    args.png.unlink(missing_ok=True)
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "picture.tcl"
        drawn = pathlib.Path(folder) / "drawn.def"
        if args.straps:
            drawn.write_text(args.def_file.read_text())
        else:
            without_supplies(args.def_file, drawn)
        script.write_text(SCRIPT.format(
            resolution=die_width(args.def_file) / args.width,
            common=ROOT / "flow" / "common.tcl",
            def_file=drawn,
            png=args.png.resolve(),
        ))
        env = dict(os.environ, QT_QPA_PLATFORM="offscreen", FLOW_BUILD=folder)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                env=env, capture_output=True, text=True)
    if result.returncode != 0 or not args.png.exists():
        sys.stderr.write(result.stdout + result.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

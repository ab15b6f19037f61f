#!/usr/bin/env python3
"""Save a PNG of a DEF layout through OpenROAD's image writer, without a display."""

import argparse
import os
import subprocess
import sys
import tempfile


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--hide", action="append", default=[], help="display control to turn off, such as Layers/M9")
    parser.add_argument("--resolution", type=float, default=0.1, help="microns per pixel")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("def_file")
    parser.add_argument("png")
    args = parser.parse_args()

    lines = [f"read_lef {{{path}}}" for path in args.lef]
    lines.append(f"read_def {{{args.def_file}}}")
    options = " ".join(f"-display_option {{{{{control}}} false}}" for control in args.hide)
    lines.append(f"save_image -resolution {args.resolution} {options} {{{args.png}}}")

    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    try:
        if os.path.exists(args.png):
            os.remove(args.png)
        result = subprocess.run([args.openroad, "-exit", "-no_init", script.name], env=environment,
                                capture_output=True, text=True)
    finally:
        os.remove(script.name)
    if result.returncode != 0 or not os.path.exists(args.png):
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"layout_picture: no image written for {args.def_file}")
    print(f"layout_picture: {args.png}")


if __name__ == "__main__":
    main()

"""Placement picture of an OpenROAD database."""

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

# Hide the grid, pins, names and cell layers, which make the picture large and add nothing here
HIDDEN = [
    "Nets/Power", "Nets/Ground", "Misc/Instances/Names", "Misc/Instances/Pins", "Shape Types/Pins",
    "Layers/Metal2", "Layers/Metal3", "Layers/Metal4", "Layers/Metal5",
    "Layers/TopMetal1", "Layers/TopMetal2",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Write the drawing commands for a batch session
    options = " ".join(f"-display_option {{{{{name}}} false}}" for name in HIDDEN)
    script = f"""read_db {{{os.path.abspath(args.database)}}}
save_image -width {args.width} {options} {{{os.path.abspath(args.png_file)}}}
"""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script)
        script_file = stream.name

    # Draw offscreen, since the machine has no display
    if os.path.exists(args.png_file):
        os.remove(args.png_file)
    print(f"layout_png: drawing {args.database}")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script_file],
                            env=environment, capture_output=True, text=True)
    os.unlink(script_file)
    if result.returncode != 0 or not os.path.exists(args.png_file):
        sys.stderr.write(result.stdout + result.stderr)
        print("layout_png: FAIL, no picture written")
        return 1

    # Reduce the picture to a 64-colour palette, which keeps it small enough to commit
    if shutil.which("convert"):
        subprocess.run(["convert", args.png_file, "-colors", "64", f"PNG8:{args.png_file}"], check=True)
    size = os.path.getsize(args.png_file)
    print(f"layout_png: wrote {args.png_file}, {size // 1024} KB")
    return 0


if __name__ == "__main__":
    sys.exit(main())

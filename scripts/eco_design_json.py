#!/usr/bin/env python3
"""Write eco/design.json: design.json with its sources moved to the patched copy.

    eco_design_json.py [DESIGN] [SOURCE_ROOT] [OUT]

The RTL, bench files, data, specification and model point into SOURCE_ROOT
(build/eco/src), where make eco-src applies eco/patches to a copy of the tree.
Each run of the bench gets +cases=SOURCE_ROOT/tests/cases, so that the
patched bench reads the patched vectors from the repository's root.
Everything else is taken as it stands.
"""

import json
import sys


def moved(root, path):
    return f"{root}/{path}"


def main(argv):
    design_path = argv[1] if len(argv) > 1 else "design.json"
    root = argv[2] if len(argv) > 2 else "build/eco/src"
    out_path = argv[3] if len(argv) > 3 else "eco/design.json"

    with open(design_path) as stream:
        design = json.load(stream)

    design["files"] = [moved(root, path) for path in design["files"]]
    design["inc"] = [moved(root, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(root, path) for path in bench["files"]]
    bench["inc"] = [moved(root, path) for path in bench["inc"]]
    bench["data"] = [moved(root, path) for path in bench["data"]]
    # Sign-off runs the bench from the repository's root, where tests/cases holds release
    # 1.2's vectors: +cases points the patched bench at the patched copy's.
    bench["plusargs"] = [f"{args} +cases={root}/tests/cases" for args in bench["plusargs"]]
    design["spec"] = moved(root, design["spec"])
    design["model"] = moved(root, design["model"])

    with open(out_path, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

"""Points the design description of a patched copy of the sources at the copy, from the project's root."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the copy, relative to the project's root")
    arguments = parser.parse_args()

    copy = Path(arguments.copy)
    path = copy / "design.json"
    design = json.loads(path.read_text())
    moved = []

    def inside(name):
        if not (copy / name).exists():
            raise SystemExit(f"eco_source: {name} of the design description is not in {copy}")
        moved.append(name)
        return f"{copy}/{name}"

    design["files"] = [inside(name) for name in design["files"]]
    design["inc"] = [inside(name) for name in design["inc"]]
    design["model"] = inside(design["model"])
    bench = design["bench"]
    bench["files"] = [inside(name) for name in bench["files"]]
    bench["inc"] = [inside(name) for name in bench["inc"]]
    bench["data"] = [inside(name) for name in bench["data"]]

    # the bench runs from the project's root and reads its cases from the copy
    defines = bench.setdefault("defines", {})
    defines["PJC_CASES"] = f'"{copy}/tests/cases/"'
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_source: {len(moved)} paths of {path} point into {copy}")


if __name__ == "__main__":
    main()

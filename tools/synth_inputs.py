"""Fails when the synthesis read a file that its content stamp does not cover.

The synthesis run record lists every file that the run read; the stamp's list of files is written beside the
stamp by the Makefile.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: synth_inputs.py RUN_RECORD STAMP_LIST")
    record, listing = sys.argv[1:]
    with open(record) as handle:
        inputs = json.load(handle).get("inputs")
    if not inputs:
        raise SystemExit(f"synth_inputs: {record} lists no inputs")
    with open(listing) as handle:
        covered = {os.path.realpath(line.strip()) for line in handle if line.strip()}
    missing = sorted({item["path"] for item in inputs if os.path.realpath(item["path"]) not in covered})
    for path in missing:
        print(f"synth_inputs: the synthesis read {path}, which its stamp does not cover")
    if missing:
        return 1
    print(f"synth_inputs: the stamp covers all {len(inputs)} files that the synthesis read")
    return 0


if __name__ == "__main__":
    sys.exit(main())

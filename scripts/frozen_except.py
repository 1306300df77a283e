"""Writes the ECO's removed gates into the except list of its sign-off configuration."""

import argparse
import re
from pathlib import Path

MARK = "    # removed gates\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="list of the removed gates, one a line")
    parser.add_argument("config", help="sign-off configuration whose except list ends with the removed gates")
    arguments = parser.parse_args()

    names = [line.strip() for line in Path(arguments.removed).read_text().splitlines() if line.strip()]
    if not names:
        raise SystemExit(f"frozen_except: no gate in {arguments.removed}")
    for name in names:
        if not re.fullmatch(r"[A-Za-z0-9_.$\[\]\\]+", name) or "*" in name:
            raise SystemExit(f"frozen_except: unexpected name {name!r}")
    path = Path(arguments.config)
    text = path.read_text()
    if text.count(MARK) != 1:
        raise SystemExit(f"frozen_except: {path} has no single '{MARK.strip()}' line")
    head, tail = text.split(MARK)
    end = tail.index("]\n")
    body = "".join(f'    "{name}",\n' for name in names)
    path.write_text(head + MARK + body + tail[end:])
    print(f"frozen_except: {len(names)} removed gates listed in {path}")


if __name__ == "__main__":
    main()

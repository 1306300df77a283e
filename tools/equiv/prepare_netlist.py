import argparse
import fnmatch
import re
import sys


def fail(message):
    sys.exit(f"prepare_netlist: {message}")


def find_top(text, top):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        fail(f"module {top} has no endmodule")
    return header, end


def drop_ports(text, top, ports):
    header, end = find_top(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            fail(f"port {port} is not in the header of {top}")
        names.remove(port)
    body = text[header.end():end]

    # the port becomes a wire of the same width, so its drivers stay and nothing reads them
    for port in ports:
        declaration = re.compile(
            r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            fail(f"{port} is declared {count} times as an output of {top}")

    new_header = f"module {top} (" + ",\n    ".join(names) + ");"
    return text[:header.start()] + new_header + body + text[end:]


def drop_cells(text, patterns):
    empty_instance = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(\s*\)\s*;\s*$")
    kept = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        words = line.split(None, 1)
        if words and any(fnmatch.fnmatchcase(words[0], pattern) for pattern in patterns):
            # only cells without a single connection may go, since any other would change the logic
            if not empty_instance.match(line):
                fail(f"instance of {words[0]} has connections: {line.strip()}")
            dropped += 1
            continue
        kept.append(line)
    return "".join(kept), dropped


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist for the equivalence check")
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    options = parser.parse_args()

    with open(options.source) as handle:
        text = handle.read()
    text, dropped = drop_cells(text, options.drop_cell)
    if options.drop_port:
        text = drop_ports(text, options.top, options.drop_port)
    with open(options.copy, "w") as handle:
        handle.write(text)
    ports = " ".join(options.drop_port) or "none"
    print(f"{options.copy}: {dropped} physical cells left out, ports taken off: {ports}")


if __name__ == "__main__":
    main()

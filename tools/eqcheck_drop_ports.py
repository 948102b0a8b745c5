#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""

import re
import sys


def drop_ports(text, ports):
    open_at = text.index("(", text.index("module "))
    close_at = text.index(");")
    names = [name.strip() for name in text[open_at + 1:close_at].split(",")]
    body = text[close_at:]

    for port in ports:
        if port not in names:
            sys.exit(f"port {port} not found in the module header")
        names.remove(port)
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"no output declaration for {port}")

    return text[:open_at + 1] + ",\n    ".join(names) + body


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: eqcheck_drop_ports.py IN.v OUT.v PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()
    if text.count("\nendmodule") != 1:
        sys.exit(f"{source}: expected exactly one module")
    with open(target, "w") as handle:
        handle.write(drop_ports(text, ports))


if __name__ == "__main__":
    main()

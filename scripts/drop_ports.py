#!/usr/bin/env python3
"""Print a structural netlist with some ports of one module turned into wires."""
import re
import sys


def drop_ports(text, module, ports):
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise SystemExit("module %s not found" % module)
    end = text.index("endmodule", start.end())
    body = text[start.start():end]
    header_end = body.index(";") + 1
    header, rest = body[:header_end], body[header_end:]
    for port in ports:
        header, count = re.subn(r"\s*\\?%s\s*,|,\s*\\?%s\s*(?=\))" % (port, port), "", header, count=1)
        if count != 1:
            raise SystemExit("port %s not in the header of %s" % (port, module))
        rest, count = re.subn(r"^(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", rest, count=1,
                              flags=re.M)
        if count != 1:
            raise SystemExit("no output declaration of %s in %s" % (port, module))
    return text[:start.start()] + header + rest + text[end:]


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: drop_ports.py NETLIST MODULE PORT...")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    sys.stdout.write(drop_ports(text, sys.argv[2], sys.argv[3:]))


if __name__ == "__main__":
    main()

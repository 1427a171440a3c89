#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into plain wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST PORT [PORT...] OUT")
    netlist, ports, out = sys.argv[1], sys.argv[2:-1], sys.argv[-1]
    text = open(netlist).read()
    header_end = text.index(";")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        # Take the port off the module's port list
        header, listed = re.subn(r"\b%s\s*,\s*" % re.escape(port), "", header)
        if not listed:
            header, listed = re.subn(r",\s*%s\s*\)" % re.escape(port), ")", header)
        # Declare it as a wire
        body, declared = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port),
                                 r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
        if listed != 1 or declared != 1:
            sys.exit("drop_ports: output %s not found once in %s" % (port, netlist))
        print("drop_ports: %s is a wire in %s" % (port, out))
    with open(out, "w") as handle:
        handle.write(header + body)


if __name__ == "__main__":
    main()

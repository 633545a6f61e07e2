#!/usr/bin/env python3
"""Copy a structural netlist with some output ports turned into plain wires."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^module\s+%s\b" % re.escape(args.top), text, re.M)
    if not start:
        raise SystemExit(f"drop_ports: module {args.top} not found in {args.netlist}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    # Take the port out of the header and declare it as a wire
    for port in args.port:
        header_end = module.index(");")
        header = module[:header_end]
        names = re.findall(r"[\w\\\[\]$.]+", header[header.index("(") + 1:])
        if port not in names:
            raise SystemExit(f"drop_ports: {port} is no port of {args.top}")
        header = re.sub(r",\s*%s\b|\b%s\s*,\s*" % (re.escape(port), re.escape(port)), "", header, count=1)
        body = module[header_end:]
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", body)
        if count != 1:
            raise SystemExit(f"drop_ports: no output declaration of {port}")
        module = header + body
        print(f"drop_ports: {port} is now a wire")

    open(args.output, "w").write(text[:start.start()] + module + text[end:])


if __name__ == "__main__":
    main()

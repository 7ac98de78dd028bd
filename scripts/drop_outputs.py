#!/usr/bin/env python3
# ============================================================================
# drop_outputs.py   netlist copy with output ports made internal
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]

    for port in args.port:
        names = re.findall(r"[\s(,]" + re.escape(port) + r"(?=[\s,)]|$)", header)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s+)?)" + re.escape(port) + r";", re.M)
        if len(names) != 1 or len(declaration.findall(body)) != 1:
            sys.exit(f"FAIL: output {port} is not declared exactly once in {args.netlist}")
        header = re.sub(r",\s*" + re.escape(port) + r"(?=\s*$)|" + re.escape(port) + r"\s*,\s*", "", header, count=1)
        body = declaration.sub(r"\1wire\2" + port + ";", body, count=1)

    with open(args.out, "w") as out:
        out.write(header + body)
    print(f"netlist  {args.out}  without outputs {' '.join(args.port)}")


if __name__ == "__main__":
    main()

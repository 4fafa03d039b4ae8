#!/usr/bin/env python3
"""Netlist copy without some output ports"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: lec_netlist.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    # Drop each port from the module's port list and keep its net as a wire
    header_end = text.index(";")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        names = [name.strip() for name in header[header.index("(") + 1:].rstrip(")").split(",")]
        if port not in names:
            sys.exit(f"lec_netlist: {port} is not a port of {source}")
        names.remove(port)
        header = header[:header.index("(") + 1] + ",\n    ".join(names) + ")"
        body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)};",
                              lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                              body, count=1, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"lec_netlist: no output declaration of {port} in {source}")
        print(f"lec_netlist: removed output {port}")

    with open(target, "w") as stream:
        stream.write(header + body)
    print(f"lec_netlist: wrote {target}")


if __name__ == "__main__":
    main()

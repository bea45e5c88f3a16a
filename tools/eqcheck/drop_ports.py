#!/usr/bin/env python3
import re
import sys


def drop_ports(text, module, ports):
    start = re.search(r"\bmodule\s+\\?" + re.escape(module) + r"\s*\(", text)
    if not start:
        sys.exit(f"drop_ports: no module {module}")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {module} has no port {' '.join(missing)}")
    header = ", ".join(name for name in names if name not in ports)
    body_end = text.index("endmodule", header_end)
    body = text[header_end:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;")
        if not declaration.search(body):
            sys.exit(f"drop_ports: no output declaration of {port}")
        body = declaration.sub(lambda found: "wire" + (found.group(1) or "") + " " + port + ";", body)
    return text[:start.end()] + header + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST OUT MODULE PORT..")
    source, out, module = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(out, "w") as handle:
        handle.write(drop_ports(text, module, sys.argv[4:]))


if __name__ == "__main__":
    main()

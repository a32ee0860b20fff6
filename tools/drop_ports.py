#!/usr/bin/env python3
import argparse
import re
import sys


def drop_ports(text, module, ports):
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(module), text)
    if not start:
        sys.exit(f"drop_ports: module {module} not found")
    header_end = text.index(");", start.end())
    end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:end]
    for port in ports:
        names = [name.strip() for name in header.split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {module}")
        header = ",".join(part for part in header.split(",") if part.strip() != port)
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port))
        body, count = declaration.subn(r"wire\1%s;" % port, body)
        if count != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
    return text[:start.end()] + header + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    with open(arguments.source) as source:
        text = source.read()
    with open(arguments.target, "w") as target:
        target.write(drop_ports(text, arguments.module, arguments.port))


if __name__ == "__main__":
    main()

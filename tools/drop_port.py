#!/usr/bin/env python3
# Port removal from a netlist copy

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py NETLIST MODULE PORT OUT")
    source, module, port, out = sys.argv[1:]
    text = Path(source).read_text()

    # Find the module and take the port out of its header
    header = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"drop_port.py: no module {module} in {source}")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_port.py: {module} has no port {port}")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    # Declare the port's net as a wire, which its drivers keep driving
    declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2) or ''} {port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_port.py: no output declaration of {port} in {module}")
    Path(out).write_text(text)


if __name__ == "__main__":
    main()

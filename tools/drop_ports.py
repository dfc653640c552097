#!/usr/bin/env python3
# Netlist copy without some output ports

import re
import sys


def drop_ports(text, module, ports):
    header = re.compile(r'(module\s+\\?' + re.escape(module) + r'\s*\()(.*?)(\)\s*;)', re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: module {module} not found")
    names = [name.strip() for name in match.group(2).split(',')]
    kept = [name for name in names if name not in ports]
    if len(kept) == len(names):
        sys.exit(f"drop_ports: {module} has none of the ports {' '.join(ports)}")
    text = text[:match.start(2)] + ', '.join(kept) + text[match.end(2):]

    # Keep the dropped port as a wire, so its drivers stay legal
    for port in ports:
        declaration = re.compile(r'^(\s*)output(\s+wire)?(\s*\[[^\]]+\])?\s+' + re.escape(port) + r'\s*;', re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(3) or ''} {port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN.v OUT.v MODULE PORT...")
    source, target, module, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, 'w') as handle:
        handle.write(drop_ports(text, module, ports))
    print(f"drop_ports: {module} without {' '.join(ports)} in {target}")


if __name__ == '__main__':
    main()

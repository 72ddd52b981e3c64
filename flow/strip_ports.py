import re
import sys

# a copy of a flat netlist without the named output ports, which become wires,
# for an equivalence check against a reference that lacks them
source, target, *ports = sys.argv[1:]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header, count = re.subn(rf"\s*\b{re.escape(port)}\s*,|,\s*\b{re.escape(port)}\b", "", header, count=1)
    if count != 1:
        sys.exit(f"strip_ports: no port {port} in {source}")
body = text[header_end:]
for port in ports:
    body, count = re.subn(rf"\boutput(\s*\[[^]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", body, count=1)
    if count != 1:
        sys.exit(f"strip_ports: no output declaration of {port} in {source}")
open(target, "w").write(header + body)

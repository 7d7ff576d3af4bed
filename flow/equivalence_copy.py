#!/usr/bin/env python3
import re
import sys

mode, source, target, *rest = sys.argv[1:]
text = open(source).read()
if mode == "netlist":
    top, *ports = rest
    header = re.search(rf"module {top}\s*\((.*?)\);", text, re.S)
    names = [n.strip() for n in header.group(1).split(",") if n.strip() and n.strip() not in ports]
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};",
                              text, flags=re.M)
        if count != 1:
            sys.exit(f"equivalence_copy: no output {port} in {source}")
elif mode == "liberty":
    # Without its pad_cell mark the input pad reads as the buffer that it is, so constants on the ports reach
    # the core. A pad cell would be a box.
    start = text.index("cell (sg13g2_IOPadIn)")
    mark = text.index("pad_cell : true;", start)
    text = text[:mark] + text[mark + len("pad_cell : true;"):]
else:
    sys.exit(f"equivalence_copy: unknown mode {mode}")
open(target, "w").write(text)

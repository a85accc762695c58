#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# drop_port.py
# Copy of a netlist with one output port made a wire
# -----------------------------------------------------------------------------
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

# Port list of the top
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header[1].split(",")]
if port not in names:
    sys.exit(f"drop_port: {source} has no port {port}")
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Declaration
declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
if not declaration.search(text):
    sys.exit(f"drop_port: {source} declares no output {port}")
text = declaration.sub(rf"\1wire\2{port};", text, count=1)

open(target, "w").write(text)

"""Copy a flat netlist with one output port turned into a wire: strip_port.py PORT < IN.v > OUT.v"""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header_end = text.index(";", text.index("module "))
header = text[:header_end]
header, count = re.subn(r"(\(\s*|,\s*)\\?" + re.escape(port) + r"\s*(?=[,)])", lambda m: "(" if m.group(1).startswith("(") else "", header, count=1)
if count != 1:
    sys.exit(f"strip_port: {port} is not in the module header")
header = re.sub(r"\(\s*,", "(", header)
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", lambda m: f"wire{m.group(1) or ''} {port};", text[header_end:], count=1)
if count != 1:
    sys.exit(f"strip_port: no output declaration of {port}")
sys.stdout.write(header + body)

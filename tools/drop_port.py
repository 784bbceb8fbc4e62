#!/usr/bin/env python3

import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

# the port leaves the module header and stays as a wire
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name != port]
if len(kept) == len(names):
    sys.exit(f"{port} is no port of {source}")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no output declaration of {port} in {source}")
open(target, "w").write(text)

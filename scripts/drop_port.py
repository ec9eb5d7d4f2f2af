#!/usr/bin/env python3
"""Netlist with one port of the top turned into a wire"""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

# Take the port out of the module header
header_end = text.index(";") + 1
header = re.sub(rf"\s*,\s*\\?{port}\b|\b\\?{port}\s*,\s*", "", text[:header_end], count=1)

# Declare it as a wire instead
body = re.sub(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{port}\s*;", rf"\1wire\2 {port};", text[header_end:], count=1, flags=re.M)
sys.stdout.write(header + body)

#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: views_drop_pin.py LEF PIN OUT")
source, pin, target = sys.argv[1:]
with open(source) as stream:
    text = stream.read()

# the whole PIN ... END block of one pin
block = re.compile(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", re.S | re.M)
text, count = block.subn("", text)
if count != 1:
    sys.exit(f"views_drop_pin: {count} blocks for pin {pin} in {source}")
with open(target, "w") as stream:
    stream.write(text)

#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
out = Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
text = source.read_text()


def pin_block(name):
    match = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not match:
        sys.exit("break_abstract: no pin %s in %s" % (name, source))
    return match


# rx_i[0] one routing pitch north
block = pin_block("rx_i[0]")
rect = re.compile(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
moved_block, count = rect.subn(lambda m: "RECT  %s %.3f %s %.3f ;" % (
    m.group(1), float(m.group(2)) + 0.42, m.group(3), float(m.group(4)) + 0.42), block.group(0))
if count == 0:
    sys.exit("break_abstract: rx_i[0] has no rectangle")
(out / "moved_pin.lef").write_text(text[:block.start()] + moved_block + text[block.end():])

# cx_q[15] left out
block = pin_block("cx_q[15]")
(out / "missing_pin.lef").write_text(text[:block.start()] + text[block.end():])

# a chip layer taken by the block
obstruction = "  OBS\n"
if text.count(obstruction) != 1:
    sys.exit("break_abstract: %s has no single OBS section" % source)
(out / "top_metal2.lef").write_text(text.replace(obstruction, obstruction + "    LAYER TopMetal2 ;\n     RECT  0 0 100 100 ;\n"))

print("break_abstract: moved_pin.lef, missing_pin.lef and top_metal2.lef written in %s" % out)

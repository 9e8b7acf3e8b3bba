#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])
text = source.read_text()

# the dsp_clk budgets of the slow corner counted from the clock port
slow = re.search(r'if \{\$::corner eq "slow"\} \{(.*?)\n\}', text, re.S)
if not slow:
    sys.exit("break_reference: no slow corner branch in %s" % source)
pin = re.compile(r"(set dsp \[list -clock dsp_clk -reference_pin )\[get_pins -quiet \{[^}]+\}\]")
branch, count = pin.subn(r"\1[get_ports dsp_clk]", slow.group(1))
if count != 1:
    sys.exit("break_reference: %d dsp_clk reference pins at the slow corner in %s, expected 1" % (count, source))
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:slow.start(1)] + branch + text[slow.end(1):])
print("break_reference: the slow dsp_clk budgets count from the port dsp_clk in %s" % target)

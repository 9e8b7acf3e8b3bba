#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])
text = source.read_text()

# the setup arc of rx_i[7] for a rising input, 50 ps later
pin = re.search(r'pin\("rx_i\[7\]"\)\s*\{', text)
if not pin:
    sys.exit("break_timing_model: no pin rx_i[7] in %s" % source)
setup = re.compile(r'(timing_type\s*:\s*setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\(")([-0-9.]+)("\))')
match = setup.search(text, pin.end())
if not match or text.find('pin("', pin.end(), match.start()) >= 0:
    sys.exit("break_timing_model: rx_i[7] has no setup arc for a rising input")
value = float(match.group(2)) + 0.050
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(text[:match.start(2)] + "%.5f" % value + text[match.end(2):])
print("break_timing_model: rx_i[7] rising setup %s changed to %.5f ns in %s" % (match.group(2), value, target))

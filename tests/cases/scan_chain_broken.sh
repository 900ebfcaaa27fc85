#!/bin/bash
# a stitched netlist with one chain link broken, which tests/scan_shift/run.sh must fail on:
#   bash tests/cases/scan_chain_broken.sh STITCHED.v BROKEN.v [link|enable]
#   bash tests/scan_shift/run.sh BROKEN.v
# link swaps the scan inputs of two neighbouring flops of one chain, so the first shifts into
# itself and drops out of its chain, which the chain trace must report. enable ties the scan
# enable of one chain flop low, which leaves the trace intact and only the shift simulation
# can catch.
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 STITCHED.v BROKEN.v [link|enable]"
  exit 2
fi

python3 - "$1" "$2" "${3:-link}" <<'PYTHON'
import re
import sys

source, target, fault = sys.argv[1:]
with open(source) as stream:
    text = stream.read()

flops = []
for match in re.finditer(r"\b(SDFHx\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)))
    pins = {pin: net.strip() for pin, net in pins.items()}
    flops.append((match, pins))
by_scan_input = {pins["SI"]: (match, pins) for match, pins in flops}
flop_outputs = {pins["QN"] for match, pins in flops}

# a flop fed straight from another flop, whose own output feeds a third flop straight
for match, pins in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
    if pins["SI"] in flop_outputs and pins["QN"] in by_scan_input:
        following, following_pins = by_scan_input[pins["QN"]]
        break
else:
    sys.exit("scan_chain_broken: no two neighbouring flops linked without a buffer")

name = match.group(2).strip().lstrip("\\")
following_name = following.group(2).strip().lstrip("\\")
if fault == "link":
    edits = [(match, pins["SI"], pins["QN"]), (following, following_pins["SI"], pins["SI"])]
    print(f"scan_chain_broken: {name} now shifts into itself, {following_name} takes its scan input")
elif fault == "enable":
    edits = [(match, None, None)]
    print(f"scan_chain_broken: scan enable of {name} tied low")
else:
    sys.exit(f"scan_chain_broken: unknown fault {fault}")

for edit, old, new in sorted(edits, key=lambda item: -item[0].start()):
    statement = edit.group(0)
    if old is None:
        statement = re.sub(r"\.SE\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SE(1'b0)", statement)
    else:
        statement = statement.replace(f".SI({old}", f".SI({new}", 1)
    text = text[:edit.start()] + statement + text[edit.end():]
with open(target, "w") as stream:
    stream.write(text)
PYTHON

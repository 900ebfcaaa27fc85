import json
import re
import sys

# the block keeps 2% of the 0.63 V supply per rail and leaves 1% to the grid above its pins
SUPPLY_V = 0.63
SHARE_PCT = 2.0
RAILS = ("VDD", "VSS")

if len(sys.argv) != 2:
    sys.exit("usage: check_ir_share.py build/signoff/NAME/report.json")

try:
    report = json.load(open(sys.argv[1]))
    items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
except (OSError, ValueError, KeyError, TypeError) as error:
    print(f"ir_share: FAIL no IR drop items in {sys.argv[1]} ({error!r})")
    sys.exit(1)

failed = False
for rail in RAILS:
    item = items.get(f"drop/{rail}")
    if item is None:
        print(f"ir_share: FAIL {rail}: no drop item")
        failed = True
        continue
    match = re.match(r"([0-9.eE+-]+) % \(at most [0-9.]+\), .* mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$", item["text"])
    if item["status"] == "error" or match is None:
        print(f"ir_share: FAIL {rail}: cannot read '{item['text']}'")
        failed = True
        continue
    share = float(match.group(1))
    drop_mv = share / 100 * SUPPLY_V * 1e3
    over = share > SHARE_PCT
    failed |= over
    print(f"ir_share: {rail} {share:.3f}% ({drop_mv:.2f} mV) at {match.group(2)} ({match.group(3)}, {match.group(4)}), "
          f"{'over' if over else 'within'} the block's {SHARE_PCT:g}% ({SHARE_PCT / 100 * SUPPLY_V * 1e3:.1f} mV)")

print("ir_share: FAIL" if failed else "ir_share: pass")
sys.exit(int(failed))

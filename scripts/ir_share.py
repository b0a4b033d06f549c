import json
import re
import sys

LIMIT = 3.0


def cannot_run(message):
    print(f"fail  cannot run: {message}")
    sys.exit(1)


def drops(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        cannot_run(f"{path}: {error}")
    if report.get("top") != level:
        cannot_run(f"{path} is the report of {report.get('top')!r}, not of {level}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        cannot_run(f"{path} has no figure ir_drop_pct")

    # each rail's worst drop stands in its item's text, as a share of the supply
    rails = {}
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        found = re.match(r"([0-9.eE+-]+) % ", item.get("text", ""))
        if not found:
            cannot_run(f"{path}: the item {name} holds no drop: {item.get('text')!r}")
        rails[name[len("drop/"):]] = float(found.group(1))
    if not rails:
        cannot_run(f"{path} has no drop per rail")
    if abs(max(rails.values()) - figure) > 1e-3 * max(figure, 1e-3):
        cannot_run(f"{path}: the worst rail, {max(rails.values())}%, is not the figure ir_drop_pct, {figure}%")
    return rails


tracker = drops(sys.argv[1], "tracker")
receiver = drops(sys.argv[2], "receiver")
print(f"read {sys.argv[1]} and {sys.argv[2]}")
if tracker.keys() != receiver.keys():
    cannot_run(f"the levels have other rails: tracker {sorted(tracker)}, receiver {sorted(receiver)}")

failed = False
print(f"{'rail':10} {'tracker':>8} {'top':>8} {'sum':>8}")
for rail in sorted(tracker):
    print(f"{rail:10} {tracker[rail]:8.3f} {receiver[rail]:8.3f} {tracker[rail] + receiver[rail]:8.3f}")
for rail in sorted(tracker):
    total = tracker[rail] + receiver[rail]
    passed = total <= LIMIT
    failed = failed or not passed
    print(f"{'pass' if passed else 'fail'}  drop/{rail}: {total:.3f}% of the supply over both levels, at most {LIMIT:.0f}%")
sys.exit(1 if failed else 0)

"""Largest change of each kind of timing arc between two sets of block models."""
import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"\b(pin|timing)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}|"
                   r"\b(related_pin|timing_type)\s*:\s*\"?([^\";]*)\"?\s*;|"
                   r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^;]*)\)\s*;", re.S)


def arcs(path):
    """{(pin, related pin, timing type, table): [values]} of a Liberty file."""
    text = Path(path).read_text()
    found = {}
    stack = []
    attributes = {}
    for match in GROUP.finditer(text):
        if match.group(1):
            stack.append((match.group(1), match.group(2)))
            if match.group(1) == "timing":
                attributes = {}
        elif match.group(0) == "}":
            if stack:
                stack.pop()
        elif match.group(3):
            attributes[match.group(3)] = match.group(4)
        elif match.group(5):
            stack.append(("table", ""))
            pins = [name for kind, name in stack if kind == "pin"]
            if not pins:
                continue
            values = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", match.group(6))]
            key = (pins[-1], attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                   match.group(5))
            found[key] = values
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="folder of the earlier models")
    parser.add_argument("--after", required=True, help="folder of the later models")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    print("| Model | Kind | Arcs | Largest change (ps) | Pin |")
    print("|---|---|---|---|---|")
    for name in args.files:
        before = arcs(Path(args.before) / name)
        after = arcs(Path(args.after) / name)
        if set(before) != set(after):
            sys.exit("FAIL: %s has other arcs in the two sets" % name)
        if not before:
            sys.exit("FAIL: %s has no timing arc" % name)
        worst = {}
        for key in before:
            kind = "clock to output" if "constraint" not in key[3] else key[2].replace("_rising", "").replace("_falling", "")
            change = max(abs(a - b) for a, b in zip(before[key], after[key]))
            count, largest, pin = worst.get(kind, (0, -1.0, ""))
            worst[kind] = (count + 1, max(largest, change), key[0] if change > largest else pin)
        for kind, (count, largest, pin) in sorted(worst.items()):
            print("| %s | %s | %d | %.2f | %s |" % (name, kind, count, largest, pin))


if __name__ == "__main__":
    main()

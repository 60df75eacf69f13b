"""Forwarded clock arcs in a block's timing view.

write_timing_model writes the path from a clock pin to an output that the clock drives through an inverter
(the lane's fclk, the inverse of its lclk) as two edge arcs, each with a rise and a fall table. Only one
table of each is physical: the rising clock edge gives the falling output and the falling edge the rising
output. The other two hold the model's own guesses (about 5 ps, and -94 ps at SS for the falling edge's
fall), and a top that times a generated clock through them takes the forwarded clock's falling edge 350 ps
early. This script replaces the two edge arcs of each named clock with one combinational, negative unate
arc made of the physical tables, and stops with an error where it finds anything else.

    forwarded_arcs.py LIB PIN CLOCK...

The file is rewritten in place; a view that this script has rewritten says so in its header comment.
"""

import re
import sys


def fail(message):
    sys.exit(f"forwarded_arcs: {message}")


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    fail("unbalanced braces")


def subgroups(body):
    """The tables of a timing group by name, each as its full text."""
    tables = {}
    for match in re.finditer(r"\n(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", body):
        end = group_end(body, match.end())
        tables[match.group(2)] = (match.group(1), body[match.start() + 1:end])
    return tables


def first_value(table):
    match = re.search(r'values\s*\(\s*"\s*(-?[0-9.eE+-]+)', table)
    if not match:
        fail("a table without values")
    return float(match.group(1))


def main(argv):
    if len(argv) < 4:
        fail("usage: forwarded_arcs.py LIB PIN CLOCK...")
    path, pin, clocks = argv[1], argv[2], argv[3:]
    with open(path) as handle:
        text = handle.read()
    if "rewritten by flow/forwarded_arcs.py" in text:
        fail(f"{path} has been rewritten already")

    match = re.search(r'\n\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        fail(f"no pin {pin} in {path}")
    pin_start = match.start() + 1
    pin_end = group_end(text, match.end() - 1)
    body = text[pin_start:pin_end]

    groups = []
    for timing in re.finditer(r"\n(\s*)timing\s*\(\s*\)\s*\{", body):
        end = group_end(body, timing.end() - 1)
        group = body[timing.start() + 1:end]
        related = re.search(r'related_pin\s*:\s*"?([^";\s]+)"?', group)
        kind = re.search(r"timing_type\s*:\s*([a-z_]+)", group)
        if not related:
            fail(f"a timing group of {pin} without related_pin")
        groups.append({
            "start": timing.start() + 1, "end": end, "indent": timing.group(1),
            "related": related.group(1), "type": kind.group(1) if kind else "combinational",
            "text": group,
        })

    replacements = []
    for clock in clocks:
        edges = {g["type"]: g for g in groups if g["related"] == clock}
        if set(edges) != {"rising_edge", "falling_edge"}:
            fail(f"{pin} from {clock}: expected a rising_edge and a falling_edge arc, found {sorted(edges) or 'none'}")
        rising = subgroups(edges["rising_edge"]["text"])
        falling = subgroups(edges["falling_edge"]["text"])
        for name, tables in (("rising_edge", rising), ("falling_edge", falling)):
            missing = {"cell_rise", "cell_fall", "rise_transition", "fall_transition"} - set(tables)
            if missing:
                fail(f"{pin} from {clock}, {name}: no {', '.join(sorted(missing))}")
        fall_delay = first_value(rising["cell_fall"][1])
        rise_delay = first_value(falling["cell_rise"][1])
        if fall_delay <= 0 or rise_delay <= 0:
            fail(f"{pin} from {clock}: the inverting tables start at {fall_delay} and {rise_delay}, not a delay")
        indent = edges["rising_edge"]["indent"]
        inner = rising["cell_fall"][0]
        merged = (
            f"{indent}timing() {{\n"
            f"{inner}related_pin : \"{clock}\";\n"
            f"{inner}timing_sense : negative_unate;\n"
            f"{inner}timing_type : combinational;\n"
            f"{falling['cell_rise'][1]}\n"
            f"{falling['rise_transition'][1]}\n"
            f"{rising['cell_fall'][1]}\n"
            f"{rising['fall_transition'][1]}\n"
            f"{indent}}}"
        )
        replacements.append((edges["rising_edge"], merged))
        replacements.append((edges["falling_edge"], None))
        print(f"forwarded_arcs: {pin} from {clock}: rise {rise_delay} ps, fall {fall_delay} ps at the smallest load; "
              f"dropped rise {first_value(rising['cell_rise'][1])} and fall {first_value(falling['cell_fall'][1])}")

    for group, merged in sorted(replacements, key=lambda item: item[0]["start"], reverse=True):
        start, end = group["start"], group["end"]
        if merged is None:
            line_start = body.rfind("\n", 0, start)
            body = body[:line_start] + body[end:]
        else:
            body = body[:start] + merged + body[end:]

    header = ("/* timing arcs of output pin %s from %s rewritten by flow/forwarded_arcs.py as combinational and "
              "negative unate, since the block drives it through an inverter */\n" % (pin, ", ".join(clocks)))
    text = header + text[:pin_start] + body + text[pin_end:]
    with open(path, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main(sys.argv)

"""Puts the nets that the metal patch changed, with their new wiring, into the tapeout DEF."""
import argparse
import re
import sys


def net_entries(lines):
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries = []
    for line in lines[start + 1:end]:
        match = re.match(r"^\s+- (\S+)", line)
        if match:
            entries.append([match.group(1), [line]])
        else:
            entries[-1][1].append(line)
    return lines[:start], entries, lines[end:]


def split_entry(entry):
    """Connections and wiring of an entry, the wiring without its closing semicolon."""
    text = "".join(entry).rstrip().rstrip(";").rstrip()
    head, _, wiring = text.partition("+ ROUTED")
    head = re.sub(r"\s*\+ USE \w+\s*$", "", head.rstrip())
    use = re.search(r"\+ USE (\w+)", text)
    return head, ("+ ROUTED" + wiring) if wiring else "", use.group(1) if use else "SIGNAL"


def join_entry(head, wiring, use):
    text = f"{head} + USE {use}"
    if wiring:
        text += "\n      " + wiring.strip()
    return text + " ;\n"


def inside_join(statement, join):
    """A branch statement that lies on the join pin, over the held wiring, which the join makes redundant."""
    layer, x0, y0, x1, y1 = join
    match = re.match(r"(?:\+ ROUTED|NEW) (\S+) (.*)$", statement.strip())
    if not match or match.group(1) != layer or re.search(r"VIA\d", match.group(2)):
        return False
    points = []
    last = None
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", match.group(2).split("RECT")[0]):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        last = (x, y)
        points.append(last)
    return bool(points) and all(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.touched) as handle:
        rows = [line.split() for line in handle if line.strip()]
    rerouted = [row[0] for row in rows if row[1] == "route"]
    branches = {}
    joins = {}
    with open(arguments.branches) as handle:
        for row in (line.split() for line in handle if line.strip()):
            branches[row[1]] = row[0]
            joins[row[1]] = (row[2], *[int(value) for value in row[3:7]])
    with open(arguments.start) as handle:
        head, start_entries, tail = net_entries(handle.readlines())
    with open(arguments.routed) as handle:
        _, routed_entries, _ = net_entries(handle.readlines())
    routed = dict((name, entry) for name, entry in routed_entries)
    names = set(name for name, _ in start_entries)

    missing = [name for name in rerouted + list(branches.values()) if name not in routed]
    if missing:
        sys.exit(f"splice: the routed DEF lacks {', '.join(missing[:5])}")

    entries = []
    counts = {"rerouted": 0, "joined": 0}
    for name, entry in start_entries:
        if name in rerouted:
            entry = routed[name]
            counts["rerouted"] += 1
        elif name in branches:
            held_head, held_wiring, use = split_entry(entry)
            branch_head, branch_wiring, _ = split_entry(routed[branches[name]])
            loads = [pin for pin in re.findall(r"\( [^()]+ \)", branch_head) if not pin.startswith("( PIN ")]
            statements = re.split(r"\s+(?=NEW )", branch_wiring.replace("+ ROUTED", "NEW", 1).strip())
            branch_wiring = "\n      ".join(
                statement for statement in statements if not inside_join(statement, joins[name]))
            entry = [join_entry(held_head + " " + " ".join(loads), held_wiring + "\n      " + branch_wiring, use)]
            counts["joined"] += 1
        entries.append(entry)
    added = [name for name in rerouted if name not in names]
    for name in added:
        entries.append(routed[name])

    with open(arguments.output, "w") as handle:
        handle.writelines(head)
        handle.write(f"NETS {len(entries)} ;\n")
        for entry in entries:
            handle.writelines(entry)
        handle.writelines(tail)
    print(f"splice: {counts['rerouted']} nets rerouted, {len(added)} added, {counts['joined']} held nets joined "
          f"by a branch, {len(entries)} nets")


if __name__ == "__main__":
    main()

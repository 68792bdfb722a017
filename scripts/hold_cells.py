# ----------------------------------------------------------------------------
# hold_cells.py : hold cells by stage and by end class
# ----------------------------------------------------------------------------

import re
import sys
from collections import Counter

STAGES = ["place", "cts", "grt", "route", "eco", "final"]
CLASSES = ["scan input", "D pin", "macro pin", "port", "other", "mixed"]


def components(path):
    names = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
    return names


def nets(path):
    members = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue

            # Pins stand ahead of the first option; routes follow it
            head = statement.split("+")[0]
            statement = ""
            match = re.match(r"\s*-\s+(\S+)", head)
            if match:
                members[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return members


def end_class(instance, pin, masters, macros):
    if instance == "PIN":
        return "port"
    if masters.get(instance, "") in macros:
        return "macro pin"
    if pin == "SI":
        return "scan input"
    if pin == "D":
        return "D pin"
    return "other"


def main():
    folder, prefix, macros = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    counts = {}
    seen = set()
    added = Counter()
    for stage in STAGES:
        path = f"{folder}/{stage}/{stage}.def" if stage != "final" else f"{folder}/final/rxd.def"
        cells = {name for name in components(path) if name.startswith(prefix)}
        added[stage] = len(cells - seen)
        counts[stage] = len(cells)
        seen |= cells

    final = f"{folder}/final/rxd.def"
    masters = components(final)

    # Ends are traced through hold cells and through plain buffers and
    # inverters, which stand between many hold cells and their ends
    driven = {}
    for members in nets(final).values():
        for instance, pin in members:
            if pin == "Y" and re.match(r"(BUF|INV|HB)", masters.get(instance, "")):
                driven[instance] = [member for member in members if member != (instance, pin)]
    hold = [name for name in driven if name.startswith(prefix)]
    classes = Counter()
    for cell in hold:
        found = set()
        todo = list(driven[cell])
        visited = set()
        while todo:
            instance, pin = todo.pop()
            if instance in driven and instance not in visited:
                visited.add(instance)
                todo += driven[instance]
            elif instance not in driven:
                found.add(end_class(instance, pin, masters, macros))
        classes[found.pop() if len(found) == 1 else "mixed"] += 1

    print("Hold cells by stage (added, standing after the stage)")
    for stage in STAGES:
        print(f"  {stage:<6} {added[stage]:>6} {counts[stage]:>6}")
    print("Hold cells of the final layout by end class")
    for name in CLASSES:
        print(f"  {name:<10} {classes[name]:>6}")
    print(f"  {'total':<10} {sum(classes.values()):>6}")
    area = Counter(masters[cell] for cell in hold)
    print("Hold cells of the final layout by cell")
    for master, count in sorted(area.items()):
        print(f"  {master:<22} {count:>6}")


if __name__ == "__main__":
    main()

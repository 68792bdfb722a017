#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_groups.py : spare cell groups, their reach and their list
# ----------------------------------------------------------------------------

import argparse
import math
import re
import sys

import numpy

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL spare groups: {message}")
    sys.exit(1)


def lef_sizes(files):
    sizes = {}
    for name in files:
        macro = None
        with open(name) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(name):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(name) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if not statement.rstrip().endswith(";"):
                    continue
                parts = statement.split()
                statement = ""
                if parts[0] != "-":
                    continue
                if section == "COMPONENTS":
                    match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(parts))
                    if not match:
                        fail(f"unplaced or unread component {parts[1]}")
                    components[parts[1]] = (parts[2], int(match.group(1)), int(match.group(2)), match.group(3))
                else:
                    pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(parts).split("+")[0])
                    nets[parts[1]] = pins
    if units is None or not components:
        fail(f"{name}: no units or no components read")
    return units, components, nets


def ring_chain(nets, components, port):
    """Flops of the scan chain that starts at port, in order"""
    net_of = {}
    loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of.setdefault(inst, {})[pin] = net
            loads.setdefault(net, []).append((inst, pin))
    net = net_of.get("PIN", {}).get(port)
    if net is None:
        fail(f"no net on port {port}")
    chain = []
    while net is not None and len(chain) < len(components):
        scan = [inst for inst, pin in loads.get(net, []) if pin == "SI"]
        through = [inst for inst, pin in loads.get(net, [])
                   if pin == "A" and inst in components and re.match(r"(BUF|HB|INV)", components[inst][0])]
        if scan:
            chain.append(scan[0])
            net = net_of[scan[0]].get("QN")
        elif through:
            net = net_of[through[0]].get("Y")
        else:
            break
    if not chain:
        fail(f"no scan flop behind port {port}")
    return chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--ring-port", default="scan_in[15]")
    parser.add_argument("--used", help="ECO file whose spare cells are marked used")
    parser.add_argument("--list", help="reStructuredText list of the groups to write")
    parser.add_argument("--run", default="", help="run named in the list's heading")
    arguments = parser.parse_args()

    sizes = lef_sizes(arguments.lef)
    units, components, nets = read_def(arguments.def_file)

    groups = {}
    logic = []
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            fail(f"{name}: master {master} not in the LEF files")
        width, height = sizes[master]
        centre = (x / units + width / 2, y / units + height / 2)
        match = re.match(re.escape(arguments.prefix) + r"(\d+)_(\w+)$", name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((match.group(2), name, master, centre, width * height))
        elif not PHYSICAL.match(master) and height < 1.0:
            logic.append((name, centre))
    if not groups:
        fail(f"no instance named {arguments.prefix}*")

    centres = {}
    for index, cells in groups.items():
        xs = [cell[3][0] for cell in cells]
        ys = [cell[3][1] for cell in cells]
        centres[index] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)

    used = set()
    if arguments.used:
        with open(arguments.used) as eco:
            used = set(re.findall(re.escape(arguments.prefix) + r"\d+_\w+", eco.read()))

    points = numpy.array([centre for _, centre in logic])
    group_points = numpy.array([centres[index] for index in sorted(centres)])
    nearest = numpy.full(len(points), numpy.inf)
    for point in group_points:
        nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - point[0], points[:, 1] - point[1]))
    worst = int(numpy.argmax(nearest))

    chain = ring_chain(nets, components, arguments.ring_port)
    ring = [centre for name, centre in logic if name in set(chain)]
    ring_distance = max((min(math.hypot(x - gx, y - gy) for gx, gy in group_points) for x, y in ring), default=float("nan"))

    cell_count = sum(len(cells) for cells in groups.values())
    area = sum(cell[4] for cells in groups.values() for cell in cells)
    print(f"groups           {len(groups)}")
    print(f"spare_cells      {cell_count}")
    print(f"spare_area_um2   {area:.1f}")
    print(f"logic_cells      {len(logic)}")
    print(f"reach_worst_um   {nearest[worst]:.1f} ({logic[worst][0]})")
    print(f"reach_p95_um     {numpy.percentile(nearest, 95):.1f}")
    print(f"reach_median_um  {numpy.median(nearest):.1f}")
    print(f"ring_flops       {len(ring)}")
    print(f"ring_worst_um    {ring_distance:.1f}")
    cells = {cell[1] for group in groups.values() for cell in group}
    used &= cells
    if arguments.used:
        print(f"used_cells       {len(used)}")

    if arguments.list:
        roles = [role for role, *_ in sorted(groups[min(groups)])]
        with open(arguments.list, "w") as out:
            rule = ".. " + "-" * 76
            out.write(f"{rule}\n.. spare_groups.rst : spare cell groups of the rxd layout\n{rule}\n\n")
            title = "Spare cell groups"
            out.write(f"{'=' * len(title)}\n{title}\n{'=' * len(title)}\n\n")
            out.write(f".. Generated by scripts/spare_groups.py from the layout of run\n"
                      f".. {arguments.run}. Do not edit.\n\n")
            out.write(f"Each group holds the cells below, named ``{arguments.prefix}NNN_ROLE``, side by side\n"
                      f"in one row from the west end of the group. The centre of a group is given\n"
                      f"in um from the die's origin.\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - Role\n     - Cell\n")
            for role, name, master, *_ in sorted(groups[min(groups)], key=lambda cell: cell[3][0]):
                out.write(f"   * - {role}\n     - {master}\n")
            out.write("\nThe groups and their centres follow, with the cells that the patch uses.\n\n")
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            out.write("   * - Group\n     - x (um)\n     - y (um)\n     - Used cells\n")
            for index in sorted(groups):
                x, y = centres[index]
                taken = sorted(cell[0] for cell in groups[index] if cell[1] in used)
                out.write(f"   * - {arguments.prefix}{index:03d}\n     - {x:.2f}\n     - {y:.2f}\n"
                          f"     - {', '.join(taken) if taken else '-'}\n")

    status = 0
    if nearest[worst] > arguments.reach:
        print(f"FAIL {logic[worst][0]} lies {nearest[worst]:.1f} um from the nearest group, over {arguments.reach} um")
        status = 1
    else:
        print(f"PASS every logic cell within {arguments.reach} um of a group")
    return status


if __name__ == "__main__":
    sys.exit(main())

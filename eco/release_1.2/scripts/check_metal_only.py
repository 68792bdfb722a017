#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_metal_only.py : release layout differs from its base in metal only
# ----------------------------------------------------------------------------

# $PYTHON_EXE scripts/check_metal_only.py BASE.def RELEASE.def BASE.gds RELEASE.gds REPORTS
#
# The GDS layers at and above M1 are those that the kit's technology LEF
# stacks from its first routing layer up, found by name in the KLayout layer
# map. Every other layer in either file is compared by XOR.

import math
import os
import re
import sys
import time
from collections import Counter, defaultdict
from itertools import islice

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = KIT + "/lef/asap7_tech_1x_201209.lef"
LAYER_MAP = KIT + "/KLayout/asap7.lyp"
THREADS = 4

SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
            "BLOCKAGES", "FILLS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES", "SLOTS"}
COMPARED = {"VERSION", "DESIGN", "UNITS", "DIEAREA", "ROW"}
NOT_COMPARED = {"DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def read_lef(path):
    layers, vias = [], {}
    block = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if block is None and words[0] == "LAYER" and not line[0].isspace():
                block = ("layer", words[1])
            elif block is None and words[0] == "VIA" and not line[0].isspace():
                block = ("via", words[1])
                vias[words[1]] = []
            elif block and words[:2] == ["END", block[1]]:
                block = None
            elif block and block[0] == "layer" and words[0] == "TYPE" and (not layers or layers[-1][0] != block[1]):
                layers.append((block[1], words[1]))
            elif block and block[0] == "via" and words[0] == "LAYER":
                vias[block[1]].append(words[1])
    if not any(kind == "ROUTING" for _, kind in layers):
        raise Unreadable(f"{path} has no routing layer")
    return layers, vias


def metal_layers(lef_layers):
    names = [name for name, _ in lef_layers]
    first = next(index for index, (_, kind) in enumerate(lef_layers) if kind == "ROUTING")
    return set(names[first:]), {name for name, kind in lef_layers if kind == "CUT"}


def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    entries = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)\s*([^<]*)</name>", block)
        if source:
            key = (int(source.group(1)), int(source.group(2)))
            entries[key] = (name.group(1), name.group(2).strip()) if name else ("", "")
    if not entries:
        raise Unreadable(f"{path} has no layers")
    return entries


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def statements(path):
    section, declared, found, words = None, 0, 0, []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if ended:
                raise Unreadable(f"{path}:{number}: text after END DESIGN")
            if not words and tokens[0] == "END":
                if section and tokens[1:] == [section]:
                    if declared is not None and found != declared:
                        raise Unreadable(f"{path}: {section} declares {declared} and holds {found}")
                    section = None
                elif section is None and tokens[1:] == ["DESIGN"]:
                    ended = True
                else:
                    raise Unreadable(f"{path}:{number}: unexpected {line.strip()}")
                continue
            if not words and section is None and tokens[0] in SECTIONS:
                if len(tokens) == 3 and tokens[2] == ";":
                    declared = int(tokens[1])
                elif len(tokens) == 1:
                    declared = None
                else:
                    raise Unreadable(f"{path}:{number}: unreadable section header")
                section, found = tokens[0], 0
                continue
            while ";" in tokens:
                cut = tokens.index(";")
                words.extend(tokens[:cut])
                tokens = tokens[cut + 1:]
                if not words:
                    raise Unreadable(f"{path}:{number}: empty statement")
                found += 1
                yield section, words, number
                words = []
            words.extend(tokens)
    if section or words or not ended:
        raise Unreadable(f"{path}: ends inside {section or 'a statement'} or before END DESIGN")


def read_def(path):
    design = {"header": {}, "rows": Counter(), "pins": {}, "components": {}, "special": {},
              "nets": {}, "vias": {}, "skipped": set()}
    for section, words, number in statements(path):
        where = f"{path}:{number}"
        if section is None:
            keyword = words[0]
            if keyword == "ROW":
                design["rows"][" ".join(words)] += 1
            elif keyword in COMPARED:
                design["header"][keyword] = " ".join(words)
            elif keyword in NOT_COMPARED:
                design["skipped"].add(keyword)
            else:
                raise Unreadable(f"{where}: unknown statement {keyword}")
            continue
        if section not in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"):
            design["skipped"].add(section)
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{where}: {section} statement without '- name'")
        name = words[1]
        if section == "COMPONENTS":
            record = component(words, where)
            table = design["components"]
        elif section == "PINS":
            record = " ".join(words)
            table = design["pins"]
        elif section == "SPECIALNETS":
            record = tuple(sorted(" ".join(words).split(" NEW ")))
            table = design["special"]
        elif section == "NETS":
            record = net(words, where)
            table = design["nets"]
        else:
            record = via_layers(words)
            table = design["vias"]
            design["skipped"].add("VIAS")
        if name in table:
            raise Unreadable(f"{where}: {section} repeats {name}")
        table[name] = record
    for keyword in ("DESIGN", "UNITS", "DIEAREA"):
        if keyword not in design["header"]:
            raise Unreadable(f"{path}: no {keyword}")
    design["units"] = float(design["header"]["UNITS"].split()[-1])
    return design


def component(words, where):
    if len(words) < 3:
        raise Unreadable(f"{where}: component without master")
    master, status, place = words[2], None, None
    for index, word in enumerate(words[1:], 1):
        if words[index - 1] != "+":
            continue
        if word in ("PLACED", "FIXED", "COVER"):
            if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                raise Unreadable(f"{where}: unreadable placement of {words[1]}")
            status, place = word, (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        elif word == "UNPLACED":
            status = word
    if status is None:
        raise Unreadable(f"{where}: {words[1]} has no placement status")
    return master, status, place


def net(words, where):
    connections, index = [], 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        connections.append(" ".join(words[index + 1:index + 3]))
        index = close + 1
    if index < len(words) and words[index] != "+":
        raise Unreadable(f"{where}: unreadable connections of {words[1]}")
    wiring, attributes = [], []
    for option in " ".join(words[index:]).split(" + "):
        option = option.lstrip("+ ")
        if option:
            (wiring if option.split()[0] in WIRING else attributes).append(option)
    return tuple(sorted(connections)), " + ".join(wiring), " + ".join(attributes)


def via_layers(words):
    text = " ".join(words)
    listed = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if listed:
        return list(listed.groups())
    return sorted(set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)))


# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

# A net's wiring as a list of segments, vias and patches, so that two
# listings of the same wires in another order compare equal.
def wire_elements(wiring, vias, cuts, where):
    elements = []
    for option in wiring.split(" + ") if wiring else []:
        status, paths = option.split(None, 1)
        for path in paths.split(" NEW "):
            elements.extend(path_elements(status, path.split(), vias, cuts, where))
    return elements


def path_elements(status, words, vias, cuts, where):
    layer, index, style, mask = words[0], 1, "", ""
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
        step = 1 if words[index] == "TAPER" else 2
        style += " " + " ".join(words[index:index + step])
        index += step
    elements, previous, virtual = [], None, False
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
            y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
            point = (x, y, " ".join(words[index + 3:close]))
            if previous is not None and not virtual:
                ends = sorted([previous, point])
                elements.append(("W", layer, f"{status}{style} {mask}{ends}", math.dist(ends[0][:2], ends[1][:2])))
            previous, virtual, mask = point, False, ""
            index = close + 1
        elif word == "MASK":
            mask = f"MASK {words[index + 1]} "
            index += 2
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        elif word == "RECT":
            elements.append(("R", layer, f"{status} {mask}{previous[:2]} {words[index + 2:index + 6]}", 0))
            index += 7
            mask = ""
        elif previous is None:
            raise Unreadable(f"{where}: via {word} ahead of any point")
        else:
            layers = vias.get(word)
            if not layers:
                raise Unreadable(f"{where}: unknown via {word}")
            orient = ""
            if index + 1 < len(words) and words[index + 1] in ORIENTATIONS:
                orient = " " + words[index + 1]
                index += 1
            cut = [name for name in layers if name in cuts]
            metals = [name for name in layers if name not in cuts and name != layer]
            if len(cut) != 1 or len(metals) != 1:
                raise Unreadable(f"{where}: via {word} does not join {layer} to one other layer")
            elements.append(("V", cut[0], f"{status} {word}{orient} {mask}{previous[:2]}", 1))
            layer, mask = metals[0], ""
            index += 1
    return elements


def by_layer(elements, units):
    totals = defaultdict(float)
    for kind, layer, _, size in elements:
        if kind == "W":
            totals[layer] += size / units
        elif kind == "V":
            totals[layer] += 1
    return totals


def layer_figures(totals, order, cuts):
    return "  ".join(f"{layer} {figure(totals[layer], layer in cuts)}" for layer in order if totals.get(layer))


def figure(value, count):
    return f"{value:.0f}" if count else f"{value:.3f}"


# ----------------------------------------------------------------------------
# DEF comparison
# ----------------------------------------------------------------------------

def compare_header(base, release, lines):
    for keyword in sorted(set(base["header"]) | set(release["header"])):
        if base["header"].get(keyword) != release["header"].get(keyword):
            lines.append(f"{keyword}  base: {base['header'].get(keyword)}  release: {release['header'].get(keyword)}")
    for row in sorted((base["rows"] - release["rows"]).elements()):
        lines.append(f"row only in base: {row}")
    for row in sorted((release["rows"] - base["rows"]).elements()):
        lines.append(f"row only in release: {row}")
    for pin in sorted(set(base["pins"]) | set(release["pins"])):
        if base["pins"].get(pin) != release["pins"].get(pin):
            lines.append(f"pin {pin}  base: {base['pins'].get(pin)}  release: {release['pins'].get(pin)}")


def placement(record):
    master, status, place = record
    return f"{master} {status}" + (f" ( {place[0]} {place[1]} ) {place[2]}" if place else "")


def compare_components(base, release, lines):
    for name in sorted(set(base) | set(release)):
        old, new = base.get(name), release.get(name)
        if old is None:
            lines.append(f"{name}  added  {placement(new)}")
        elif new is None:
            lines.append(f"{name}  removed  {placement(old)}")
        elif old != new:
            changed = [label for label, before, after in
                       (("master", old[0], new[0]), ("status", old[1], new[1]),
                        ("location", old[2] and old[2][:2], new[2] and new[2][:2]),
                        ("orientation", old[2] and old[2][2], new[2] and new[2][2])) if before != after]
            lines.append(f"{name}  {','.join(changed)}  {placement(old)}  ->  {placement(new)}")


def compare_nets(base, release, lef_vias, cuts, order):
    units = base["units"]
    added, removed = Counter(), Counter()
    connection_lines, wiring_lines, attribute_lines = [], [], []
    for name in sorted(set(base["nets"]) | set(release["nets"])):
        old = base["nets"].get(name, ((), "", ""))
        new = release["nets"].get(name, ((), "", ""))
        tag = "" if name in base["nets"] and name in release["nets"] else \
            "  (net only in release)" if name in release["nets"] else "  (net only in base)"
        if old[0] != new[0]:
            gained = sorted(set(new[0]) - set(old[0]))
            lost = sorted(set(old[0]) - set(new[0]))
            connection_lines.append(f"{name}{tag}  added: {', '.join(gained) or '-'}  "
                                    f"removed: {', '.join(lost) or '-'}")
        if old[2] != new[2]:
            attribute_lines.append(f"{name}{tag}  base: {old[2] or '-'}  release: {new[2] or '-'}")
        if old[1] == new[1]:
            continue
        before = Counter(wire_elements(old[1], {**lef_vias, **base["vias"]}, cuts, f"base net {name}"))
        after = Counter(wire_elements(new[1], {**lef_vias, **release["vias"]}, cuts, f"release net {name}"))
        if before == after:
            continue
        added.update(by_layer((after - before).elements(), units))
        removed.update(by_layer((before - after).elements(), units))
        old_figures = layer_figures(by_layer(before.elements(), units), order, cuts) or "-"
        new_figures = layer_figures(by_layer(after.elements(), units), order, cuts) or "-"
        wiring_lines.append(f"{name}{tag}\n    base     {old_figures}\n    release  {new_figures}")
    return connection_lines, wiring_lines, attribute_lines, added, removed


# ----------------------------------------------------------------------------
# GDS comparison
# ----------------------------------------------------------------------------

def compare_gds(base_path, release_path, layer_map, metals, lines):
    above = {key[0] for key, (name, _) in layer_map.items() if name in metals}
    if not above:
        raise Unreadable(f"{LAYER_MAP} names no layer of {sorted(metals)}")
    layouts = []
    for path in (base_path, release_path):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path} has {len(tops)} top cells")
        layouts.append(layout)
    base, release = layouts
    failed = []
    if base.top_cell().name != release.top_cell().name:
        lines.append(f"top cell  base: {base.top_cell().name}  release: {release.top_cell().name}")
        failed.append("top cell name")

    present = [{(info.layer, info.datatype): index for index, info in
                ((index, layout.get_info(index)) for index in layout.layer_indexes())} for layout in layouts]
    compared = sorted(key for key in set(present[0]) | set(present[1]) if key[0] not in above)
    store = db.DeepShapeStore()
    store.threads = THREADS
    for key in compared:
        label = f"{key[0]}/{key[1]} {' '.join(layer_map.get(key, ('not in map', ''))).strip()}"
        if key not in present[0] or key not in present[1]:
            lines.append(f"{label:<28} only in {'base' if key in present[0] else 'release'}")
            failed.append(label)
            continue
        regions = [db.Region(layout.top_cell().begin_shapes_rec(found[key]), store)
                   for layout, found in zip(layouts, present)]
        difference = regions[0] ^ regions[1]
        count = difference.count()
        lines.append(f"{label:<28} {count} polygons")
        for polygon in islice(difference.each(), 10):
            box = polygon.bbox().to_dtype(base.dbu)
            lines.append(f"    at ({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um")
        if count:
            failed.append(f"{label} {count}")
    return compared, failed


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def write(folder, name, title, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(f"# {title}\n")
        handle.writelines(line + "\n" for line in lines)


def check(base_def, release_def, base_gds, release_gds, folder):
    summary, failed = [], False

    def verdict(good, key, text):
        nonlocal failed
        failed |= not good
        summary.append(f"{'PASS' if good else 'FAIL'} {key}: {text}")

    lef_layers, vias = read_lef(TECH_LEF)
    metals, cuts = metal_layers(lef_layers)
    order = [name for name, _ in lef_layers if name in metals]

    # DEF
    started = time.time()
    base, release = read_def(base_def), read_def(release_def)
    lines = []
    compare_header(base, release, lines)
    write(folder, "floorplan.txt", "Design, units, die area, rows and pins that differ", lines)
    verdict(not lines, "floorplan", f"{len(lines)} differences in design, die area, {sum(base['rows'].values())} rows "
            f"and {len(base['pins'])} pins")

    lines = []
    compare_components(base["components"], release["components"], lines)
    write(folder, "components.txt", "Components that differ: name, what changed, base -> release", lines)
    first = f" ({lines[0].split('  ')[0]}: {lines[0].split('  ')[1]})" if lines else ""
    verdict(not lines, "components", f"{len(lines)} of {len(base['components'])} differ in master, location, "
            f"orientation or status, or were added or removed{first}")

    lines = [f"{name}  differs" if name in base["special"] and name in release["special"] else
             f"{name}  only in {'base' if name in base['special'] else 'release'}"
             for name in sorted(set(base["special"]) | set(release["special"]))
             if base["special"].get(name) != release["special"].get(name)]
    write(folder, "special_nets.txt", "Special nets that differ", lines)
    verdict(not lines, "special nets", f"{len(lines)} of {', '.join(sorted(base['special']))} differ")

    connections, wiring, attributes, added, removed = compare_nets(base, release, vias, cuts, order)
    write(folder, "nets.txt", "Nets whose connections differ", connections + ["", "# Nets whose wiring differs: "
          "routed length (um) by metal layer and vias by cut layer"] + wiring + ["", "# Nets whose other "
          "attributes differ"] + attributes)
    totals = [f"{'layer':<6} {'added':>12} {'removed':>12}"] + \
             [f"{layer:<6} {figure(added[layer], layer in cuts):>12} {figure(removed[layer], layer in cuts):>12}"
              for layer in order if added[layer] or removed[layer]]
    write(folder, "wire_totals.txt", "Wire (um) and vias added and removed, by layer", totals)
    summary.append(f"INFO nets: {len(connections)} with other connections, {len(wiring)} with other wiring, "
                   f"{len(attributes)} with other attributes, of {len(base['nets'])} in base and "
                   f"{len(release['nets'])} in release")
    summary.extend("     " + line for line in totals if len(totals) > 1)
    summary.append(f"INFO not compared: DEF {', '.join(sorted(base['skipped'] | release['skipped']))}")
    def_seconds = time.time() - started

    # GDS
    started = time.time()
    lines = []
    compared, wrong = compare_gds(base_gds, release_gds, read_layer_map(LAYER_MAP), metals, lines)
    write(folder, "gds_xor.txt", f"XOR of {len(compared)} layers outside M1 and above ({', '.join(order)})", lines)
    verdict(not wrong, "gds", f"{len(compared)} layers outside M1 and above compared by XOR"
            f"{', differ: ' + ', '.join(wrong) if wrong else ', all equal'}")
    gds_seconds = time.time() - started

    summary.append(f"INFO time: DEF {def_seconds:.0f} s, GDS {gds_seconds:.0f} s")
    verdict(not failed, "metal-only", f"{release_def} and {release_gds} against {base_def} and {base_gds}")
    return summary, failed


def main():
    if len(sys.argv) != 6:
        print("FAIL metal-only: usage check_metal_only.py BASE.def RELEASE.def BASE.gds RELEASE.gds REPORTS")
        return 1
    folder = sys.argv[5]
    try:
        os.makedirs(folder, exist_ok=True)
        summary, failed = check(*sys.argv[1:5], folder)
    except Exception as error:
        print(f"FAIL metal-only: cannot complete the check: {type(error).__name__}: {error}")
        return 1
    write(folder, "summary.txt", "Metal-only check", summary)
    print("\n".join(summary))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# perturb_layout.py : layout copies with one placement or wiring change
# ----------------------------------------------------------------------------

# $PYTHON_EXE scripts/perturb_layout.py move-def|master-def|move-gds|rewire-def INPUT OUTPUT

# Prints one line naming what was changed.

import re
import sys

import klayout.db as db

# ASAP7 placement site width
SITE_UM = 0.054

SPECIAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")
COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+)( .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;\s*)$")
DRIVE = re.compile(r"^(.+x)(p?\d+)(_ASAP7_75t_\w+)$")


def logic_cells(lines):
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside:
            match = COMPONENT.match(line)
            if match and not SPECIAL.match(match.group(3)):
                yield number, match


def move_def(lines):
    step = next(int(line.split()[-3]) for line in lines if line.startswith("ROW "))
    number, match = next(logic_cells(lines))
    x = int(match.group(5))
    lines[number] = f"{match.group(1)}{match.group(2)} {match.group(3)}{match.group(4)}{x + step} " \
                    f"{match.group(6)}{match.group(7)}"
    return f"moved {match.group(2)} ({match.group(3)}) from x {x} to {x + step}"


def drive(master):
    strength = DRIVE.match(master).group(2)
    return float("0." + strength[1:]) if strength.startswith("p") else float(strength)


def master_def(lines):
    masters = {match.group(3) for _, match in logic_cells(lines)}
    for number, match in logic_cells(lines):
        family = DRIVE.match(match.group(3))
        if not family:
            continue
        others = sorted((name for name in masters if name != match.group(3) and DRIVE.match(name)
                         and DRIVE.match(name).group(1, 3) == family.group(1, 3)),
                        key=lambda name: abs(drive(name) - drive(match.group(3))))
        if others:
            lines[number] = lines[number].replace(f" {match.group(3)} ", f" {others[0]} ", 1)
            return f"changed {match.group(2)} from {match.group(3)} to {others[0]}"
    raise SystemExit("no cell has another drive strength in use")


def rewire_def(lines):
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    heads = [number for number in range(start, len(lines)) if lines[number].startswith("    - ")]
    for first, second in zip(heads, heads[1:]):
        sinks = re.findall(r"\( (\S+) (\S+) \)", lines[first])
        segment = next((number for number in range(first + 1, second)
                        if re.match(r"\s+NEW M\d \( \S+ \S+ \) \( \S+ \S+ \)\s*$", lines[number])), None)
        if len(sinks) >= 3 and sinks[-1][0] != "PIN" and segment:
            break
    else:
        raise SystemExit("no net with three pins and a wire segment")
    target = next(number for number in heads if number > first and "USE SIGNAL" in lines[number]
                  and lines[number].count("( ") >= 2)
    moved = f"( {sinks[-1][0]} {sinks[-1][1]} )"
    source_name, target_name = lines[first].split()[1], lines[target].split()[1]
    cut = lines[segment].strip()
    lines[first] = lines[first].replace(" " + moved, "", 1)
    lines[target] = lines[target].replace(" + USE", f" {moved} + USE", 1)
    lines[segment] = ""
    return f"moved {moved} from {source_name} to {target_name}, removed '{cut}' of {source_name}"


def move_gds(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    step = round(SITE_UM / layout.dbu)
    instance = next((instance for instance in top.each_inst()
                     if instance.cell.name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))
                     and not SPECIAL.match(instance.cell.name)), None)
    if instance is None:
        raise SystemExit("no cell instance in the top cell")
    before = instance.trans
    instance.transform(db.Trans(db.Vector(step, 0)))
    layout.write(target)
    return f"moved an instance of {instance.cell.name} from {before} to {instance.trans} (dbu {layout.dbu})"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("move-def", "master-def", "move-gds", "rewire-def"):
        raise SystemExit("usage: perturb_layout.py move-def|master-def|move-gds|rewire-def INPUT OUTPUT")
    mode, source, target = sys.argv[1:]
    if mode == "move-gds":
        print(move_gds(source, target))
        return
    with open(source) as handle:
        lines = handle.readlines()
    change = {"move-def": move_def, "master-def": master_def, "rewire-def": rewire_def}[mode](lines)
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(change)


if __name__ == "__main__":
    main()

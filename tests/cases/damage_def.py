#!/usr/bin/env python3
import re
import sys

DAMAGES = ("pin-side", "macro-flip", "keep-out", "scan-chain", "utilization", "outline")
MACRO = re.compile(r"^\s*-\s+\S+\s+fakeregfile_\w+\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;")
CELL = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\w+_ASAP7_75t_\w+)(\s.*\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLIP = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "W": "FW", "FW": "W", "E": "FE", "FE": "E"}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in DAMAGES:
        sys.exit(f"usage: damage_def.py {{{'|'.join(DAMAGES)}}} IN.def OUT.def")
    damage, source, target = sys.argv[1:]
    try:
        with open(source) as handle:
            lines = handle.readlines()
    except OSError as error:
        sys.exit(f"damage_def.py: {error}")

    done = False
    section = None
    die = None
    macro = None
    output = []
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if words[:1] == ["DIEAREA"]:
            die = [int(value) for value in re.findall(r"-?\d+", line)]
            if damage == "outline":
                line = line.replace(f" {die[3]} )", f" {die[3] + die[3] // 10} )", 1)
                done = True

        if section == "COMPONENTS" and not done:
            found = MACRO.match(line)
            if found and damage == "macro-flip":
                orientation = found.group(3)
                line = line[:found.start(3)] + FLIP[orientation] + line[found.end(3):]
                done = True
            elif found and macro is None:
                macro = (int(found.group(1)), int(found.group(2)))
            cell = CELL.match(line.rstrip("\n"))
            if cell and not PHYSICAL.match(cell.group(4)):
                if damage == "keep-out" and macro is not None:
                    parts = list(cell.groups())
                    parts[5] = str(macro[0] - 1000)
                    parts[7] = str(macro[1])
                    line = "".join(parts) + "\n"
                    done = True
                elif damage == "utilization":
                    parts = list(cell.groups())
                    parts[1] += "_copy"
                    output.append("".join(parts) + "\n")

        if section == "PINS" and damage == "pin-side" and not done and die is not None:
            if re.match(r"^\s*-\s+req_valid\s", line):
                for follower in range(index, min(index + 12, len(lines))):
                    placed = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[follower])
                    if placed:
                        mirrored = die[1] + die[3] - int(placed.group(3))
                        lines[follower] = lines[follower][:placed.start(3)] + str(mirrored) + lines[follower][placed.end(3):]
                        done = True
                        break
                line = lines[index]

        if section == "NETS" and damage == "scan-chain" and not done:
            cut = re.sub(r"\(\s*\S+\s+SI\s*\)", "", line, count=1)
            if cut != line:
                line = cut
                done = True

        output.append(line)

    if damage == "utilization":
        done = any(line.split()[1:2] and line.split()[1].endswith("_copy") for line in output if line.lstrip().startswith("- "))
    if not done:
        sys.exit(f"damage_def.py: no place found for the damage {damage} in {source}")
    with open(target, "w") as handle:
        handle.writelines(output)


if __name__ == "__main__":
    main()

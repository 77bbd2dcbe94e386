#!/usr/bin/env python3
"""Digest of a layout's base layers, written from a final DEF or checked against one."""
import argparse
import hashlib
import sys

TITLE = "base-layer digest"
HASHED = ("design", "units", "die_area", "instances")
SHOWN = 10


class Unreadable(Exception):
    pass


def read_def(path):
    header = {}
    instances = {}
    declared = None
    entry = []
    in_components = False
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not in_components:
                if words[0] == "DESIGN":
                    header["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header["units"] = words[3]
                elif words[0] == "DIEAREA":
                    header["die_area"] = " ".join(word for word in words[1:] if word not in ("(", ")", ";"))
                elif words[0] == "COMPONENTS":
                    if len(words) < 2 or not words[1].isdigit():
                        raise Unreadable(f"{path}:{number}: cannot read the component count")
                    declared = int(words[1])
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            entry.extend(words)
            if entry[-1] != ";":
                continue
            name, line_text = component(entry, path, number)
            if name in instances:
                raise Unreadable(f"{path}:{number}: component {name} appears twice")
            instances[name] = line_text
            entry = []
        else:
            raise Unreadable(f"{path}: no COMPONENTS section, or it does not end")

    missing = [key for key in ("design", "units", "die_area") if key not in header]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)} ahead of the components")
    if declared != len(instances):
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and the section holds {len(instances)}")
    header["instances"] = str(len(instances))
    return header, instances


def component(words, path, number):
    if len(words) < 4 or words[0] != "-":
        raise Unreadable(f"{path}:{number}: cannot read component '{' '.join(words)}'")
    name, master = words[1], words[2]
    location = "unplaced"
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: cannot read the location of {name}")
            location = f"{x} {y} {orientation}"
    return name, f"{name} {master} {location}"


# The tools' versions stay out of the sha256, so that a tool update that leaves every cell where it was
# still matches and one that moves a cell does not.
def digest_of(header, instances):
    lines = [f"{key} {header[key]}" for key in HASHED]
    lines += [instances[name] for name in sorted(instances)]
    sha = hashlib.sha256()
    for line in lines:
        sha.update(line.encode() + b"\n")
    return sha.hexdigest()


def parse_versions(items, required):
    versions = {}
    for item in items:
        role, _, text = item.partition("=")
        if not role:
            raise Unreadable(f"cannot read the version '{item}'")
        if not text.strip():
            if required:
                raise Unreadable(f"no {role} version given")
            print(f"note: no {role} version given")
            continue
        versions[role] = " ".join(text.split())
    return versions


def write(args):
    versions = parse_versions(args.version, True)
    if not versions:
        raise Unreadable("the digest needs the tools' versions (--version ROLE=TEXT)")
    header, instances = read_def(args.def_file)
    sha = digest_of(header, instances)
    with open(args.out, "w") as stream:
        stream.write(f"{TITLE}\n")
        stream.write("generator scripts/base_digest.py (make base-digest), from the final DEF\n")
        for key in HASHED:
            stream.write(f"{key} {header[key]}\n")
        for role in sorted(versions):
            stream.write(f"version {role} {versions[role]}\n")
        stream.write(f"sha256 {sha}\n\n")
        for name in sorted(instances):
            stream.write(instances[name] + "\n")
    print(f"base_digest: {header['instances']} instances of {header['design']}, die area {header['die_area']}, "
          f"sha256 {sha} in {args.out}")
    return 0


def read_digest(path):
    header = {}
    versions = {}
    instances = {}
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read the digest {path}: {error.strerror}")
    with stream:
        if stream.readline().strip() != TITLE:
            raise Unreadable(f"{path} is not a {TITLE}")
        for line in stream:
            if not line.strip():
                break
            key, _, value = line.strip().partition(" ")
            if key == "version":
                role, _, text = value.partition(" ")
                versions[role] = text
            else:
                header[key] = value
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) not in (3, 5):
                raise Unreadable(f"{path}: instance line {number} reads '{line.strip()}'")
            instances[words[0]] = " ".join(words)

    missing = [key for key in HASHED + ("sha256",) if key not in header]
    if missing:
        raise Unreadable(f"{path}: the header has no {', '.join(missing)}")
    if header["instances"] != str(len(instances)):
        raise Unreadable(f"{path}: the header gives {header['instances']} instances and the file lists {len(instances)}")
    if digest_of(header, instances) != header["sha256"]:
        raise Unreadable(f"{path}: its lines do not give its own sha256, so the file was changed by hand")
    return header, versions, instances


def check(args):
    versions = parse_versions(args.version, False)
    expected, recorded, listed = read_digest(args.digest)
    header, instances = read_def(args.def_file)
    sha = digest_of(header, instances)

    for role in sorted(set(versions) & set(recorded)):
        if versions[role] != recorded[role]:
            print(f"note: {role} version {versions[role]} against {recorded[role]} in the digest")
    if sha == expected["sha256"]:
        print(f"PASS base_digest: {header['instances']} instances of {header['design']} match {args.digest} "
              f"(sha256 {sha})")
        return 0

    for key in ("design", "units", "die_area"):
        if header[key] != expected[key]:
            print(f"  {key}: digest {expected[key]}, layout {header[key]}")
    differing = sorted(name for name in set(listed) | set(instances) if listed.get(name) != instances.get(name))
    changed = sum(1 for name in differing if name in listed and name in instances)
    count = f"{len(differing)} instance{'s differ' if len(differing) != 1 else ' differs'}"
    print(f"FAIL base_digest: {args.def_file} does not match {args.digest}: {count} ({changed} changed, "
          f"{len(set(listed) - set(instances))} missing, {len(set(instances) - set(listed))} added)")
    for name in differing[:SHOWN]:
        print(f"  {name}: digest {field(listed, name)}, layout {field(instances, name)}")
    if len(differing) > SHOWN:
        print(f"  and {len(differing) - SHOWN} more")
    return 1


def field(instances, name):
    return " ".join(instances[name].split()[1:]) if name in instances else "absent"


def main():
    parser = argparse.ArgumentParser(description="digest of a layout's base layers")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--def", dest="def_file", required=True)
    writer.add_argument("--out", required=True)
    writer.add_argument("--version", action="append", default=[], metavar="ROLE=TEXT")
    checker = commands.add_parser("check")
    checker.add_argument("--def", dest="def_file", required=True)
    checker.add_argument("--digest", required=True)
    checker.add_argument("--version", action="append", default=[], metavar="ROLE=TEXT")
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else check(args)
    except Unreadable as error:
        print(f"FAIL base_digest: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())

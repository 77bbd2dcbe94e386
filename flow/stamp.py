#!/usr/bin/env python3
"""Stage stamps by content: a stage reruns only when its key changes.

The key hashes the key of the stage before, the stage's input files and its settings.
"""
import argparse
import hashlib
import pathlib
import sys


def stage_key(after, files, settings):
    digest = hashlib.sha256()
    for name in after:
        path = pathlib.Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp: {name} is missing, so the stage before has not run")
        digest.update(path.read_bytes())
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            raise SystemExit(f"stamp: input {name} is missing")
        digest.update(name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    for setting in settings:
        digest.update(setting.encode() + b"\0")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("stamp")
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args()

    key = stage_key(args.after, args.files, args.settings)
    stamp = pathlib.Path(args.stamp)
    if args.action == "check":
        missing = [name for name in args.outputs if not pathlib.Path(name).is_file()]
        current = stamp.is_file() and stamp.read_text().strip() == key
        sys.exit(0 if current and not missing else 1)
    for name in args.outputs:
        if not pathlib.Path(name).is_file():
            raise SystemExit(f"stamp: the stage did not write {name}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Give every tracked file the date at which its present content first appeared.

Make and the flow decide what to rebuild from file dates, and a fresh checkout
dates every file now. This script keeps a record of each tracked file's hash
and date under build/, puts the recorded date back on a file whose content is
unchanged, and records a new date for one that has changed. A stage therefore
reruns when the content of its inputs changes, not when they are checked out
again.
"""

import argparse
import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    result = subprocess.run(["git", "ls-files", "-z"], cwd=root, capture_output=True, check=True)
    return [name for name in result.stdout.decode().split("\0") if name]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", default="build/content_dates.json")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    record_path = os.path.join(args.root, args.record)
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except FileNotFoundError:
        record = {}
    except (OSError, ValueError) as error:
        print(f"content_dates: cannot read {record_path}: {error}", file=sys.stderr)
        return 1

    restored = changed = 0
    for name in tracked_files(args.root):
        path = os.path.join(args.root, name)
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        content = digest(path)
        known = record.get(name)
        if known and known[0] == content:
            if os.stat(path).st_mtime != known[1]:
                os.utime(path, (known[1], known[1]))
                restored += 1
        else:
            # new content keeps the date that the edit or the checkout gave it
            record[name] = [content, os.stat(path).st_mtime]
            changed += 1

    os.makedirs(os.path.dirname(record_path), exist_ok=True)
    temporary = record_path + ".new"
    with open(temporary, "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(temporary, record_path)
    print(f"content_dates: {restored} dates restored, {changed} files with new content")
    return 0


if __name__ == "__main__":
    sys.exit(main())

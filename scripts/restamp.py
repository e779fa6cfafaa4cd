#!/usr/bin/env python3
"""Give each tracked file back the date it had when its content was recorded."""

import hashlib
import json
import os
import subprocess
import sys


def tracked_files(root):
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True,
                             capture_output=True).stdout
    return [name for name in listing.decode().split("\0") if name]


def content_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# A new checkout dates every file now, which makes every stage in build/ look
# older than its inputs. A file whose content matches the record in build/
# gets the recorded date back; a new or changed file keeps its own date and is
# recorded with it.
def main():
    if len(sys.argv) != 2:
        sys.exit("usage: restamp.py RECORD")
    record_path = sys.argv[1]
    root = os.getcwd()

    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)

    restored = 0
    updated = {}
    for name in tracked_files(root):
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        digest = content_hash(path)
        now = os.stat(path).st_mtime_ns
        entry = record.get(name)
        if entry and entry[0] == digest:
            if entry[1] != now:
                os.utime(path, ns=(entry[1], entry[1]))
                restored += 1
            updated[name] = entry
        else:
            updated[name] = [digest, now]

    os.makedirs(os.path.dirname(os.path.abspath(record_path)), exist_ok=True)
    temporary = f"{record_path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        json.dump(updated, handle, indent=0, sort_keys=True)
    os.replace(temporary, record_path)
    changed = sum(1 for name in updated if record.get(name) != updated[name])
    print(f"restamp: {restored} dates restored, {changed} files recorded anew")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STORE = os.path.join(ROOT, "build", "stage_dates.json")


def tracked():
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, check=True,
                             capture_output=True).stdout.decode()
    return [path for path in listing.split("\0") if path and os.path.isfile(os.path.join(ROOT, path))]


def digest(path):
    with open(os.path.join(ROOT, path), "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def record():
    entries = {}
    for path in tracked():
        entries[path] = [digest(path), os.stat(os.path.join(ROOT, path)).st_mtime_ns]
    os.makedirs(os.path.dirname(STORE), exist_ok=True)
    with open(STORE, "w") as handle:
        json.dump(entries, handle)
    print(f"stage_dates: recorded {len(entries)} files")


# A fresh checkout dates every file after every result under build/, so make would redo every
# stage. Each tracked file whose content is unchanged since the last record gets its recorded
# date back, so a stage is redone only when the content of one of its inputs has changed.
def restore():
    if not os.path.exists(STORE):
        print("stage_dates: nothing recorded, every stage runs")
        return
    with open(STORE) as handle:
        entries = json.load(handle)
    kept = changed = 0
    for path in tracked():
        if path not in entries:
            changed += 1
            continue
        sha, mtime = entries[path]
        if digest(path) == sha:
            os.utime(os.path.join(ROOT, path), ns=(mtime, mtime))
            kept += 1
        else:
            changed += 1
    print(f"stage_dates: {kept} files keep their recorded dates, {changed} are new or changed")


if __name__ == "__main__":
    if len(sys.argv) != 2 or sys.argv[1] not in ("record", "restore"):
        sys.exit("usage: stage_dates.py record|restore")
    record() if sys.argv[1] == "record" else restore()

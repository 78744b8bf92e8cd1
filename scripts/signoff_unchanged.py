#!/usr/bin/env python3
"""Whether a sign-off folder is still the result of its configuration, so that 'make signoff',
taken up again after a stop, need not run the sign-off command again on unchanged inputs.

  signoff_unchanged.py stamp TOML OUT STATUS   after a run: keeps the configuration's digest,
                                               the command's version and the run's exit status
  signoff_unchanged.py check TOML OUT          exit 0 and print the kept status when the run in
                                               OUT finished, its stamp matches, and every input
                                               that the command lists in OUT/report.json still
                                               has the digest that the command read; else exit 1

The configuration's digest covers the run's flags, the configuration, the limits file it includes and the rows of
the pending lists that the command reads (keys NAME:CHECK), which it does not list among its
inputs. Rows whose key has no colon are the project's own, which the command does not judge, so
their text is left out. Anything missing or unreadable means the run is done again.
"""
import hashlib
import json
import os
import re
import subprocess
import sys

STAMP = "make_signoff.stamp.json"
# The pending lists; the fault test names scratch copies instead
PENDING = os.environ.get("SIGNOFF_UNCHANGED_PENDING", "signoff/pending tb/pending").split()


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def signoff_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" in fields[0]:
                rows.append(line.rstrip("\n"))
    return hashlib.sha256("\n".join(sorted(rows)).encode()).hexdigest()


def configuration(toml):
    paths = [toml]
    with open(toml) as handle:
        for line in handle:
            match = re.match(r'\s*include\s*=\s*"([^"]+)"', line)
            if match:
                paths.append(match.group(1))
    files = {path: digest(path) for path in paths}
    for path in PENDING:
        if os.path.exists(path):
            files[path + " (rows NAME:CHECK)"] = signoff_rows(path)
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True,
                             check=True).stdout.strip()
    # The run's own flags (SIGNOFF_UNCHANGED_FLAGS, such as --release), since a release run and a
    # plain one judge differently
    flags = os.environ.get("SIGNOFF_UNCHANGED_FLAGS", "").split()
    return {"version": version, "files": files, "flags": flags}


def stamp(toml, out, status):
    record = configuration(toml)
    record["status"] = int(status)
    with open(os.path.join(out, STAMP), "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"signoff_unchanged: stamped {out} (exit {status})")
    return 0


def check(toml, out):
    report_path = os.path.join(out, "report.json")
    stamp_path = os.path.join(out, STAMP)
    if not (os.path.exists(report_path) and os.path.exists(stamp_path)):
        print(f"signoff_unchanged: {out} has no finished run")
        return 1
    with open(stamp_path) as handle:
        kept = json.load(handle)
    with open(report_path) as handle:
        report = json.load(handle)
    if os.path.getmtime(stamp_path) < os.path.getmtime(report_path):
        print(f"signoff_unchanged: {out}/report.json is newer than its stamp")
        return 1
    current = configuration(toml)
    if (current["version"] != kept.get("version") or current["files"] != kept.get("files")
            or current["flags"] != kept.get("flags", [])):
        print(f"signoff_unchanged: the configuration, the command or its flags changed since the run in {out}")
        return 1
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        print(f"signoff_unchanged: {report_path} lists no inputs")
        return 1
    for path, value in sorted(inputs.items()):
        if not os.path.isfile(path) or digest(path) != value:
            print(f"signoff_unchanged: {path} changed since the run in {out}")
            return 1
    print(f"signoff_unchanged: {out} is the run of {toml} on its {len(inputs)} unchanged inputs, "
          f"verdict {report.get('verdict')}, exit {kept['status']}")
    return 0


def main(argv):
    if len(argv) == 5 and argv[1] == "stamp":
        return stamp(argv[2], argv[3], argv[4])
    if len(argv) == 4 and argv[1] == "check":
        return check(argv[2], argv[3])
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))

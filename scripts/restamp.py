#!/usr/bin/env python3
# Source timestamps from content
import hashlib
import json
import os
import subprocess
import sys

# A fresh checkout gives every file a new date, which would make every flow
# stage look stale. Files whose content matches the last run get that run's
# date back, so make redoes only the stages whose inputs really changed.
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.chdir(root)
build = sys.argv[1] if len(sys.argv) > 1 else "build"
record_path = os.path.join(build, "source_stamps.json")

# List the tracked files
try:
    listed = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
except (OSError, subprocess.CalledProcessError) as error:
    print(f"restamp: cannot list the tracked files: {error}", file=sys.stderr)
    sys.exit(1)

# Load the last run's record
# A record cut short, as when two make runs start at once, restores no
# date, so the stages behind the files are redone rather than trusted.
record = {}
if os.path.exists(record_path):
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except ValueError as error:
        print(f"restamp: {record_path} unreadable ({error}), no dates restored", file=sys.stderr)
        record = {}

# Restore dates of unchanged files and note the others
restored = 0
updated = {}
for name in listed:
    if not os.path.isfile(name):
        continue
    with open(name, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    mtime = os.stat(name).st_mtime
    previous = record.get(name)
    if previous and previous[0] == digest and previous[1] != mtime:
        os.utime(name, (previous[1], previous[1]))
        mtime = previous[1]
        restored += 1
    updated[name] = [digest, mtime]

# Write the record through a file of this process's own, then rename it
os.makedirs(build, exist_ok=True)
temporary = f"{record_path}.{os.getpid()}"
with open(temporary, "w") as handle:
    json.dump(updated, handle)
os.replace(temporary, record_path)
print(f"restamp: {len(updated)} files, {restored} dates restored")

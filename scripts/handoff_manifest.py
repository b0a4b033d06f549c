import hashlib
import os
import subprocess
import sys


def fail(message):
    print(f"fail  manifest: {message}")
    sys.exit(1)


def digest(path):
    total = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            total.update(block)
    return total.hexdigest()


folder, origins, output, release = sys.argv[1:5]
inputs = sys.argv[5:]

# every file of the hand-off with the input it was copied from or the script that wrote it
listed = {}
for line in open(origins):
    path, origin = line.split()
    if path in listed:
        fail(f"{path} is listed twice")
    listed[path] = origin
present = {os.path.relpath(os.path.join(root, name), folder)
           for root, _, names in os.walk(folder) for name in names}
present.discard(os.path.relpath(output, folder))

faults = [f"{path} was not written" for path in sorted(set(listed) - present)]
faults += [f"{path} is in the hand-off but was never listed" for path in sorted(present - set(listed))]
rows = []
for path in sorted(set(listed) & present):
    full = os.path.join(folder, path)
    size = os.path.getsize(full)
    sha = digest(full)
    origin = listed[path]
    if size == 0:
        faults.append(f"{path} is empty")
    if not origin.startswith("scripts/") and digest(origin) != sha:
        faults.append(f"{path} differs from {origin}")
    rows.append((path, size, sha, origin))
if faults:
    fail(f"{len(faults)} faults, the first: {faults[0]}")

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                         check=True).stdout.split("\n")
changed = [line[3:] for line in changed if line.strip()]
with open(output, "w") as out:
    out.write(f"hand-off of the receiver, written by scripts/handoff_manifest.py\n")
    out.write(f"release {release}\n")
    out.write(f"commit {commit}\n")
    if changed:
        out.write(f"tracked files changed in the work tree: {' '.join(changed)}\n")
    for name in inputs:
        out.write(f"input {name}\n")
    out.write("\n")
    out.write(f"{'sha256':64}  {'bytes':>10}  path  (origin)\n")
    for path, size, sha, origin in rows:
        out.write(f"{sha}  {size:>10}  {path}  ({origin})\n")
print(f"pass  manifest: release {release}, {len(rows)} files, {sum(row[1] for row in rows) / 1e6:.1f} MB, from commit {commit[:12]}"
      + (f" with {len(changed)} changed files" if changed else ""))

import hashlib
import os
import sys

# A stage's stamp holds the digest of its scripts, inputs and settings. It is
# rewritten only when the digest changes, so make reruns a stage on a change
# of content and never on a fresh checkout's file dates alone.
stamp = sys.argv[1]
digest = hashlib.sha256()
for name in sys.argv[2:]:
    digest.update(name.encode() + b"\0")
    if name.startswith("env:"):
        digest.update(os.environ.get(name[4:], "").encode())
    else:
        with open(name, "rb") as source:
            digest.update(source.read())
    digest.update(b"\0")
new = digest.hexdigest()

old = ""
if os.path.exists(stamp):
    with open(stamp) as previous:
        old = previous.read().strip()
if new != old:
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as current:
        current.write(new + "\n")

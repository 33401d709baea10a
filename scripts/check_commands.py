#!/usr/bin/env python3
# Installed commands

import shutil
import sys

missing = []
for name in sys.argv[1:]:
    path = shutil.which(name)
    print(f"{name:12s} {path or 'missing'}")
    if not path:
        missing.append(name)
if len(sys.argv) < 2:
    sys.exit("no command named")
if missing:
    sys.exit(f"missing commands: {' '.join(missing)}")

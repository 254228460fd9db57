#!/usr/bin/env python3
# =============================================================================
# stage_key.py : the settings and scripts that one flow stage reads
# =============================================================================

import re
import sys
from pathlib import Path

RULE = re.compile(r"^# -{10,}$")
TITLE = re.compile(r"^# ([A-Z][A-Za-z ]*)$")
SCRIPT = re.compile(r"(?:flow/scripts|tools/hooks)/[a-z_]+\.tcl")
SIBLING = re.compile(r"\[info script\]\]\s+([a-z_]+\.tcl)\]")


def sections(config):
    found = {}
    name = None
    previous = ""
    for line in config.read_text().splitlines():
        title = TITLE.match(line)
        if title and RULE.match(previous):
            name = title.group(1)
        if name is not None and not RULE.match(line):
            found.setdefault(name, []).append(line)
        previous = line
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_key.py CONFIG TITLE [TITLE ...]")
    config = Path(sys.argv[1])
    found = sections(config)
    root = config.resolve().parents[2]
    for title in sys.argv[2:]:
        if title not in found:
            sys.exit(f"stage_key.py: {config} has no section '{title}'")
        text = "\n".join(found[title])
        print(text)
        scripts = sorted(set(SCRIPT.findall(text)))
        while scripts:
            script = root / scripts.pop(0)
            content = script.read_text()
            print(content)
            scripts.extend(f"flow/scripts/{name}" for name in SIBLING.findall(content))


if __name__ == "__main__":
    main()

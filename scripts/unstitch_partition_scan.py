#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
count = 0


def reconnect(match):
    global count
    count += 1
    stop = int(match.group(1))
    body = match.group(2)
    body, replaced = re.subn(r"\.scan_in\(\{[^}]*\}\)", f".scan_in(scan_in[{8 * stop + 7}:{8 * stop}])", body, count=1)
    if replaced != 1:
        sys.exit(f"u_stop{stop}: no scan_in connection found")
    return f"rri_stop u_stop{stop} ({body});"


text = re.sub(r"rri_stop u_stop(\d) \((.*?)\);", reconnect, text, flags=re.S)
if count != 4:
    sys.exit(f"expected four rri_stop instances, found {count}")
open(target, "w").write(text)

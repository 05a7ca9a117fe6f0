import re
import sys

# the reference has no scan_out port, so the copy keeps the chain ends as a plain wire
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[: header.start(1)] + kept + text[header.end(1) :]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"{source}: no scan_out declaration")
open(target, "w").write(text)

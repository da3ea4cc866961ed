import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a netlist with some output ports of its top turned into wires.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# PORT LIST
header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", re.S)
match = header.search(text)
if match is None:
    sys.exit(f"no module {args.top} in {args.netlist}")
names = [name.strip() for name in match.group(1).split(",")]
missing = [port for port in args.port if port not in names]
if missing:
    sys.exit(f"{args.top} has no port {' '.join(missing)}")
kept = [name for name in names if name not in args.port]
text = text[:match.start(1)] + ",\n    ".join(kept) + text[match.end(1):]

# DECLARATIONS
# A dropped output keeps its net, so the cells that drove it stay connected.
end = text.find("endmodule", match.start())
body = text[match.start():end]
for port in args.port:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body)
    if count != 1:
        sys.exit(f"{args.top}: {count} declarations of output {port}")
text = text[:match.start()] + body + text[end:]

with open(args.copy, "w") as copy:
    copy.write(text)

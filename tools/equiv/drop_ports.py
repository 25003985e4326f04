import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    raise SystemExit(f"no module {args.top} in {args.netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
body_end = text.index("endmodule", header.end())
body = text[header.end():body_end]

# Each port becomes an internal net, so its drivers stay and only the
# comparison point goes.
for port in args.port:
    if port not in ports:
        raise SystemExit(f"no port {port} on {args.top}")
    ports.remove(port)
    declaration = r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;"
    body, count = re.subn(declaration, r"wire\g<1>" + port + ";", body)
    if count != 1:
        raise SystemExit(f"{port} is not a plain output of {args.top}")

header_text = f"module {args.top} (" + ",\n    ".join(ports) + ");"
with open(args.output, "w") as target:
    target.write(text[:header.start()] + header_text + body + text[body_end:])

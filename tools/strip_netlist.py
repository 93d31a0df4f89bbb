import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--cell", action="append", default=[])
parser.add_argument("--tie", action="append", default=[], help="INSTANCE_PREFIX:PIN, tied low")
parser.add_argument("--hold", action="append", default=[], help="INSTANCE:PIN, an output whose net is held low")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(rf"^\s*module\s+\\?{re.escape(args.top)}\b", text, re.M)
if not start:
    raise SystemExit(f"no module {args.top} in {args.netlist}")
end = text.index("endmodule", start.end())
body = text[start.start():end]

# CELLS WITHOUT FUNCTION
for cell in args.cell:
    body, count = re.subn(rf"^\s*{re.escape(cell)}\s+\S+\s*\([^;]*\);\s*$\n?", "", body, flags=re.M)
    print(f"{args.output}: {count} instances of {cell} removed")

# TIED PINS
# An instance ends at its semicolon, so a pin is looked for only inside the instance named.
for tie in args.tie:
    prefix, pin = tie.rsplit(":", 1)
    pattern = rf"(^\s*\w+\s+\\?{re.escape(prefix)}\S*\s*\([^;]*?\.{re.escape(pin)}\s*\()[^()]*?(\))"
    body, count = re.subn(pattern, r"\g<1>1'b0\g<2>", body, flags=re.M)
    if not count:
        raise SystemExit(f"no pin {pin} on an instance {prefix}* in {args.netlist}")
    print(f"{args.output}: {count} pins {prefix}*/{pin} tied low")

# HELD OUTPUTS
# The output pin is left open and its net is driven low, so every reader sees the constant.
for hold in args.hold:
    instance, pin = hold.rsplit(":", 1)
    pattern = rf"(^\s*\w+\s+\\?{re.escape(instance)}\s+\([^;]*?\.{re.escape(pin)}\s*\()([^()]*?)(\))"
    match = re.search(pattern, body, flags=re.M)
    if not match:
        raise SystemExit(f"no pin {pin} on instance {instance} in {args.netlist}")
    net = match.group(2).strip()
    body = body[:match.start()] + match.group(1) + match.group(3) + body[match.end():]
    body += f"  assign {net} = 1'b0;\n"
    print(f"{args.output}: {instance}/{pin} left open, {net} held low")

with open(args.output, "w") as out:
    out.write(text[:start.start()] + body + text[end:])

"""Copy a slice SPEF with every capacitance of its clk_core net raised by a factor.

Usage: python3 tests/cases/bad_flat_timing/clock_load.py SOURCE_SPEF TARGET_SPEF [FACTOR]
"""
import sys

source, target = sys.argv[1:3]
factor = float(sys.argv[3]) if len(sys.argv) > 3 else 40.0
clock_net = "clk_core"

# A SPEF with a name map names the net by its index there, as in '*874 clk_core'.
names = {clock_net}
with open(source) as reader:
    in_map = False
    for line in reader:
        fields = line.split()
        if fields[:1] == ["*NAME_MAP"]:
            in_map = True
        elif in_map and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
            if fields[1] == clock_net:
                names.add(fields[0])
        elif in_map and fields:
            break

changed = 0
section = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()
        if fields[:1] == ["*D_NET"]:
            section = "net" if fields[1] in names else None
            if section:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
        elif section and fields[:1] == ["*CAP"]:
            section = "cap"
        elif section and fields[:1] in (["*RES"], ["*END"]):
            section = "net" if fields[0] == "*RES" else None
        elif section == "cap" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            changed += 1
        writer.write(line)

if not changed:
    sys.exit(f"no capacitance of net {clock_net} in {source}")
print(f"{changed} capacitances of {clock_net} times {factor:g} in {target}")

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--new", required=True, help="netlist whose '// expect:' lines the patch must match")
parser.add_argument("--patch", required=True)
arguments = parser.parse_args()

# PORT BITS OF THE BASE
ports = set()
with open(arguments.base) as file:
    text = re.sub(r"//[^\n]*", " ", file.read())
for match in re.finditer(r"\b(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", text):
    for name in match.group(5).split(","):
        name = name.strip()
        if match.group(2):
            msb, lsb = int(match.group(3)), int(match.group(4))
            step = -1 if msb >= lsb else 1
            ports.update(f"{name}[{i}]" for i in range(msb, lsb + step, step))
        else:
            ports.add(name)
if not ports:
    sys.exit(f"no ports in {arguments.base}")

with open(arguments.new) as file:
    header = [line for line in file if line.startswith("// expect")]
expects = [line.split(":", 1)[1].strip() for line in header if line.startswith("// expect:")]
absents = [line.split(":", 1)[1].strip() for line in header if line.startswith("// expect-absent:")]
if not expects:
    sys.exit(f"no '// expect:' line in {arguments.new}")

with open(arguments.patch) as file:
    lines = [line.rstrip("\n") for line in file if line.strip()]
if not lines:
    sys.exit(f"empty patch {arguments.patch}")

# Every connect and move names a net in its last field
faults = []
for line in lines:
    fields = line.split()
    if fields[0] in ("connect", "move") and fields[-1] in ports:
        faults.append(f"patch pin on port net {fields[-1]}: {line}")
for expect in expects:
    if not any(re.search(expect, line) for line in lines):
        faults.append(f"no patch line matches {expect}")
for absent in absents:
    faults += [f"patch line matches {absent}: {line}" for line in lines if re.search(absent, line)]
for fault in faults:
    print(fault)
if faults:
    sys.exit(f"{arguments.patch}: {len(faults)} faults")
print(f"{arguments.patch}: no patch pin on a port net, {len(expects)} expected lines found, {len(absents)} absent")

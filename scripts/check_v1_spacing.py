import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The platform deck's V1.S.2 rule (corner spacing of two V1 cuts that both have a 5 nm M2
# end-cap) over the whole GDS. Sign-off's drc reads a sample of windows, so this run
# covers the rest. The rule's lines are taken from the deck as they stand, never typed in.

RULE = "V1.S.2"
SHOWN = 40


def fail(message):
    print(f"V1 SPACING FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: check_v1_spacing.py GDS WORK_DIR")
gds, work_dir = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
if not os.path.isfile(gds) or os.path.getsize(gds) == 0:
    fail(f"no GDS {gds}")
deck = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/drc/asap7.lydrc")
if not os.path.isfile(deck):
    fail(f"no deck {deck}")

# RULE DECK
# The set-up block (source, report, tiles, deep mode, threads), the two layers and the
# three statements that make the rule
with open(deck) as file:
    text = file.read()
body = re.search(r"<text>(.*)</text>", text, re.S)
if not body:
    fail(f"no <text> in {deck}")
lines = [line.replace("&amp;", "&").replace("&lt;", "<").replace("&gt;", ">") for line in body.group(1).splitlines()]

setup_start = next((i for i, line in enumerate(lines) if line.startswith("if $in_gds")), None)
setup_end = next((i for i, line in enumerate(lines) if line.startswith("verbose(")), None)
if setup_start is None or setup_end is None:
    fail("the deck's set-up block was not found")
patterns = [r"^v1 = input\(21, 0\)", r"^m2 = input\(20, 0\)", r"^v1spaceortho = ", r"^m2ovlp5v1 = ",
            r'^v1\.edges.*\.output\("V1\.S\.2"']
rule_lines = []
for pattern in patterns:
    found = [line for line in lines if re.search(pattern, line)]
    if len(found) != 1:
        fail(f"the deck has {len(found)} lines matching {pattern}")
    rule_lines.append(found[0])

os.makedirs(work_dir, exist_ok=True)
run_deck = os.path.join(work_dir, "v1_spacing.drc")
report = os.path.join(work_dir, "v1_spacing.lyrdb")
log = os.path.join(work_dir, "v1_spacing.log")
for path in (run_deck, report, log):
    if os.path.exists(path):
        os.remove(path)
with open(run_deck, "w") as file:
    file.write("\n".join(lines[setup_start:setup_end + 1] + rule_lines) + "\n")

# RUN
with open(log, "w") as file:
    try:
        result = subprocess.run(["klayout", "-b", "-r", run_deck, "-rd", f"in_gds={gds}",
                                 "-rd", f"report_file={report}"], stdout=file, stderr=subprocess.STDOUT,
                                timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"klayout ran past an hour, see {log}")
if result.returncode != 0:
    fail(f"klayout exit {result.returncode}, see {log}")
if not os.path.isfile(report):
    fail(f"no report {report}")

# REPORT
root = ElementTree.parse(report).getroot()
categories = [category.findtext("name") for category in root.iter("category")]
if RULE not in categories:
    fail(f"the report has no category {RULE}")
markers = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    if category != RULE:
        fail(f"the report holds category {category}, which this run does not make")
    value = item.findtext("values/value") or ""
    numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*", value)]
    if len(numbers) < 4:
        fail(f"unparsed marker '{value}'")
    xs, ys = numbers[0::2], numbers[1::2]
    markers.append((sum(xs) / len(xs), sum(ys) / len(ys)))

cells = len(root.findall("cells/cell"))
print(f"V1 SPACING {RULE} over {gds}: {len(markers)} markers ({cells} report cells)")
for x, y in sorted(markers)[:SHOWN]:
    print(f"  marker at {x:.3f} {y:.3f}")
if len(markers) > SHOWN:
    print(f"  and {len(markers) - SHOWN} more")
if markers:
    fail(f"{len(markers)} {RULE} markers")
print("V1 SPACING PASS")

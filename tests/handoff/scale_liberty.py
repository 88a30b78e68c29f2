import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
table = re.compile(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{\s*values\()([^;]*)(\);)")
number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def scale(match):
    values = number.sub(lambda value: f"{float(value.group()) * factor:.4g}", match.group(2))
    return match.group(1) + values + match.group(3)


text, count = table.subn(scale, text)
if not count:
    sys.exit(f"no delay or constraint table in {source}")
open(target, "w").write(text)
print(f"{count} tables of {source} scaled by {factor}")

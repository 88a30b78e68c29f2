"""Writes a copy of a placed DEF with one planned property broken."""
import re
import sys


def move_pin_south(text, pin="lookup_valid"):
    start = text.index(f"- {pin} + NET")
    end = text.index(";", start)
    block = text[start:end]
    low = -int(re.search(r"LAYER \S+ \( -?\d+ (-?\d+) \)", block).group(1))
    block = re.sub(r"(PLACED|FIXED) \( (-?\d+) -?\d+ \) \w+", rf"\1 ( \2 {low} ) N", block)
    return text[:start] + block + text[end:]


def flip_macro(text):
    found = re.search(r"(- \S+ fakeram_\w+ \+ (?:FIXED|PLACED|COVER) \( -?\d+ -?\d+ \) )FN", text)
    if not found:
        raise SystemExit("no mirrored macro to flip")
    return text[: found.start()] + found.group(1) + "N" + text[found.end():]


def break_chain(text):
    nets = text.index("\nNETS ")
    found = re.compile(r" \( \S+ SI \)").search(text, nets)
    if not found:
        raise SystemExit("no scan input to disconnect")
    return text[: found.start()] + text[found.end():]


def drop_spares(text):
    # renamed rather than removed, so that the DEF still reads
    return text.replace("spare_g", "extra_g")


FAULTS = {
    "pin": move_pin_south,
    "macro": flip_macro,
    "chain": break_chain,
    "spares": drop_spares,
}

if __name__ == "__main__":
    fault, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(FAULTS[fault](text))

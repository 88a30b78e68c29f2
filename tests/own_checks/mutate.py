"""Writes the faulty inputs that each sign-off check of our own must fail on."""
import csv
import pathlib
import re
import shutil
import sys


def read(path):
    return pathlib.Path(path).read_text()


def def_units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def components(text):
    start = text.index("\nCOMPONENTS ")
    return start, text.index("\nEND COMPONENTS", start)


def all_slvt(text):
    start, end = components(text)
    return text[:start] + text[start:end].replace("_ASAP7_75t_L ", "_ASAP7_75t_SL ") + text[end:]


def lower_die(text):
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    x0, y0, x1, y1 = map(int, found.groups())
    lowered = y0 + (y1 - y0) * 9 // 10
    return text[: found.start()] + f"DIEAREA ( {x0} {y0} ) ( {x1} {lowered} ) ;" + text[found.end():]


def drop_top_rows(text):
    rows = [(match, int(match.group(1))) for match in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M)]
    top = max(y for _, y in rows)
    bottom = min(y for _, y in rows)
    cut = bottom + (top - bottom) * 9 // 10
    for match, y in reversed(rows):
        if y > cut:
            text = text[: match.start()] + text[match.end():]
    return text


def move_north_pin(text, port="lookup_index[0]"):
    found = re.search(r"(- " + re.escape(port) + r" .*?\+ FIXED \( )(-?\d+)( -?\d+ \) N ;)", text, re.S)
    return text[: found.start()] + found.group(1) + str(int(found.group(2)) + 48) + found.group(3) + text[found.end():]


def rename_spare(text, name="spare_g000_nand0"):
    return re.sub(rf"\b{name}\b", "extra" + name[len("spare"):], text)


def spare_map(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


# spares back with the map's masters, at the places given
def place_spares(text, places, units):
    start, end = components(text)
    block = text[start:end]
    for name, (master, x, y) in places.items():
        block, count = re.subn(
            rf"- {name} \S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) (\w+)",
            rf"- {name} {master} + PLACED ( {round(x * units)} {round(y * units)} ) \1",
            block,
        )
        if count != 1:
            raise SystemExit(f"no placed component {name}")
    return text[:start] + block + text[end:]


def spares_planned(text, map_path):
    places = {row["name"]: (row["master"], float(row["x"]), float(row["y"])) for row in spare_map(map_path)}
    return place_spares(text, places, def_units(text))


def spares_crowded(text, map_path):
    rows = spare_map(map_path)
    grant = next(row for row in rows if row["name"] == "spare_grant_flop0")
    places = {row["name"]: (row["master"], float(grant["x"]), float(grant["y"])) for row in rows}
    return place_spares(text, places, def_units(text))


# the flop's clock pin leaves its leaf for the net of the clk port
def spare_on_port(text, pin="( spare_g000_flop0 CLK )"):
    nets = text.index("\nNETS ")
    found = text.index(pin, nets)
    text = text[:found] + text[found + len(pin):]
    port = re.compile(r"^\s*- (\S+) \( PIN clk \)", re.M).search(text, text.index("\nNETS "))
    if not port:
        raise SystemExit("no net on the clk port")
    return text[: port.end()] + " " + pin + text[port.end():]


# the first spare flop of hclk and the first of clk trade clock leaves
def spare_wrong_clock(text, map_path):
    rows = spare_map(map_path)
    flops = [row for row in rows if row["master"].startswith("SDF")]
    picked = [next(row["name"] for row in flops if row["clock"] == clock) for clock in ("hclk", "clk")]
    pins = [f"( {name} CLK )" for name in picked]
    nets = text.index("\nNETS ")
    first, second = sorted((text.index(pin, nets), pin) for pin in pins)
    other = {pins[0]: pins[1], pins[1]: pins[0]}
    return (text[: first[0]] + other[first[1]] + text[first[0] + len(first[1]): second[0]]
            + other[second[1]] + text[second[0] + len(second[1]):])


def drop_spare_groups(map_path, groups=10):
    rows = spare_map(map_path)
    gone = {f"spare_g{index:03d}_" for index in range(groups)}
    lines = ["name,master,x,y,clock"]
    lines += [",".join(row[key] for key in ("name", "master", "x", "y", "clock"))
              for row in rows if not any(row["name"].startswith(prefix) for prefix in gone)]
    return "\n".join(lines) + "\n"


# a copy of the chain listing with the first spare flop struck from its chain
def unchain_spare(listing, target):
    source = pathlib.Path(listing).parent
    target = pathlib.Path(target)
    target.mkdir(parents=True, exist_ok=True)
    header, *chains = read(listing).splitlines()
    struck = None
    for index, line in enumerate(chains):
        number, clock, length, scan_in, scan_out = line.split()
        order = read(source / f"chain{int(number):02d}.txt").splitlines()
        spares = [name for name in order if name.startswith("spare_")]
        if spares and struck is None:
            struck = spares[0]
            order.remove(struck)
            chains[index] = " ".join([number, clock, str(len(order)), scan_in, scan_out])
        (target / f"chain{int(number):02d}.txt").write_text("\n".join(order) + "\n")
    if struck is None:
        raise SystemExit("no spare flop on any chain")
    (target / "chains.txt").write_text("\n".join([header] + chains) + "\n")


# a copy of the RTL in which the applied mode has no reset
def reset_removed(rtl, target):
    target = pathlib.Path(target)
    target.mkdir(parents=True, exist_ok=True)
    for source in pathlib.Path(rtl).glob("*.sv"):
        shutil.copy(source, target / source.name)
    path = target / "plu_mode_ctrl.sv"
    text, count = re.subn(
        r"if \(!rst_sync_n\) begin\s*applied_valid <= 1'b0;.*?end else (if \(mode_differs && idle\))",
        r"\1", read(path), flags=re.S)
    if count != 1:
        raise SystemExit("no reset of the applied mode in plu_mode_ctrl.sv")
    path.write_text(text)


DEF_FAULTS = {
    "all_slvt": all_slvt,
    "lower_die": lower_die,
    "move_north_pin": move_north_pin,
    "drop_top_rows": drop_top_rows,
    "rename_spare": rename_spare,
    "spare_on_port": spare_on_port,
}
MAP_FAULTS = {"spares_planned": spares_planned, "spares_crowded": spares_crowded, "spare_wrong_clock": spare_wrong_clock}

if __name__ == "__main__":
    fault, *paths = sys.argv[1:]
    if fault in DEF_FAULTS:
        source, target = paths
        pathlib.Path(target).write_text(DEF_FAULTS[fault](read(source)))
    elif fault in MAP_FAULTS:
        source, map_path, target = paths
        pathlib.Path(target).write_text(MAP_FAULTS[fault](read(source), map_path))
    elif fault == "drop_spare_groups":
        source, target = paths
        pathlib.Path(target).write_text(drop_spare_groups(source))
    elif fault == "unchain_spare":
        unchain_spare(*paths)
    elif fault == "reset_removed":
        reset_removed(*paths)
    else:
        raise SystemExit(f"unknown fault {fault}")

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r'\s+|\\\s*\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


@dataclass
class Group:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)

    def first(self, kind):
        return next((group for group in self.groups if group.kind == kind), None)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"Liberty text not understood at offset {position}: {text[position:position + 40]!r}")
        word = match.group()
        position = match.end()
        if word[0].isspace() or word.startswith("/*") or word.startswith("\\"):
            continue
        found.append(word[1:-1] if word.startswith('"') else word)
    return found


def parse(text):
    words = tokens(text)
    index = 0

    def body(group):
        nonlocal index
        while index < len(words) and words[index] != "}":
            name = words[index]
            index += 1
            if words[index] == ":":
                group.attributes[name] = words[index + 1]
                index += 2
                if words[index] == ";":
                    index += 1
            elif words[index] == "(":
                index += 1
                args = []
                while words[index] != ")":
                    if words[index] != ",":
                        args.append(words[index])
                    index += 1
                index += 1
                if index < len(words) and words[index] == "{":
                    index += 1
                    child = Group(name, args)
                    body(child)
                    index += 1
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    if index < len(words) and words[index] == ";":
                        index += 1
            else:
                raise ValueError(f"Liberty statement {name} {words[index]} not understood")

    top = Group("file", [])
    body(top)
    if index != len(words):
        raise ValueError("Liberty text has an unmatched closing brace")
    return top


def numbers(strings):
    return [float(value) for text in strings for value in text.split(",") if value.strip()]


@dataclass
class Table:
    axes: list
    values: list

    def at(self, wanted):
        """The value at the table point nearest each wanted axis value, and that point."""
        point, position = {}, []
        for variable, index in self.axes:
            if variable not in wanted:
                raise KeyError(f"no value given for the table axis {variable}")
            nearest = min(range(len(index)), key=lambda number: (abs(index[number] - wanted[variable]), number))
            point[variable] = index[nearest]
            position.append(nearest)
        value = self.values
        for nearest in position:
            value = value[nearest]
        return value, point


def table(group, templates):
    template = templates.get(group.args[0]) if group.args else None
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}") if template else None
        if variable is None:
            break
        index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        axes.append((variable, numbers(index)))
    rows = [numbers([text]) for text in group.attributes["values"]]
    if len(axes) == 2:
        values = rows
    else:
        values = [value for row in rows for value in row]
        if not axes:
            values = values[0]
    return Table(axes, values)


def timing_arcs(text, cell_name):
    """{pin: [arc]}, each arc a dict of related_pin, timing_type, early (an sdf_cond) and its tables by kind."""
    library = parse(text).first("library")
    if library is None:
        raise ValueError("no library group")
    templates = {group.args[0]: group for group in library.groups if group.kind == "lu_table_template"}
    cell = next((group for group in library.groups if group.kind == "cell" and group.args == [cell_name]), None)
    if cell is None:
        raise ValueError(f"no cell {cell_name}")
    pins = [group for group in cell.groups if group.kind == "pin"]
    pins += [pin for bus in cell.groups if bus.kind == "bus" for pin in bus.groups if pin.kind == "pin"]
    arcs = {}
    for pin in pins:
        found = arcs.setdefault(pin.args[0], [])
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            found.append({
                "related_pin": timing.attributes.get("related_pin"),
                "timing_type": timing.attributes.get("timing_type", "combinational"),
                "early": "sdf_cond" in timing.attributes,
                "tables": {group.kind: table(group, templates) for group in timing.groups if "values" in group.attributes},
            })
    return arcs

"""Pin order of a placed block, read from its DEF.

    pin_order.py write DEF CSV    the as-placed order
    pin_order.py check DEF CSV    fails where the placed pins differ from CSV
    pin_order.py table CSV RST    the order by bus, as a table for the documents
"""
import collections
import re
import sys

HEADER = "pin,edge,order,layer,track,pitch_um"


def fail(message):
    print(f"pin_order: FAIL {message}")
    sys.exit(1)


def read_def(path):
    """Signal pins as {name: (layer, x, y)} in DEF units, with the die and the track grids."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = die = None
    tracks = {}
    pins = {}
    section = []
    inside = False
    with handle:
        for line in handle:
            if inside:
                if line.startswith("END PINS"):
                    break
                section.append(line)
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "TRACKS":
                # TRACKS X start DO count STEP step LAYER name ;
                tracks.setdefault((words[8], words[1]), (int(words[2]), int(words[6])))
            elif words[0] == "PINS":
                inside = True
    if units is None or die is None or not section:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")

    # one record a pin, from its dash to its semicolon
    for record in re.split(r"^\s*- ", "".join(section), flags=re.M)[1:]:
        name = record.split()[0]
        if "USE POWER" in record or "USE GROUND" in record:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", record)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        if len(layers) != 1 or placed is None:
            fail(f"pin {name} is not one placed shape on one layer")
        pins[name] = (layers[0], int(placed.group(1)), int(placed.group(2)))
    if not pins:
        fail(f"no signal pin in {path}")
    return units, die, tracks, pins


def as_placed(path):
    """Rows of the as-placed order, sorted by edge and order."""
    units, die, tracks, pins = read_def(path)
    x0, y0, x1, y1 = die
    rows = []
    for name, (layer, x, y) in pins.items():
        edges = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
        edge = min(edges, key=edges.get)
        along, axis = (x, "X") if edge in ("south", "north") else (y, "Y")
        if (layer, axis) not in tracks:
            fail(f"pin {name}: {layer} has no {axis} tracks in {path}")
        start, step = tracks[(layer, axis)]
        if (along - start) % step:
            fail(f"pin {name} at {along} lies off the {layer} tracks ({start} + n x {step})")
        rows.append([name, edge, 0, layer, (along - start) // step, step / units, along])
    by_edge = collections.defaultdict(list)
    for row in rows:
        by_edge[row[1]].append(row)
    for edge_rows in by_edge.values():
        edge_rows.sort(key=lambda row: row[6])
        for order, row in enumerate(edge_rows, 1):
            row[2] = order
    rows.sort(key=lambda row: (row[1], row[2]))
    return [row[:6] for row in rows]


def read_csv(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lines = [line for line in lines if line and not line.startswith("#")]
    if not lines or lines[0] != HEADER:
        fail(f"{path} does not start with the columns {HEADER}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != 6:
            fail(f"{path}: unparsed line {number}: {line}")
        try:
            rows.append([fields[0], fields[1], int(fields[2]), fields[3], int(fields[4]), float(fields[5])])
        except ValueError:
            fail(f"{path}: unparsed line {number}: {line}")
    return rows


def write(def_path, csv_path):
    rows = as_placed(def_path)
    with open(csv_path, "w") as handle:
        handle.write(f"# Pin order of egr_port as placed, written by scripts/pin_order.py from {def_path}.\n")
        handle.write("# A pin's centre lies on track number 'track' of its layer, counted from the layer's first\n")
        handle.write("# track at 'pitch_um'; 'order' counts along the edge from the west or the south end.\n")
        handle.write(HEADER + "\n")
        for row in rows:
            handle.write(",".join(str(field) for field in row) + "\n")
    print(f"pin_order: wrote {csv_path} with {len(rows)} pins")


def check(def_path, csv_path):
    placed = {row[0]: row for row in as_placed(def_path)}
    wanted = {row[0]: row for row in read_csv(csv_path)}
    differences = []
    for name in sorted(set(placed) | set(wanted)):
        if name not in placed:
            differences.append(f"{name} is in the order file but not placed")
        elif name not in wanted:
            differences.append(f"{name} is placed but not in the order file")
        elif placed[name][1:5] != wanted[name][1:5] or abs(placed[name][5] - wanted[name][5]) > 1e-9:
            differences.append(f"{name} placed as {placed[name][1:]}, ordered as {wanted[name][1:]}")
    for line in differences[:20]:
        print(f"pin_order: {line}")
    if differences:
        fail(f"{len(differences)} pins of {def_path} differ from {csv_path}")
    print(f"pin_order: pass  {len(placed)} pins of {def_path} as in {csv_path}")


def table(csv_path, rst_path):
    buses = collections.OrderedDict()
    for name, edge, order, layer, track, pitch in read_csv(csv_path):
        bus = re.sub(r"\[\d+\]$", "", name)
        bits = buses.setdefault(bus, [])
        bits.append((edge, order, layer, track, pitch))
    lines = [
        ".. Generated by scripts/pin_order.py from flow/port/pin_order.csv: do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Bus",
        "     - Pins",
        "     - Edge",
        "     - Order along the edge",
        "     - Layer",
        "     - Tracks",
        "     - Least spacing",
    ]
    for bus, bits in sorted(buses.items(), key=lambda item: (item[1][0][0], min(bit[1] for bit in item[1]))):
        edges = sorted({bit[0] for bit in bits})
        layers = sorted({bit[2] for bit in bits})
        orders = sorted(bit[1] for bit in bits)
        tracks = sorted(bit[3] for bit in bits)
        pitch = bits[0][4]
        spacing = min((b - a for a, b in zip(tracks, tracks[1:])), default=0) * pitch
        lines += [
            f"   * - ``{bus}``",
            f"     - {len(bits)}",
            f"     - {', '.join(edges)}",
            f"     - {orders[0]}" if len(bits) == 1 else f"     - {orders[0]} to {orders[-1]}",
            f"     - {', '.join(layers)}",
            f"     - {tracks[0]}" if len(bits) == 1 else f"     - {tracks[0]} to {tracks[-1]}",
            "     -" if len(bits) == 1 else f"     - {spacing:.3f} um",
        ]
    with open(rst_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin_order: wrote {rst_path} with {len(buses)} buses")


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "check", "table"):
        fail("usage: pin_order.py write|check DEF CSV, or pin_order.py table CSV RST")
    {"write": write, "check": check, "table": table}[sys.argv[1]](sys.argv[2], sys.argv[3])

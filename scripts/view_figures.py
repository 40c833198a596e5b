# ============================================================================
# view_figures.py
# Port and clock figures of the hand-off timing views
# ============================================================================

import re
import sys
from pathlib import Path

OUTPUT_LOAD_FF = 5.0

GROUPS = [
    ("``cmp_*`` inputs",            "input",  r"cmp_"),
    ("``cmp_ready``, ``cmp_space``", "output", r"cmp_"),
    ("``disp_in_*``",               "input",  r"disp_in_"),
    ("``disp_out_*``",              "output", r"disp_out_"),
    ("``pix_ready``",               "input",  r"pix_ready$"),
    ("``pix_*`` outputs",           "output", r"pix_"),
    ("``reg_*`` inputs",            "input",  r"reg_(?!clk$|rst_n$)"),
    ("``reg_ack``, ``reg_rdata``",  "output", r"reg_"),
    ("``scan_out``",                "output", r"scan_out"),
]

CLOCKS = ["core_clk", "fabric_clk", "reg_clk"]


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_view(path):
    pins = {}
    frames = []
    pin = None
    arc = None
    table = None
    index = []
    for line in Path(path).read_text().splitlines():
        opening = re.match(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', line)
        if opening:
            group, argument = opening.groups()
            frames.append(group)
            if group == "pin":
                pin = pins.setdefault(argument, {"direction": None, "load": 0.0, "arcs": []})
            elif group == "timing":
                arc = {"related": "", "type": "", "tables": {}}
                pin["arcs"].append(arc)
            elif group.startswith(("cell_", "rise_", "fall_")):
                table = group
                index = []
            continue
        if re.match(r"^\s*\}\s*$", line):
            group = frames.pop()
            if group == "pin":
                pin = None
            elif group == "timing":
                arc = None
            elif group == table:
                table = None
            continue
        field = re.match(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if field and pin is not None:
            key, value = field.groups()
            if arc is not None and key in ("related_pin", "timing_type"):
                arc["related" if key == "related_pin" else "type"] = value
            elif arc is None and key == "direction":
                pin["direction"] = value
            elif arc is None and key == "capacitance":
                pin["load"] = float(value)
            continue
        numbers = re.match(r'^\s*(index_1|values)\("([^"]*)"\)', line)
        if numbers and table is not None:
            values = [float(value) for value in numbers.group(2).split(",")]
            if numbers.group(1) == "index_1":
                index = values
            else:
                arc["tables"][table] = (index, values)
    if frames:
        sys.exit(f"view_figures.py: {path} ends inside {' '.join(frames)}")
    return pins


def table_at(index, values, load):
    if not index:
        return values[0]
    i = 0
    while i < len(index) - 2 and load > index[i + 1]:
        i += 1
    x0, x1 = index[i], index[i + 1]
    y0, y1 = values[i], values[i + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def figures(pins, kind, names):
    found = []
    for name in names:
        pin = pins[name]
        for arc in pin["arcs"]:
            if not arc["type"].startswith(kind):
                continue
            for table, (index, values) in arc["tables"].items():
                if kind in ("setup", "hold") and table.endswith("_constraint"):
                    found.append(values[0])
                elif kind == "rising_edge" and table.startswith("cell_"):
                    found.append(table_at(index, values, pin["load"] + OUTPUT_LOAD_FF))
    return found


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def span(values):
    if not values:
        return ""
    low, high = min(values), max(values)
    if abs(high - low) < 0.05:
        return f"{low:,.1f} ps"
    return f"{low:,.1f} to {high:,.1f} ps"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: view_figures.py SLOW_VIEW FAST_VIEW")
    slow, fast = read_view(sys.argv[1]), read_view(sys.argv[2])

    print("Clock insertion, least to greatest, SS aged and FF")
    for clock in CLOCKS:
        row = [clock]
        for view in (slow, fast):
            arcs = view.get(clock, {"arcs": []})["arcs"]
            least = [min(v[1]) for a in arcs if a["type"] == "min_clock_tree_path" for v in a["tables"].values()]
            most = [max(v[1]) for a in arcs if a["type"] == "max_clock_tree_path" for v in a["tables"].values()]
            if not least or not most:
                sys.exit(f"view_figures.py: no insertion arcs for {clock}")
            row.append(f"{min(least):,.1f} to {max(most):,.1f} ps")
        print("  " + "  |  ".join(row))

    print()
    print("Ports: setup SS aged, hold SS aged / FF, clock-to-output SS aged, FF at 5 fF")
    claimed = set()
    for label, direction, pattern in GROUPS:
        names = [name for name, pin in slow.items()
                 if pin["direction"] == direction and re.match(pattern, name) and name not in claimed]
        if not names:
            sys.exit(f"view_figures.py: no {direction} matches {label}")
        claimed.update(names)
        setup = figures(slow, "setup", names)
        hold_slow = figures(slow, "hold", names)
        hold_fast = figures(fast, "hold", names)
        late_slow = figures(slow, "rising_edge", names)
        late_fast = figures(fast, "rising_edge", names)
        hold = f"{max(hold_slow):,.1f} / {max(hold_fast):,.1f} ps" if hold_slow and hold_fast else ""
        buses = sorted({bus(name) for name in names})
        print(f"  {label}: {len(names)} pins ({', '.join(buses)})")
        print(f"      setup {span(setup)}  hold {hold}  out {span(late_slow)}  out fast {span(late_fast)}")


if __name__ == "__main__":
    main()

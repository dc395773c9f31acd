import argparse
import gzip
import json
import re

# Every figure moves 1.0 ps to the pessimistic side, on top of the widening for
# curvature, to cover interpolation between table points.
GUARD = 1.0

KIT_ATTRIBUTES = (
    "input_threshold_pct_rise", "input_threshold_pct_fall",
    "output_threshold_pct_rise", "output_threshold_pct_fall",
    "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
    "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall",
    "slew_derate_from_library", "nom_process", "nom_temperature", "nom_voltage",
)

SRAM_NOTE = "SRAM arcs come from typical-only views, so the figures through them are estimates."


def kit_header(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read(20000)
    found = {}
    for name in KIT_ATTRIBUTES:
        match = re.search(r"\b%s\s*:\s*([0-9.]+)\s*;" % name, text)
        if not match:
            raise SystemExit("%s: no %s" % (path, name))
        found[name] = match.group(1)
    return found


def losses(grid, between, sign):
    """What the line between the ends of each interval of the first axis loses at its midpoint, at both ends."""
    shift = [[0.0] * len(grid[0]) for _ in grid]
    for index, middle in enumerate(between):
        for column, value in enumerate(middle):
            line = (grid[index][column] + grid[index + 1][column]) / 2.0
            loss = sign * (value - line)
            for end in (index, index + 1):
                shift[end][column] = max(shift[end][column], loss)
    return shift


def widened(grid, row_between, column_between, sign):
    rows = losses(grid, row_between, sign)
    columns = transposed(losses(transposed(grid), transposed(column_between), sign))
    return [[value + sign * (rows[row][column] + columns[row][column] + GUARD)
             for column, value in enumerate(values)] for row, values in enumerate(grid)]


def transposed(rows):
    return [list(column) for column in zip(*rows)]


def load_table(axes, data):
    """Clock-to-output tables by load (rows) and clock slew (columns), from one line along each axis."""
    reference = axes["load"][data["loads"].index(data["reference_load"])]
    offsets = [value - reference for value in axes["clock"]]
    middle_offsets = [value - reference for value in axes["clock_between"]]
    grid = [[value + offset for offset in offsets] for value in axes["load"]]
    load_between = [[value + offset for offset in offsets] for value in axes["load_between"]]
    clock_between = [[value + offset for offset in middle_offsets] for value in axes["load"]]
    return grid, load_between, clock_between


def number(value):
    return "%.3f" % value


def row(values):
    return '"%s"' % ", ".join(number(value) for value in values)


def table(name, template, rows, indent):
    pad = " " * indent
    lines = ["%s%s (%s) {" % (pad, name, template)]
    lines.append("%s  values ( \\" % pad)
    body = [row(values) for values in rows]
    lines.append(", \\\n".join("%s    %s" % (pad, text) for text in body) + " \\")
    lines.append("%s  );" % pad)
    lines.append("%s}" % pad)
    return lines


def scalar(name, value, indent):
    pad = " " * indent
    return ["%s%s (scalar) {" % (pad, name), '%s  values ("%s");' % (pad, number(value)), "%s}" % pad]


def pin_lines(port, side, data, indent):
    pad = " " * indent
    lines = ["%spin (\"%s\") {" % (pad, port["name"])]
    lines.append("%s  direction : %s;" % (pad, port["direction"]))
    if port.get("clock"):
        lines.append("%s  clock : true;" % pad)
    lines.append("%s  capacitance : %s;" % (pad, number(port["capacitance"])))
    for tree in port.get("tree", []):
        lines.append("%s  timing () {" % pad)
        lines.append("%s    timing_type : %s;" % (pad, tree["type"]))
        lines.append("%s    timing_sense : positive_unate;" % pad)
        lines += scalar("cell_rise", tree["rise"], indent + 4)
        lines += scalar("cell_fall", tree["fall"], indent + 4)
        lines.append("%s  }" % pad)
    for arc in port.get("arcs", []):
        lines.append("%s  timing () {" % pad)
        lines.append("%s    related_pin : \"%s\";" % (pad, arc["related"]))
        lines.append("%s    timing_type : %s;" % (pad, arc["type"]))
        if arc["type"] == "rising_edge":
            lines.append("%s    timing_sense : non_unate;" % pad)
            figures = arc[side]
            sign = 1.0 if side == "late" else -1.0
            for edge in ("rise", "fall"):
                for name in ("cell_" + edge, edge + "_transition"):
                    if figures.get(name) is None:
                        continue
                    grid = widened(*load_table(figures[name], data), sign)
                    lines += table(name, "clock_to_output", transposed(grid), indent + 4)
        else:
            for edge in ("rise", "fall"):
                if arc.get(edge) is None:
                    continue
                grid = widened(arc[edge], arc[edge + "_between"], arc[edge + "_clock_between"], 1.0)
                lines += table(edge + "_constraint", "constraint", grid, indent + 4)
        lines.append("%s  }" % pad)
    lines.append("%s}" % pad)
    return lines


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def liberty(data, side):
    kit = kit_header(data["kit_library"])
    means = ", ".join("%s %.1f ps" % (name, clock["mean"]) for name, clock in data["clocks"].items())
    reader = "-max" if side == "late" else "-min"
    lines = [
        "/* Written by flow/views.tcl from 6_final.odb and 6_final.spef in the %s mode at the %s corner. */"
        % (data["mode"], data["corner"]),
        "/* %s */" % SRAM_NOTE,
        "/* Mean clock arrival over every register of each clock: %s. */" % means,
        "/* The mean and the clock tree paths are taken at %g ps of clock slew. */" % data["reference_slew"],
        "/* Clock-to-output arcs are the %s arrivals, so this view is read with read_liberty %s. */"
        % (side, reader),
        "library (%s) {" % data["design"],
        "  comment : \"%s\";" % SRAM_NOTE,
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : \"1pW\";",
        "  capacitive_load_unit (1, ff);",
    ]
    lines += ["  %s : %s;" % (name, kit[name]) for name in KIT_ATTRIBUTES]
    lines += [
        "  voltage_map (VDD, %s);" % kit["nom_voltage"],
        "  voltage_map (VSS, 0);",
        "  lu_table_template (constraint) {",
        "    variable_1 : constrained_pin_transition;",
        "    variable_2 : related_pin_transition;",
        "    index_1 (%s);" % row(data["data_slews"]),
        "    index_2 (%s);" % row(data["clock_slews"]),
        "  }",
        "  lu_table_template (clock_to_output) {",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        "    index_1 (%s);" % row(data["clock_slews"]),
        "    index_2 (%s);" % row(data["loads"]),
        "  }",
    ]

    buses = {}
    singles = []
    for port in data["ports"]:
        name, bit = bus_name(port["name"])
        if bit is None:
            singles.append(port)
        else:
            buses.setdefault(name, []).append((bit, port))
    for name, bits in sorted(buses.items()):
        indices = [bit for bit, _ in bits]
        lines += [
            "  type (%s) {" % name,
            "    base_type : array;",
            "    data_type : bit;",
            "    bit_width : %d;" % len(bits),
            "    bit_from : %d;" % max(indices),
            "    bit_to : %d;" % min(indices),
            "    downto : true;",
            "  }",
        ]

    lines += [
        "  cell (%s) {" % data["design"],
        "    area : %s;" % number(data["area"]),
        "    is_macro_cell : true;",
        "    pg_pin (VDD) {",
        "      voltage_name : VDD;",
        "      pg_type : primary_power;",
        "    }",
        "    pg_pin (VSS) {",
        "      voltage_name : VSS;",
        "      pg_type : primary_ground;",
        "    }",
    ]
    for port in sorted(singles, key=lambda port: port["name"]):
        lines += pin_lines(port, side, data, 4)
    for name, bits in sorted(buses.items()):
        lines += ["    bus (%s) {" % name, "      bus_type : %s;" % name,
                  "      direction : %s;" % bits[0][1]["direction"]]
        for _, port in sorted(bits, key=lambda item: -item[0]):
            lines += pin_lines(port, side, data, 6)
        lines.append("    }")
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Late and early Liberty views from the arcs of flow/views.tcl.")
    parser.add_argument("arcs", help="arcs file written by flow/views.tcl")
    parser.add_argument("late", help="late view (read_liberty -max)")
    parser.add_argument("early", help="early view (read_liberty -min)")
    args = parser.parse_args()
    with open(args.arcs) as stream:
        data = json.load(stream)
    for side, path in (("late", args.late), ("early", args.early)):
        with open(path, "w") as stream:
            stream.write(liberty(data, side))


if __name__ == "__main__":
    main()

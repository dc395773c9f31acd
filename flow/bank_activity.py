#!/usr/bin/env python3
"""Change rate and load enable of every register bank in the bench's workload run."""
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

WRAPPER = "bank_activity_top"
BENCH_INSTANCE = "bench"
MATRIX_VALID = "mat_tvalid"
MATRIX_READY = "mat_tready"
FLOP_TYPE = re.compile(r"^\$(a|al|s)?dff(e|sr|sre|ce)?$|^\$sdffce$")
WINDOW_LINE = re.compile(r"^Measured window: (\d+) nonzeros in (\d+) cycles over beats (\d+) to (\d+)$")


def fail(message):
    sys.exit(f"bank_activity: FAIL {message}")


def run(command, log, cwd):
    started = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n\n")
        handle.flush()
        result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return time.monotonic() - started


def module_of(source, cache):
    # The flop's src points into the always block, so the module is the last one opened above it.
    path, line = source.split("|")[0].rsplit(":", 1)
    line = int(line.split(".")[0])
    if path not in cache:
        cache[path] = Path(path).read_text().splitlines()
    name = None
    for text in cache[path][:line]:
        found = re.match(r"\s*module\s+(\w+)", text)
        if found:
            name = found.group(1)
    if name is None:
        fail(f"no module above {source}")
    return name


def bank_of(driver, variables):
    # Strip struct fields and element selects from the driven name until a declared variable is left.
    name = driver
    while name not in variables:
        shorter = re.sub(r"(\.\w+|\[[^\]]*\])$", "", name)
        if shorter == name:
            fail(f"flop {driver} matches no declared variable")
        name = shorter
    return name


def sample(changes, times):
    # Value of a signal just before each time, for rising-edge flops and the enables they see.
    stamps, values = changes
    result = []
    index = 0
    value = None
    for moment in times:
        while index < len(stamps) and stamps[index] < moment:
            value = values[index]
            index += 1
        result.append(value)
    return result


# SETTINGS
parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", required=True, help="TSV of the banks")
parser.add_argument("--work", help="scratch folder (default build/bank_activity/TOP)")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

root = Path(__file__).resolve().parent.parent
for tool in ("yosys", "verilator"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")

design = json.loads((root / args.design).read_text())
top = design["top"]
bench = design["bench"]
work = Path(args.work or root / "build" / "bank_activity" / top).resolve()
work.mkdir(parents=True, exist_ok=True)
out = Path(args.out).resolve()
models = sorted(str(path.relative_to(root)) for path in (root / "tb" / "models").glob("*.v"))
defines = design.get("defines") or {}
core_clock = design["clocks"][0]["port"]
clock_ports = [clock["port"] for clock in design["clocks"]]
reset_port = design["reset"]["port"]
started = time.monotonic()

# REGISTERS
# Bank names are taken before opt_dff, because its slices lose the driven variable's name.
# The flops and their enables are taken after it.
names_json = work / "names.json"
flops_json = work / "flops.json"
slang = ["read_slang", f"--threads {args.jobs}", "--no-implicit-memories", f"--top {top}"]
slang += [f"-D {key}={value}" for key, value in defines.items()]
slang += [f"-I {folder}" for folder in design.get("inc") or []]
slang += design["files"]
script = [
    f"read_verilog -sv -lib {' '.join(models)}",
    " ".join(slang),
    f"hierarchy -top {top}",
    "proc",
    "opt_clean",
    f"write_json {names_json}",
    "opt_dff",
    "opt_clean",
    f"write_json {flops_json}",
]
(work / "registers.ys").write_text("\n".join(script) + "\n")
yosys_seconds = run(["yosys", "-q", "-s", work / "registers.ys"], work / "yosys.log", root)

# Bank names
named = json.loads(names_json.read_text())["modules"][top]
variables = {name for name, net in named["netnames"].items()
             if not net["hide_name"] and "hdlname" in net["attributes"]}
bank_names = set()
for name, cell in named["cells"].items():
    if "$mem" in cell["type"] or "latch" in cell["type"]:
        fail(f"{cell['type']} cell {name} is not a flip-flop")
    if not FLOP_TYPE.match(cell["type"]):
        continue
    if not name.startswith("$driver$"):
        fail(f"flop {name} carries no driven name")
    bank_names.add(bank_of(name[len("$driver$"):], variables))

# Nets, ports and clock gates
netlist = json.loads(flops_json.read_text())["modules"][top]
aliases = {}
for name, net in netlist["netnames"].items():
    if net["hide_name"]:
        continue
    for index, bit in enumerate(net["bits"]):
        aliases.setdefault(bit, []).append((name, index))
port_of = {}
for name, port in netlist["ports"].items():
    for bit in port["bits"]:
        port_of[bit] = name
gates = {}
for name, cell in netlist["cells"].items():
    if cell["type"].startswith("ICG"):
        gates[cell["connections"]["GCLK"][0]] = cell
missing = sorted(bank_names - set(netlist["netnames"]))
if missing:
    fail(f"opt_dff removed the variables {', '.join(missing)}")
widths = {name: len(netlist["netnames"][name]["bits"]) for name in bank_names}


def clock_root(bit, terms):
    if bit in port_of:
        return port_of[bit]
    if bit in gates:
        gate = gates[bit]
        terms += [(gate["connections"]["ENA"][0], 1), (gate["connections"]["SE"][0], 1)]
        return clock_root(gate["connections"]["CLK"][0], terms)
    fail(f"clock bit {bit} is neither a port nor a clock gate output")


# Flops and their enables
banks = {}
for name, cell in sorted(netlist["cells"].items()):
    kind = cell["type"]
    if "$mem" in kind or "latch" in kind:
        fail(f"{kind} cell {name} is not a flip-flop")
    if not FLOP_TYPE.match(kind):
        continue
    connections = cell["connections"]
    terms = []
    if "EN" in connections:
        terms.append((connections["EN"][0], int(cell["parameters"]["EN_POLARITY"], 2)))
    clock = clock_root(connections["CLK"][0], terms)
    if "EN" in connections and len(terms) > 1:
        fail(f"flop {name} has both an enable and a clock gate")
    enable = ("gate" if "EN" not in connections else "EN", tuple(terms)) if terms else None
    for bit in connections["Q"]:
        owners = [(wire, index) for wire, index in aliases.get(bit, []) if wire in bank_names]
        if len(owners) != 1:
            fail(f"flop {name} output bit {bit} belongs to {len(owners)} banks")
        wire, index = owners[0]
        bank = banks.setdefault(wire, {"clocks": set(), "bits": {}, "sources": set()})
        bank["clocks"].add(clock)
        bank["bits"][index] = enable
        bank["sources"].add(cell["attributes"].get("src", ""))

# Clock and module of each bank
modules = {}
for name, bank in banks.items():
    if len(bank["clocks"]) != 1:
        fail(f"bank {name} is on clocks {sorted(bank['clocks'])}")
    found = {module_of(source, modules) for source in bank["sources"] if source}
    if len(found) != 1:
        fail(f"bank {name} comes from modules {sorted(found)}")
    bank["module"] = found.pop()
dropped = sorted(bank_names - set(banks))

# Up to three public names of each enable bit are dumped, because Verilator may drop some.
enable_names = {}
for bank in banks.values():
    for enable in bank["bits"].values():
        for bit, _ in enable[1] if enable else ():
            if bit not in enable_names and not isinstance(bit, str):
                ranked = sorted(aliases.get(bit, []), key=lambda alias: (
                    len(netlist["netnames"][alias[0]]["bits"]), alias[0].count("."), alias[0]))
                enable_names[bit] = ranked[:3]

# SIMULATION
# Wrapper around the bench
bench_text = "\n".join((root / path).read_text() for path in bench["files"])
instance = re.search(r"^\s*(`\w+|" + re.escape(top) + r")\s+(\w+)\s*\(", bench_text, re.MULTILINE)
if instance is None:
    fail("no instance of the design in the bench")
dut = f"{WRAPPER}.{BENCH_INSTANCE}.{instance.group(2)}"
vcd = work / "activity.vcd"
(work / "top.sv").write_text(f"""`timescale {bench.get('timescale', '1ns/1ps')}
module {WRAPPER};
  {bench['top']} {BENCH_INSTANCE} ();

  initial begin
    $dumpfile("{vcd}");
    $dumpvars(0, {BENCH_INSTANCE}.{instance.group(2)});
  end
endmodule
""")

# Verilator ignores the arguments of $dumpvars, so the trace is cut down by scope instead.
traced = set(banks) | set(clock_ports) | {MATRIX_VALID, MATRIX_READY, reset_port}
traced |= {wire for names in enable_names.values() for wire, _ in names}
widest = max(len(netlist["netnames"][name]["bits"]) for name in traced)
(work / "trace.vlt").write_text("`verilator_config\ntracing_off -scope \"*\"\n" + "".join(
    f"tracing_on -scope \"{dut}.{name}\"\n" for name in sorted(traced)))

# Build and run
bench_defines = {**defines, **(bench.get("defines") or {})}
build = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", WRAPPER,
         "--Mdir", work / "obj", "-j", str(args.jobs),
         "--trace-max-width", str(max(256, widest)), "--trace-max-array", "4096"]
build += [f"-D{key}={value}" for key, value in bench_defines.items()]
build += [f"-I{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
build += [work / "trace.vlt", *models, *design["files"], *bench["files"], work / "top.sv"]
build_seconds = run(build, work / "build.log", root)

plusargs = bench["plusargs"][0].split() + [f"+period_ns={design['clocks'][0]['period_ns']:g}"]
if vcd.exists():
    vcd.unlink()
run_seconds = run([work / "obj" / f"V{WRAPPER}", *plusargs], work / "run.log", root)
printed = (work / "run.log").read_text().splitlines()[2:]
verdicts = [line for line in printed if line.startswith("BENCH ")]
if verdicts != ["BENCH PASS"] or any(line.startswith("%Error") for line in printed):
    fail(f"the workload run did not pass ({verdicts[-1] if verdicts else 'no verdict'}), see {work / 'run.log'}")
figures = dict(line.split()[1:3] for line in printed if line.startswith("FIGURE "))
measured = next((WINDOW_LINE.match(line) for line in printed if WINDOW_LINE.match(line)), None)

# DUMP
prefix = dut + "."
scopes = []
variables_vcd = {}
codes = {}
scale = None
with open(vcd) as handle:
    header = ""
    for line in handle:
        header += line
        if "$enddefinitions" in line:
            break
    for token in re.finditer(r"\$(\w+)(.*?)\$end", header, re.DOTALL):
        keyword, body = token.group(1), token.group(2).split()
        if keyword == "scope":
            scopes.append(body[1])
        elif keyword == "upscope":
            scopes.pop()
        elif keyword == "timescale":
            unit = re.fullmatch(r"(\d+)\s*(s|ms|us|ns|ps|fs)", "".join(body))
            if unit is None:
                fail(f"unreadable timescale {' '.join(body)}")
            scale = int(unit.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[unit.group(2)]
        elif keyword == "var":
            full = ".".join(scopes + [body[3]])
            if full.startswith(prefix):
                variables_vcd.setdefault(full[len(prefix):], []).append((body[2], int(body[1])))
                codes[body[2]] = ([], [])
    if scale is None:
        fail("the dump has no timescale")
    moment = 0
    for line in handle:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        first = line[0]
        if first == "#":
            moment = int(line[1:])
            continue
        if first in "bB":
            value, code = line[1:].split(" ", 1)
        elif first in "01":
            value, code = first, line[1:]
        else:
            fail(f"unparsed dump line {line[:60]!r}")
        if code not in codes:
            continue
        stamps, values = codes[code]
        stamps.append(moment)
        values.append(int(value, 2))


def signal(name):
    # Unpacked elements come in declaration order, so the first is the most significant part.
    if name in variables_vcd:
        return variables_vcd[name]
    element = re.compile(re.escape(name) + r"(\[\d+\])+")
    return [part for key, parts in variables_vcd.items() if element.fullmatch(key) for part in parts]


def combined(name, times):
    parts = signal(name)
    if not parts:
        fail(f"{name} is not in the dump")
    total = [0] * len(times)
    for code, width in parts:
        values = sample(codes[code], times)
        if None in values:
            fail(f"{name} has no value before {times[0] * scale:.3f} ns")
        total = [(high << width) | low for high, low in zip(total, values)]
    return total


def edges(name):
    parts = signal(name)
    if len(parts) != 1:
        fail(f"clock {name} is not in the dump")
    stamps, values = codes[parts[0][0]]
    return [stamp for stamp, value, before in zip(stamps, values, [0] + values) if value and not before]


# WINDOW
core_edges = edges(core_clock)
if measured:
    first_beat, last_beat, window_cycles = int(measured.group(3)), int(measured.group(4)), int(measured.group(2))
    valid = combined(MATRIX_VALID, core_edges)
    ready = combined(MATRIX_READY, core_edges)
    taken = [index for index, (high, ack) in enumerate(zip(valid, ready)) if high and ack]
    if len(taken) <= last_beat:
        fail(f"the dump shows {len(taken)} matrix beats, the window ends at beat {last_beat}")
    start, stop = taken[first_beat], taken[last_beat]
    if stop - start != window_cycles:
        fail(f"the dump gives {stop - start} cycles for the window, the bench {window_cycles}")
    window = f"the bench's measured window, matrix beats {first_beat} to {last_beat}"
else:
    reset = combined(reset_port, core_edges)
    if 1 not in reset:
        fail(f"{reset_port} never rises in the dump")
    start, stop = reset.index(1), len(core_edges) - 1
    window = "the whole run after reset (the run prints no measured window)"
if "cycles" in figures and abs(len(core_edges) - int(figures["cycles"])) > 1:
    fail(f"the dump has {len(core_edges)} core edges, the bench counts {figures['cycles']} cycles")
span = (core_edges[start], core_edges[stop])
samples = {core_clock: core_edges[start:stop + 1]}
# Other clocks, up to their first edge past the window
for clock in clock_ports[1:]:
    clock_edges = edges(clock)
    inside = [stamp for stamp in clock_edges if span[0] <= stamp < span[1]]
    inside += [stamp for stamp in clock_edges if stamp >= span[1]][:1]
    if len(inside) < 2:
        fail(f"{clock} has no edges in the window")
    samples[clock] = inside

# MEASUREMENT
enable_low = {}


def inactive(enable, clock):
    # Window edges with every term off
    key = (enable, clock)
    if key not in enable_low:
        times = samples[clock][:-1]
        active = [False] * len(times)
        for bit, polarity in enable[1]:
            if isinstance(bit, str):
                active = [on or bit == str(polarity) for on in active]
                continue
            name = next((wire for wire, _ in enable_names[bit] if signal(wire)), None)
            if name is None:
                enable_low[key] = None
                return None
            index = dict(enable_names[bit])[name]
            values = combined(name, times)
            active = [on or ((value >> index) & 1) == polarity for on, value in zip(active, values)]
        enable_low[key] = active.count(False) / len(times)
    return enable_low[key]


def enable_label(enable):
    terms = []
    for bit, polarity in enable[1]:
        if isinstance(bit, str):
            terms.append(f"1'b{bit}")
            continue
        name = next((wire for wire, _ in enable_names[bit] if signal(wire)), None)
        if name is None:
            return "unnamed"
        index, width = dict(enable_names[bit])[name], len(netlist["netnames"][name]["bits"])
        terms.append(("" if polarity else "!") + (name if width == 1 else f"{name}[{index}]"))
    return " | ".join(terms)


# Bank rows
rows = []
for name, bank in banks.items():
    parts = signal(name)
    if not parts:
        fail(f"bank {name} has no dump data")
    if sum(width for _, width in parts) != widths[name]:
        fail(f"bank {name} is {widths[name]} bits in Yosys and {sum(width for _, width in parts)} in the dump")
    clock = next(iter(bank["clocks"]))
    values = combined(name, samples[clock])
    mask = sum(1 << index for index in bank["bits"])
    cycles = len(values) - 1
    flips = [((after ^ before) & mask).bit_count() for before, after in zip(values, values[1:])]
    bits = len(bank["bits"])
    enables = list(bank["bits"].values())
    distinct = set(enables)
    if distinct == {None}:
        kind, label, low = "no", "", None
    else:
        loaded = [enable for enable in enables if enable]
        kinds = {enable[0] for enable in loaded}
        kind = "gated clock" if kinds == {"gate"} else "yes" if kinds == {"EN"} else "mixed"
        if len(loaded) < bits:
            kind = f"{len(loaded)} of {bits} bits"
        label = enable_label(loaded[0]) if len(set(loaded)) == 1 else f"{len(set(loaded))} enables"
        lows = [inactive(enable, clock) for enable in loaded]
        low = None if None in lows else sum(lows) / len(lows)
    rows.append({
        "bank": name,
        "module": bank["module"],
        "clock": clock,
        "bits": bits,
        "cycles": cycles,
        "changed_cycles": sum(1 for flip in flips if flip),
        "change_fraction": sum(1 for flip in flips if flip) / cycles,
        "toggles_per_bit_cycle": sum(flips) / (bits * cycles),
        "enable": kind,
        "enable_signal": label or "-",
        "enable_low": "-" if kind == "no" else "n/a" if low is None else f"{low:.4f}",
    })
rows.sort(key=lambda row: (-row["bits"], row["bank"]))

# REPORT
out.parent.mkdir(parents=True, exist_ok=True)
columns = list(rows[0])
with open(out, "w") as handle:
    handle.write("\t".join(columns) + "\n")
    for row in rows:
        cells = [f"{row[column]:.4f}" if column == "change_fraction" else
                 f"{row[column]:.5f}" if column == "toggles_per_bit_cycle" else str(row[column])
                 for column in columns]
        handle.write("\t".join(cells) + "\n")

# Summary
total = sum(row["bits"] for row in rows)
plain = sum(row["bits"] for row in rows if row["enable"] == "no")
gated = sum(row["bits"] for row in rows if row["enable"] == "gated clock")
quiet = [row for row in rows if row["change_fraction"] < 0.1]
measured_low = sum(row["bits"] for row in rows if row["enable"] != "no" and row["enable_low"] != "n/a")
print(f"{top}: window from {window}")
print(f"  {stop - start} {core_clock} cycles, {span[0] * scale:.1f} ns to {span[1] * scale:.1f} ns"
      + "".join(f", {len(samples[clock]) - 1} {clock} cycles" for clock in clock_ports[1:]))
if figures:
    print("  FIGURE lines give no window: " + ", ".join(f"{key} {value}" for key, value in figures.items()))
print(f"  {len(rows)} banks, {total} flops")
if dropped:
    print(f"  left no flop after opt_dff: {', '.join(dropped)}")
print(f"  no enable           {plain:6d} bits")
print(f"  enable              {total - plain:6d} bits ({gated} of them on gated clocks, enable low measured for {measured_low})")
print(f"  change below 10%    {sum(row['bits'] for row in quiet):6d} bits, in {len(quiet)} banks whose value changes"
      f" in fewer than 10% of cycles ({sum(row['bits'] for row in quiet if row['enable'] == 'no')} bits with no enable)")
print(f"  yosys {yosys_seconds:.0f} s, verilator build {build_seconds:.0f} s, run {run_seconds:.1f} s,"
      f" total {time.monotonic() - started:.0f} s")
print(f"  wrote {out}")

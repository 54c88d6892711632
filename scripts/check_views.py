# Hand-off view check

import fnmatch
import re
import sys
import tomllib
from pathlib import Path

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
CLOCKED_OUTPUT = {"xpart": "rdo_valid", "xeng": "vis_valid"}
FLAT_RUNS = [f"flat_{corner}_{mode}.log" for corner in ("slow", "fast") for mode in ("func", "shift")]
OUTLINE_TOLERANCE = 0.001
BUDGET_TOLERANCE = 1e-6

EXPECTED = {
    "xpart": ["xpart.gds", "xpart.def", "xpart.lef", "xpart_slow.lib", "xpart_typ.lib", "xpart_fast.lib",
              "xpart.v", "xpart_slow.spef", "xpart_typ.spef", "xpart_fast.spef", "xpart.sdc", "xpart_func.sdc", "xpart_shift.sdc", "xpart_abstract.sdc",
              "xpart_ports.toml"],
    "xeng": ["xeng.gds", "xeng.def", "xeng.lef", "xeng_slow.lib", "xeng_typ.lib", "xeng_fast.lib",
             "xeng.v", "xeng_slow.spef", "xeng_typ.spef", "xeng_fast.spef", "xeng.sdc", "xeng_func.sdc", "xeng_shift.sdc", "xeng_views.sdc",
             "htree/htree.tcl", "htree/htree_wires.tcl", "htree/clock_common.tcl", "htree/xeng_htree.csv",
             "flat_timing/summary.txt"] + [f"flat_timing/{run}" for run in FLAT_RUNS],
    ".": ["port_budgets.rst"],
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


# Check that every view is there and not empty
def check_files(root):
    print("views: files")
    for level, names in EXPECTED.items():
        for name in names:
            path = root / level / name
            if not path.is_file():
                fail(f"{path}: missing")
            elif path.stat().st_size == 0:
                fail(f"{path}: empty")
            else:
                print(f"  {path.relative_to(root).as_posix():36s} {path.stat().st_size:>11,d} bytes")


# Read a Liberty view's header and the first rise delay from clk to one output
def liberty_arc(path, pin):
    text = path.read_text()
    name = re.search(r'library\s*\(\s*"?(\w+)"?\s*\)', text)
    voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    start = text.find(f'pin("{pin}")')
    arc = None
    if start >= 0:
        arc = re.search(r'related_pin\s*:\s*"clk";\s*timing_type\s*:\s*rising_edge;.*?cell_rise\(\w+\)\s*\{\s*'
                        r'values\("([-\d.eE]+)', text[start:start + 4000], re.S)
    if not (name and voltage and temperature and arc):
        return None
    return name.group(1), float(voltage.group(1)), float(temperature.group(1)), float(arc.group(1))


# Check each corner's header and that clock to output shrinks from slow to fast
def check_liberty(root):
    print("views: Liberty headers and one clock-to-output arc")
    for level, pin in CLOCKED_OUTPUT.items():
        delays = {}
        for corner, (voltage, temperature) in CORNERS.items():
            path = root / level / f"{level}_{corner}.lib"
            if not path.is_file():
                continue
            found = liberty_arc(path, pin)
            if found is None:
                fail(f"{path}: no header or no clk -> {pin} arc")
                continue
            name, lib_voltage, lib_temperature, delay = found
            print(f"  {path.name:16s} library {name}, {lib_voltage:.2f} V, {lib_temperature:.0f} C, "
                  f"clk -> {pin} rise {delay:.3f} ns")
            if name != f"{level}_{corner}":
                fail(f"{path}: library {name}, not {level}_{corner}")
            if abs(lib_voltage - voltage) > 1e-6 or abs(lib_temperature - temperature) > 1e-6:
                fail(f"{path}: {lib_voltage} V, {lib_temperature} C, not the {corner} corner")
            delays[corner] = delay
        if len(delays) == 3 and not delays["slow"] > delays["typ"] > delays["fast"]:
            fail(f"{level}: clk -> {pin} is not slowest at slow and fastest at fast: {delays}")


def lef_size(path):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text()) if path.is_file() else None
    return (float(match.group(1)), float(match.group(2))) if match else None


# Stream both GDS files, and compare the partition inside the top with the partition's own
def check_gds(root):
    print("views: GDS")
    try:
        import klayout.db as kdb
    except ImportError:
        fail("no klayout module to read the GDS views")
        return
    counts = {}
    for level in ("xpart", "xeng"):
        path = root / level / f"{level}.gds"
        if not path.is_file():
            continue
        layout = kdb.Layout()
        layout.read(str(path))
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [level]:
            fail(f"{path}: top cells {tops}, not {level}")
            continue
        top = layout.top_cell()
        size = lef_size(root / level / f"{level}.lef")
        box = top.dbbox()
        print(f"  {path.name}: top cell {level}, {box.width():.2f} x {box.height():.2f} um, "
              f"box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), LEF {size}")
        if size is None or box.width() < size[0] - 0.01 or box.height() < size[1] - 0.01:
            fail(f"{path}: the cell does not cover the abstract's outline {size}")
        elif (box.left < -OUTLINE_TOLERANCE or box.bottom < -OUTLINE_TOLERANCE
              or box.right > size[0] + OUTLINE_TOLERANCE or box.top > size[1] + OUTLINE_TOLERANCE):
            fail(f"{path}: the cell's box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) "
                 f"reaches beyond the abstract's outline (0, 0) to ({size[0]:.3f}, {size[1]:.3f})")
        partition = layout.cell("xpart")
        if partition is None:
            fail(f"{path}: no xpart cell")
            continue
        shapes = sum(partition.shapes(layer).size() for layer in layout.layer_indexes())
        counts[level] = (shapes, partition.child_instances())
        if level == "xeng":
            placed = sum(1 for inst in top.each_inst() if inst.cell.name == "xpart")
            print(f"  xeng.gds: {placed} xpart instances, each {shapes} shapes and {partition.child_instances()} cells")
            if placed != 4:
                fail(f"{path}: {placed} xpart instances, not 4")
    if len(counts) == 2 and counts["xpart"] != counts["xeng"]:
        fail(f"the xpart cell in xeng.gds differs from xpart.gds: {counts['xeng']} against {counts['xpart']}")


# Check the H-tree view's header and contents
def check_htree(root):
    print("views: H-tree view")
    path = root / "xeng" / "htree" / "xeng_htree.csv"
    if not path.is_file():
        return
    lines = path.read_text().splitlines()
    if not lines or "written by scripts/htree_view.tcl" not in lines[0]:
        fail(f"{path}: no header naming its script")
    kinds = {}
    layers = set()
    for line in lines:
        if line.startswith("#") or line.startswith("kind,"):
            continue
        fields = line.split(",")
        kinds[fields[0]] = kinds.get(fields[0], 0) + 1
        if fields[0] == "corridor":
            layers.add(fields[2])
    print(f"  {path.name}: {kinds}")
    if kinds.get("tap", 0) != 4 or kinds.get("buffer", 0) == 0 or layers != {"TopMetal1", "TopMetal2"}:
        fail(f"{path}: expected 4 taps, buffers and corridors on TopMetal1 and TopMetal2")


# Check that each flat timing run finished clean and holds the broadcast and readout rows
def check_flat(root):
    print("views: flat timing logs")
    for run in FLAT_RUNS:
        path = root / "xeng" / "flat_timing" / run
        if not path.is_file():
            continue
        text = path.read_text()
        block = re.search(r"broadcast and readout, setup and hold.*?broadcast and readout done", text, re.S)
        rows = len(re.findall(r"^  u_part\d \S+\s+(?:setup|hold)\s", block.group(0), re.M)) if block else 0
        done = re.search(r"^flat timing: \w+ \w+ done, (\d+) failed", text, re.M)
        print(f"  {run}: {rows} broadcast and readout rows, {done.group(0) if done else 'unfinished'}")
        if not done or done.group(1) != "0" or rows == 0:
            fail(f"{path}: unfinished, failed or without broadcast and readout rows")


RC_CORNERS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}


# Check that each SPEF view is of its level and at its corner's RC corner, by its capacitance unit
def check_spef(root):
    print("views: SPEF headers")
    for level in ("xpart", "xeng"):
        for corner, unit in RC_CORNERS.items():
            path = root / level / f"{level}_{corner}.spef"
            if not path.is_file():
                continue
            with path.open() as spef:
                header = spef.read(2000)
            design = re.search(r'^\*DESIGN "(\w+)"', header, re.M)
            found = re.search(r"^\*C_UNIT (\S+) PF$", header, re.M)
            divider = re.search(r"^\*DIVIDER (\S)$", header, re.M)
            if not (design and found and divider):
                fail(f"{path}: no *DESIGN, *C_UNIT or *DIVIDER line")
                continue
            print(f"  {path.name:16s} design {design.group(1)}, capacitance unit {found.group(1)} pF, "
                  f"divider {divider.group(1)}")
            if design.group(1) != level:
                fail(f"{path}: design {design.group(1)}, not {level}")
            if divider.group(1) != "|":
                fail(f"{path}: divider {divider.group(1)}, where the flat names hold '/' and need '|'")
            if abs(float(found.group(1)) - unit) > 1e-9:
                fail(f"{path}: capacitance unit {found.group(1)} pF, not {unit} pF of the {corner} RC corner")


# Signal pins of an abstract and their directions
def lef_directions(path):
    directions = {}
    pin = None
    use = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
            directions[pin] = None
        elif pin and words[:1] == ["DIRECTION"]:
            directions[pin] = words[1].lower()
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words == ["END", pin]:
            if use in ("POWER", "GROUND"):
                del directions[pin]
            elif directions[pin] not in ("input", "output"):
                fail(f"{path}:{number}: pin {pin} has direction {directions[pin]}")
            pin = None
    return directions


SDC_PORTS = r"\[get_ports \{([^{}]*)\}\]"
SDC_RULES = {
    "set_input_delay": re.compile(r"set_input_delay (\S+) -clock \[get_clocks \{\S+\}\]((?: -[a-z_]+)*)"
                                  r"(?: -reference_pin \[get_pins \{[^{}]*\}\])? " + SDC_PORTS + "$"),
    "set_output_delay": re.compile(r"set_output_delay (\S+) -clock \[get_clocks \{\S+\}\]((?: -[a-z_]+)*)"
                                   r"(?: -reference_pin \[get_pins \{[^{}]*\}\])? " + SDC_PORTS + "$"),
    "set_case_analysis": re.compile(r"set_case_analysis (\S+) " + SDC_PORTS + "$"),
    "create_clock": re.compile(r"create_clock -name \S+ -period \S+(?: -waveform \{[^{}]*\})? " + SDC_PORTS + "$"),
    "set_driving_cell": re.compile(r"set_driving_cell -lib_cell (\S+) .*" + SDC_PORTS + "$"),
    "set_load": re.compile(r"set_load -pin_load (\S+) " + SDC_PORTS + "$"),
}
DELAY_FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay"}


# Port constraints as the timer wrote them back: delays, constants, clocks, drivers and loads
def read_port_constraints(path):
    found = {"input": {}, "output": {}, "constant": set(), "clock": set(), "driver": {}, "load": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        command = line.split(" ", 1)[0]
        if command not in SDC_RULES:
            continue
        match = SDC_RULES[command].match(line)
        if not match:
            fail(f"{path}:{number}: cannot read {line}")
            continue
        ports = match.groups()[-1].split()
        if command in ("set_input_delay", "set_output_delay"):
            flags = match.group(2).split()
            if not set(flags) <= DELAY_FLAGS:
                fail(f"{path}:{number}: unexpected options {flags}")
                continue
            sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
            edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
            for port in ports:
                delays = found["input" if command == "set_input_delay" else "output"].setdefault(port, {})
                for side in sides:
                    for edge in edges:
                        delays.setdefault((side, edge), set()).add(float(match.group(1)))
        elif command == "set_case_analysis":
            found["constant"].update(ports)
        elif command == "create_clock":
            found["clock"].update(ports)
        elif command == "set_driving_cell":
            found["driver"].update({port: match.group(1) for port in ports})
        else:
            found["load"].update({port: float(match.group(1)) for port in ports})
    return found


# Compare one port's delays with its budget [min, max]
def budget_differs(delays, budget):
    for side, wanted in zip(("min", "max"), budget):
        for edge in ("rise", "fall"):
            values = delays.get((side, edge), set())
            if len(values) != 1 or abs(next(iter(values)) - wanted) > BUDGET_TOLERANCE:
                return f"-{side} {edge} {sorted(values) or 'none'}"
    return None


# Check the partition's port budgets against the constraints that the read-back timed with
def check_budgets(root):
    print("views: partition port budgets against the read-back constraints")
    path = root / "xpart" / "xpart_ports.toml"
    lef = root / "xpart" / "xpart.lef"
    if not path.is_file() or not lef.is_file():
        fail(f"no {path} or {lef}")
        return
    budgets = tomllib.loads(path.read_text())
    entries = budgets.get("timing", {}).get("port", [])
    modes = [mode["name"] for mode in budgets.get("mode", [])]
    if not entries or not modes:
        fail(f"{path}: no modes or no port budgets")
        return
    directions = lef_directions(lef)
    for mode in modes:
        sdc = root / f"readback_xpart_{mode}.sdc"
        if not sdc.is_file():
            fail(f"{sdc}: missing, so the {mode} budgets cannot be checked")
            continue
        found = read_port_constraints(sdc)
        active = [entry for entry in entries if mode in entry.get("modes", modes)]
        held = found["constant"] | found["clock"]
        matched = 0
        notes = []
        for port, direction in sorted(directions.items()):
            kind = direction
            delays = found[kind].get(port)

            # Delays: the first budget of the port's direction that names it
            budget = next((entry[f"{kind}_ns"] for entry in active if f"{kind}_ns" in entry
                           and any(fnmatch.fnmatchcase(port, name) for name in entry["name"])), None)
            role = "clock" if port in found["clock"] else "held constant"
            if budget is not None and port in held and delays is None:
                notes.append(f"{port} ({role}, no delay)")
            elif budget is not None:
                differs = budget_differs(delays or {}, budget)
                if differs:
                    fail(f"{sdc.name}: {kind} {port} budget {budget} ns, constraint {differs}")
                else:
                    matched += 1
            elif delays is not None and port in held:
                notes.append(f"{port} ({role}, delay without budget)")
            elif delays is not None:
                fail(f"{sdc.name}: {kind} {port} carries a delay that no budget covers")
            elif port in held:
                notes.append(f"{port} ({role}, neither budget nor delay)")
            else:
                fail(f"{sdc.name}: {kind} {port} has neither a budget nor a delay")

            # Drivers and loads
            for entry in active:
                if not any(fnmatch.fnmatchcase(port, name) for name in entry["name"]):
                    continue
                if kind == "input" and "driver" in entry and found["driver"].get(port) != entry["driver"]:
                    fail(f"{sdc.name}: input {port} driven by {found['driver'].get(port)}, budget {entry['driver']}")
                load = found["load"].get(port)
                if kind == "output" and "load_ff" in entry and (load is None or abs(load - entry["load_ff"]) > 1e-6):
                    fail(f"{sdc.name}: output {port} loaded with {load} fF, budget {entry['load_ff']} fF")
        print(f"  {mode}: {matched} of {len(directions)} ports carry exactly their budgets; "
              f"not compared: {', '.join(notes) or 'none'}")


CHECKS = {"files": check_files, "liberty": check_liberty, "spef": check_spef, "gds": check_gds,
          "htree": check_htree, "budgets": check_budgets, "flat": check_flat}


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/views")
    names = sys.argv[2:] or list(CHECKS)
    for name in names:
        if name not in CHECKS:
            fail(f"no check {name}, only {', '.join(CHECKS)}")
            continue
        CHECKS[name](root)
    print(f"views: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

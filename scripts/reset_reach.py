#!/usr/bin/env python3
"""Registers without reset that reach a control output"""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Cells that the RTL instantiates, read as black boxes
STUBS = """
(* blackbox *) module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK); endmodule
(* blackbox *) module RM_IHPSG13_1P_512x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN,
    input [8:0] A_ADDR, input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM,
    input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
    input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM); endmodule
(* blackbox *) module RM_IHPSG13_1P_64x64_c2_bm_bist (input A_CLK, input A_MEN, input A_WEN, input A_REN,
    input [5:0] A_ADDR, input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM,
    input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
    input [5:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM); endmodule
"""
NO_RESET = re.compile(r"^\$_(DFF_[PN]|DFFE_[PN][PN]|SDFF\w*|SDFFE\w*|SDFFCE\w*)_$")
WITH_RESET = re.compile(r"^\$_(DFF_[PN][PN][01]|DFFE_[PN][PN][01][PN]|DFFSR\w*|DFFSRE\w*|ALDFF\w*)_$")
# Clocks and asynchronous resets are not followed
NOT_FOLLOWED = {"C", "R", "S", "L", "AD"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--outputs", nargs="+", required=True, help="control output ports")
    parser.add_argument("--work", required=True, help="folder for the netlist")
    parser.add_argument("--allow", help="gated registers that may stand without reset: a pattern and its reason a line")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "stubs.v").write_text(STUBS)
    netlist = work / f"{args.top}.json"
    script = (f"read_verilog -lib {work / 'stubs.v'}; read_slang {' '.join(args.files)} --top {args.top}; "
              f"hierarchy -top {args.top}; proc; flatten; memory; opt; techmap; opt_clean; write_json {netlist}")
    print(f"reset reach: elaborating {args.top} from {len(args.files)} files")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-2000:], result.stderr[-2000:])
        print("reset reach: FAIL, elaboration failed")
        sys.exit(1)

    module = json.load(open(netlist))["modules"][args.top]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or not name.startswith("$")):
                names.setdefault(bit, name)

    # Drivers of each bit, and the gated clocks
    drivers = {}
    gated = set()
    for cell_name, cell in module["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    drivers[bit] = (cell_name, cell)
                    if cell["type"] == "sg13g2_slgcp_1":
                        gated.add(bit)

    # Walk back from the control outputs
    seen_bits = set()
    found = defaultdict(lambda: {"bits": 0, "gated": False, "type": ""})
    stack = []
    for port in args.outputs:
        if port not in module["ports"]:
            print(f"reset reach: FAIL, no output {port}")
            sys.exit(1)
        stack.extend(bit for bit in module["ports"][port]["bits"] if isinstance(bit, int))
    unknown_types = set()
    while stack:
        bit = stack.pop()
        if bit in seen_bits:
            continue
        seen_bits.add(bit)
        if bit not in drivers:
            continue
        cell_name, cell = drivers[bit]
        kind = cell["type"]
        if NO_RESET.match(kind) or WITH_RESET.match(kind):
            if NO_RESET.match(kind):
                q_name = names.get(cell["connections"]["Q"][0], cell_name)
                register = re.sub(r"\[\d+\]$", "", q_name)
                found[register]["bits"] += 1
                found[register]["type"] = kind
                clock = cell["connections"]["C"][0]
                found[register]["gated"] |= clock in gated
        elif re.search(r"DFF|LATCH|\$mem|\$dff|\$adff|\$latch", kind, re.IGNORECASE):
            unknown_types.add(kind)
        # A macro's read data is data, and a clock gate's output is a clock
        if kind == "sg13g2_slgcp_1" or kind.startswith("RM_IHPSG13_"):
            followed = []
        else:
            followed = [port for port, direction in cell.get("port_directions", {}).items()
                        if direction == "input" and port not in NOT_FOLLOWED]
        for port in followed:
            stack.extend(b for b in cell["connections"][port] if isinstance(b, int))
    if unknown_types:
        print(f"reset reach: FAIL, cell types not handled: {sorted(unknown_types)}")
        sys.exit(1)

    allowed = []
    if args.allow:
        for line in open(args.allow):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            pattern, _, reason = line.partition(" ")
            if not reason.strip():
                print(f"reset reach: FAIL, no reason for {pattern} in {args.allow}")
                sys.exit(1)
            allowed.append(re.compile(pattern))

    # A gated register without reset must be listed with its reason
    print(f"reset reach: {len(found)} registers without reset reach {' '.join(args.outputs)}")
    print(f"{'register':60s} {'bits':>5s}  clock")
    failed = []
    for register in sorted(found):
        row = found[register]
        if not row["gated"]:
            verdict = "free-running"
        elif any(pattern.search(register) for pattern in allowed):
            verdict = "gated, listed"
        else:
            verdict = "gated, NOT LISTED"
            failed.append(register)
        print(f"{register:60s} {row['bits']:5d}  {verdict}")
    if args.allow is not None:
        if failed:
            print(f"reset reach: FAIL, {len(failed)} gated registers without reset reach a control output unlisted")
            sys.exit(1)
        print("reset reach: PASS, every gated register without reset that reaches a control output is listed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The ECO's [frozen] table, from the ECO stage's report"""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report of the ECO stage")
    parser.add_argument("patch", help="report of the patch")
    parser.add_argument("output")
    arguments = parser.parse_args()

    removed = []
    leaves = []
    for line in open(arguments.report):
        words = line.split()
        if words and words[0] == "removed":
            removed.append(words[1])
        elif words and words[0] == "leaf":
            leaves.append(words[1])
    registers = [line.split()[1] for line in open(arguments.patch) if line.startswith("new_register ")]
    gates = [line.split()[1] for line in open(arguments.patch) if line.startswith("new_cell ")]
    change = len(gates) + len(registers)
    if not removed or not leaves or not registers:
        raise SystemExit("eco_frozen: the reports name no removed cell, leaf buffer or new register")

    with open(arguments.output, "w") as output:
        output.write("# ECO's [frozen] table, written by scripts/eco_frozen.py from the ECO stage's report\n")
        output.write("[frozen]\n")
        output.write('start = "build/xeng/final/xeng.def"\n')
        output.write('keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        output.write("except = [\n")
        output.write(f"    # New flops of FLAG and its clk-domain copy ({len(registers)})\n")
        output.write('    "u_ahb.flag*",\n    "u_control.cfg_flag*",\n')
        output.write(f"    # New leaf buffers of the clk and hclk trees ({len(leaves)})\n")
        for leaf in leaves:
            output.write(f'    "{leaf}",\n')
        output.write(f"    # Gates of the changed cones, swept once dead ({len(removed)})\n")
        for name in removed:
            output.write(f'    "{name}",\n')
        output.write("]\n")
        output.write('reason = "the input-flag ECO removes the fill before placing its cells and fills again after '
                     'routing; it adds the FLAG register and its clk-domain copy as new scan flops on new leaf buffers '
                     'of their own; and it sweeps the gates of the changed cones (smp_data, hrdata[15:0] and the AHB '
                     'select) once the copied cones have taken over their loads"\n')
        output.write(f"\n# Targets of the specification's section on the ECO, for a change of C = {change} cells\n"
                     f"# ({len(gates)} gates and {len(registers)} registers of the patch)\n")
        for figure, bound in (("cells_moved", 0), ("cells_resized", 0), ("cells_added", change * 3 // 2),
                              ("cells_removed", change), ("nets_rerouted", 4 * change)):
            output.write(f'[[goal]]\nfigure = "{figure}"\nmax = {bound}\n')
    print(f"eco_frozen: change of {change} cells; {len(removed)} removed cells, {len(leaves)} leaves, {len(registers)} new registers")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Two-polarity enable for band 1 of a final top netlist

import argparse
import itertools
import os
import re
import sys

# Keep the imported scripts' folders free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "handoff"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clamps  # noqa: E402
from make_bad_netlist import EditError, pin_text, statement, token  # noqa: E402

BAND = 1
PREFIX = f"bad_enable{BAND}_"
INVERTER = "INVx1_ASAP7_75t_R"
AND2 = "AND2x2_ASAP7_75t_R"
OR2 = "OR2x2_ASAP7_75t_R"
OA21 = "OA21x2_ASAP7_75t_R"
PORTS = ["pwr_ack", "test_mode", "scan_en"]


def read_module(path, top):
    with open(path) as handle:
        text = handle.read()
    module = check_clamps.Module(check_clamps.tokenize(text), top)
    module.connect({})
    return text, module


def find_copy(module, index):
    # Scan flop that holds the slice's isolation copy, and the pin that gives its value or inverse
    pattern = re.compile(rf"u_iso{index}\.iso_q($|[$_\[])")
    found = [name for name in module.instances if pattern.match(name)]
    if len(found) != 1:
        raise EditError(f"{len(found)} flops u_iso{index}.iso_q* in the netlist")
    pins = module.instances[found[0]][1]
    for pin in ("QN", "Q"):
        if pins.get(pin):
            return found[0], pin, pins[pin][0]
    raise EditError(f"{check_clamps.display(found[0])} has neither Q nor QN connected")


def enable_values(module, cells, root, copy, copy_pin):
    # Enable value for every pwr_ack, test_mode, scan_en and copy value, from the cell functions
    cone = check_clamps.EnableCone(module, check_clamps.driven_pins(module), cells, None, [])
    order = cone.walk(root)
    results = {}
    for power, test, scan, held in itertools.product((0, 1), repeat=4):
        ports = {"pwr_ack": power, "test_mode": test, "scan_en": scan}
        values = {}
        for net in order:
            instance, pin = cone.driver(net)
            if instance == "port":
                if pin not in ports:
                    raise EditError(f"the enable of u_slice{BAND} depends on the port {pin}")
                values[net] = ports[pin]
                continue
            if instance == "assign":
                values[net] = values[pin]
                continue
            cell = cells[module.instances[instance][0]]
            if cell.sequential:
                if instance != copy:
                    raise EditError(f"the enable of u_slice{BAND} depends on the flop {check_clamps.display(instance)}")
                values[net] = held if pin == copy_pin == "Q" else 1 - held
                continue
            function = cell.functions.get(pin)
            if function is None:
                raise EditError(f"{cell.name} has no function for {pin}")
            connected = cone.inputs(instance, function)
            values[net] = function.value({name: value if kind == "constant" else values[value]
                                          for name, (kind, value) in connected.items()})
        results[(power, test, scan, held)] = values[root]
    return results


def rtl_enable(power, test, scan, held):
    old_enable = (1 - held) | (test & scan & power)
    return old_enable & (power | (1 - test))


def release_13_enable(power, test, scan, held):
    return (1 - held) | (test & scan & power)


def compare(label, results, powers, expected=rtl_enable, name="the RTL's"):
    checked = {values: enable for values, enable in results.items() if values[0] in powers}
    wrong = [values for values, enable in checked.items() if enable != expected(*values)]
    if wrong:
        shown = ", ".join(f"pwr_ack={p} test_mode={t} scan_en={s} copy={h}" for p, t, s, h in wrong[:4])
        raise EditError(f"{label}: the enable differs from {name} at {shown}")
    power = f" with pwr_ack at {powers[0]}" if len(powers) == 1 else ""
    print(f"{label}: enable equals {name}{power} on all {len(checked)} values of "
          f"{'test_mode' if power else 'pwr_ack, test_mode'}, scan_en and the copy")


def main():
    parser = argparse.ArgumentParser(description="Rebuild one band's clamp enable so that test_mode reaches it "
                                                 "in both polarities while pwr_ack is 0, or as release 1.3 "
                                                 "built it, open in test_mode with pwr_ack at 0")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--release-1.3", dest="release_13", action="store_true",
                        help="rebuild the enable as ~copy | test_mode & scan_en & pwr_ack")
    parser.add_argument("--top", help="top module, by default the one that nothing instantiates")
    parser.add_argument("--liberty-dir", default=check_clamps.LIBERTY_DIR)
    arguments = parser.parse_args()

    # Read the netlist and the cell functions
    text, module = read_module(arguments.netlist, arguments.top)
    cells = check_clamps.read_liberty(check_clamps.liberty_files(arguments.liberty_dir))
    print(f"read {arguments.netlist}: {len(module.instances)} instances, {len(cells)} cell functions")
    for port in PORTS:
        if module.directions.get(port) != "input":
            raise EditError(f"no input port {port} in {module.name}")
    if any(name.startswith(PREFIX) for name in list(module.instances) + list(module.connections)):
        raise EditError(f"{arguments.netlist} already holds names {PREFIX}*")

    # Find the band's enable, its driver and the isolation copy
    roots = check_clamps.find_enables(module, BAND + 1)
    if BAND not in roots or roots[BAND] == check_clamps.SHARED_ENABLE:
        raise EditError(f"no enable net of u_slice{BAND} alone, none of {', '.join(check_clamps.enable_names(BAND))}")
    root = roots[BAND]
    drivers = [instance for instance, pin in module.connections[root]
               if instance not in ("port", "assign") and pin == "Y"]
    if len(drivers) != 1:
        raise EditError(f"{len(drivers)} gates drive {check_clamps.display(root)}")
    driver = drivers[0]
    copy, copy_pin, copy_net = find_copy(module, BAND)
    print(f"u_slice{BAND}: enable {check_clamps.display(root)} driven by {check_clamps.display(driver)} "
          f"({module.instances[driver][0]}), copy {check_clamps.display(copy)} {copy_pin} on "
          f"{check_clamps.display(copy_net)}")

    # Check that the netlist's enable is the RTL's while the slices are powered, which also shows
    # the copy's polarity on QN. Release 1.3 and older differ from it while pwr_ack is 0.
    compare(f"{arguments.netlist} u_slice{BAND}", enable_values(module, cells, root, copy, copy_pin), (1,))

    # Rebuild the driver under its own name
    match = statement(text, driver)
    output = pin_text(match.group(0), "Y")
    cell = module.instances[driver][0]
    copy_text = token(copy_net)
    copy_cells = []
    copy_wires = []
    if copy_pin == "Q":
        copy_wires.append(f"{PREFIX}copy_n")
        copy_cells.append(f" {INVERTER} {PREFIX}3 (.A({copy_text}),\n    .Y({PREFIX}copy_n));\n")
        copy_text = f"{PREFIX}copy_n"
    if arguments.release_13:
        # As release 1.3: ~copy | test_mode & scan_en & pwr_ack, which opens the clamps in test_mode
        # with pwr_ack at 0 wherever the copy holds 0
        wires = [f"{PREFIX}scan", f"{PREFIX}open"] + copy_wires
        new_cells = copy_cells + [f" {AND2} {PREFIX}1 (.A(test_mode),\n    .B(scan_en),\n    .Y({PREFIX}scan));\n",
                      f" {AND2} {PREFIX}4 (.A({PREFIX}scan),\n    .B(pwr_ack),\n    .Y({PREFIX}open));\n"]
        rebuilt = (f" {OR2} {token(driver).rstrip()} (.A({PREFIX}open),\n    .B({copy_text}),\n"
                   f"    .Y({output}));\n")
        print(f"{check_clamps.display(driver)}: {OR2} with A on test_mode & scan_en & pwr_ack and B on ~copy, "
              f"through {', '.join(cell_text.split()[1] for cell_text in new_cells)}")
    else:
        # As (pwr_ack | ~test_mode) & (~copy | test_mode & scan_en), which keeps the RTL's function at
        # every input but gives test_mode a path of each polarity
        if not re.match(r"OA21x\d+_ASAP7_75t_(R|L|SL)$", cell):
            cell = OA21
        wires = [f"{PREFIX}test_mode_n", f"{PREFIX}scan", f"{PREFIX}old"] + copy_wires
        new_cells = [f" {INVERTER} {PREFIX}0 (.A(test_mode),\n    .Y({PREFIX}test_mode_n));\n",
                     f" {AND2} {PREFIX}1 (.A(test_mode),\n    .B(scan_en),\n    .Y({PREFIX}scan));\n"] + copy_cells
        new_cells.append(f" {OR2} {PREFIX}2 (.A({PREFIX}scan),\n    .B({copy_text}),\n    .Y({PREFIX}old));\n")
        rebuilt = (f" {cell} {token(driver).rstrip()} (.A1(pwr_ack),\n    .A2({PREFIX}test_mode_n),\n"
                   f"    .B({PREFIX}old),\n    .Y({output}));\n")
        print(f"{check_clamps.display(driver)}: {cell} with A1 on pwr_ack, A2 on ~test_mode and B on "
              f"~copy | test_mode & scan_en, through {', '.join(PREFIX + str(number) for number in range(len(new_cells)))}")

    # Apply the edit, then add the wires and the cells
    text = text[:match.start()] + rebuilt + text[match.end():]
    first_wire = re.search(r"^[ \t]*wire[ \t]", text, re.M)
    closing = text.rfind("endmodule")
    if first_wire is None or closing < 0:
        raise EditError("no wire declaration or endmodule in the netlist")
    text = text[:closing] + "".join(new_cells) + text[closing:]
    text = text[:first_wire.start()] + "".join(f" wire {wire};\n" for wire in wires) + text[first_wire.start():]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.output}")

    # Check the rewritten enable
    module = read_module(arguments.output, arguments.top)[1]
    if arguments.release_13:
        compare(f"{arguments.output} u_slice{BAND}", enable_values(module, cells, root, copy, copy_pin), (0, 1),
                release_13_enable, "release 1.3's")
    else:
        compare(f"{arguments.output} u_slice{BAND}", enable_values(module, cells, root, copy, copy_pin), (0, 1))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EditError, check_clamps.NetlistError, check_clamps.LibertyError, check_clamps.ConeError,
            OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

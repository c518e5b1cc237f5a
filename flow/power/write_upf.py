#!/usr/bin/env python3
"""Power intent of a top level with a given number of slices"""

import sys

HEAD = """# Francolin-XSP power intent

# The slices form one switched domain on VDD_SW, which the board regulator
# removes between sweeps. The top, with the clamps and the power sequencer,
# stays on VDD. The scope is the top level, {top}.

create_power_domain PD_TOP -include_scope
create_power_domain PD_SLICES -elements {{{slices}}}

# Supplies
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_SW -domain PD_SLICES
create_supply_net VSS -domain PD_SLICES -reuse
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SLICES -primary_power_net VDD_SW -primary_ground_net VSS

# Isolation of every slice output to 0
# The clamps are the AND gates of u_clamp0 to u_clamp{last} in the RTL, on VDD in
# the top. Each slice has its own enable, low while that slice's copy of the
# isolation register is set and scan shift has not opened the clamps. The
# netlist names it u_clamp<n>.enable. No cells are to be inserted for these
# strategies.
"""

STRATEGY = """set_isolation iso_slice{index}_outputs -domain PD_SLICES -elements {{u_slice{index}}} -applies_to outputs \\
  -clamp_value 0 -isolation_power_net VDD -isolation_ground_net VSS \\
  -isolation_signal u_clamp{index}.enable -isolation_sense low -location parent
"""

TAIL = """
# Power states
add_port_state VDD -state {on 0.63}
add_port_state VDD_SW -state {on 0.63} -state {off off}
add_port_state VSS -state {gnd 0}
create_pst xsp_states -supplies {VDD VDD_SW VSS}
add_pst_state slices_on -pst xsp_states -state {on on gnd}
add_pst_state slices_off -pst xsp_states -state {on off gnd}
"""


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: write_upf.py TOP SLICES OUT.upf")
    top, count, path = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    text = HEAD.format(top=top, slices=" ".join(f"u_slice{index}" for index in range(count)), last=count - 1)
    text += "".join(STRATEGY.format(index=index) for index in range(count))
    text += TAIL
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {path}: {count} slices of {top}, each isolated by u_clamp<n>.enable")


if __name__ == "__main__":
    main()

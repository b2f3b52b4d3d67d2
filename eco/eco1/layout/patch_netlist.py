#!/usr/bin/env python3
"""Write the synthesised release 1.1 patch as edit records for the routed 1.0 database."""
import json
import re
import sys

PORTS = 48


def tap(inst, pin):
    return f"T:{inst}:{pin}"


# Bind each input bit of the patch to a net of the 1.0 netlist
def bind_input(port, index):
    bank = lambda width: (index // width, index % width)
    if port == "rst":
        return "E:rst"
    if port == "cr_ready":
        return "I:cr_ready"
    if port == "tokens_d":
        return tap(f"u_emitter.g_port[{index // 2}].tokens[{index % 2 + 1}]", "D")
    if port == "tokens2_qn":
        return tap(f"u_emitter.g_port[{index}].tokens[2]", "QN")
    if port == "occupancy2_qn":
        return tap(f"u_emitter.g_port[{index}].occupancy[2]", "QN")
    if port == "read_pointer0_d":
        return tap(f"u_emitter.g_port[{index}].read_pointer[0]", "D")
    if port == "read_pointer0_qn":
        return tap(f"u_emitter.g_port[{index}].read_pointer[0]", "QN")
    if port == "timer_qn":
        return tap(f"u_emitter.g_port[{index // 11}].timer[{index % 11 + 1}]", "QN")
    if port == "xoff_qn":
        return tap(f"u_emitter.xoff[{index}]", "QN")
    if port == "credit_port_qn":
        return tap(f"u_pipe.write_data[{24 + index}]", "QN")
    if port == "config_step":
        b, j = bank(13)
        return f"E:u_pipe.g_bank[{b}].u_bank.config_word[{j}]"
    if port == "config_port":
        b, j = bank(6)
        return f"E:u_pipe.g_bank[{b}].u_bank.config_word[{24 + j}]"
    if port == "p2_bank_qn":
        return tap(f"u_pipe.p2_bank[{index}]", "QN")
    fields = {"shaper_qn": (11, 13), "port_qn": (6, 24), "finish_qn": (24, 32), "backoff_qn": (3, 93)}
    if port in fields:
        width, offset = fields[port]
        b, j = bank(width)
        return tap(f"u_pipe.g_bank[{b}].u_bank.read_data[{offset + j}]", "QN")
    if port == "sp_qn":
        return tap(f"u_wheel.sp[{index}]", "QN")
    if port == "refusal_d":
        return tap("u_pipe.refusal_pulse", "D")
    if port == "credit_valid_d":
        return tap("u_pipe.credit_valid", "D")
    if port == "ins_time_d":
        return tap(f"u_pipe.ins_time[{index}]", "D")
    if port == "finish_d":
        return tap(f"u_pipe.write_data[{32 + index}]", "D")
    if port == "backoff_d":
        return tap(f"u_pipe.write_data[{93 + index}]", "D")
    raise SystemExit(f"patch_netlist: no binding for input {port}[{index}]")


# Name the D pin of the 1.0 register that each output bit replaces
def bind_output(port, index):
    if port == "ins_time_next":
        return ("u_pipe.ins_time", index)
    if port == "finish_next":
        return ("u_pipe.write_data", 32 + index)
    if port == "backoff_next":
        return ("u_pipe.write_data", 93 + index)
    raise SystemExit(f"patch_netlist: no binding for output {port}[{index}]")


# Give each new register its name in the patched RTL, the 1.0 register whose clock, scan enable
# and chain position it takes, and its order after that register
def register(name):
    match = re.match(r"(\w+)\[(\d+)\](\$.*)$", name) or re.match(r"(\w+)()(\$.*)$", name)
    if not match:
        raise SystemExit(f"patch_netlist: register name {name} not understood")
    field, index, suffix = match.group(1), match.group(2), match.group(3)
    bit = int(index) if index else 0
    order = {"port_paced": 0, "scale_m": 1, "scale_e": 2, "scale_raised": 3}
    if field in ("port_paced", "scale_raised"):
        port = bit
    elif field in ("scale_m", "scale_e"):
        port = bit // 3
    elif field == "p3_step":
        return f"u_pipe.p3_step[{bit}]{suffix}", "u_pipe.p3_kind[0]", (0, bit)
    elif field == "scale_raise":
        return f"u_pipe.scale_raise{suffix}", "u_pipe.credit_valid", (0, 0)
    else:
        raise SystemExit(f"patch_netlist: register {name} has no place")
    return f"u_emitter.{field}[{bit}]{suffix}", f"u_emitter.g_port[{port}].tokens[0]", (order[field], bit)


def main():
    netlist = json.load(open(sys.argv[1]))
    module = netlist["modules"]["ecs_eco1_patch"]
    out = open(sys.argv[2], "w")
    out.write("# Edit records of the release 1.1 patch, written by eco/eco1/layout/patch_netlist.py\n")

    # Map every bit of the patch to a net key
    bits = {}
    outputs = []
    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            if info["direction"] == "input":
                if port in ("clk", "p3_clk"):
                    bits[bit] = "clock"
                else:
                    bits[bit] = bind_input(port, index)
            else:
                outputs.append((port, index, bit))

    def key(bit):
        if bit in ("0", "1"):
            raise SystemExit("patch_netlist: constant on a cell pin, expected tie cells")
        if bit not in bits:
            bits[bit] = f"N:eco1_net_{bit}"
        return bits[bit]

    # Cells, registers first in chain order
    registers = []
    gates = []
    for name, cell in module["cells"].items():
        if cell["type"].startswith("DFF"):
            registers.append((register(name), name, cell))
        else:
            gates.append((name, cell))
    registers.sort(key=lambda item: (item[0][1], item[0][2]))
    for (new_name, reference, _), name, cell in registers:
        pins = []
        for pin, value in cell["connections"].items():
            if pin != "CLK":
                pins += [pin, key(value[0])]
        out.write(json_list(["F", new_name, cell["type"], reference] + pins))
    for number, (name, cell) in enumerate(gates):
        pins = []
        for pin, value in cell["connections"].items():
            pins += [pin, key(value[0])]
        out.write(json_list(["C", f"eco1_cell_{number}", cell["type"]] + pins))

    # Outputs move the 1.0 registers' D pins to the patch
    for port, index, bit in outputs:
        register_base, register_bit = bind_output(port, index)
        out.write(json_list(["D", f"{register_base}[{register_bit}]", "D", key(bit)]))
    print(f"patch_netlist: {len(registers)} registers, {len(gates)} cells, {len(outputs)} D pins moved")


def json_list(items):
    return " ".join("{" + item + "}" for item in items) + "\n"


if __name__ == "__main__":
    main()

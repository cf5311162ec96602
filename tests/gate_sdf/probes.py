#!/usr/bin/env python3
"""Writes the bench's probe macros and the unknown-value watch for one netlist.

Usage: probes.py NETLIST SDF OUT_DIR

The SDF is the one written from the database, with its TIMINGCHECK blocks: the setup and
recovery limits of the transmitters' registers are taken from it for the window watch, since
Icarus does not simulate timing checks.

NETLIST is the netlist with plain instance names (icarus_sdf.py). Probes are register
outputs, found by instance name pattern, so that a netlist with other cell numbers (the
ECO's) gets its own. A probe that matches no instance stops the script.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\(")
REGISTER_MASTER = re.compile(r"^sg13g2_(s?df|dll)")


def net(text, name):
    if f"\\{name} " not in text:
        sys.exit(f"probes: no net {name}")
    return f"(dut.\\{name} )"


def timing_limits(sdf, wanted):
    """Largest setup (D, SCD, SCE) and recovery (RESET_B) limit of each wanted register, typical field"""
    limits = {}
    name = None
    check = re.compile(r"^\s*\((SETUP|RECOVERY) \((?:posedge|negedge) (\w+)\) \(posedge CLK\) \(([^)]*)\)\)")
    for line in open(sdf):
        if "(INSTANCE" in line:
            match = re.search(r"\(INSTANCE (\S*)\)", line)
            raw = re.sub(r"\\(.)", r"\1", match.group(1)) if match else ""
            plain = re.sub(r"[^A-Za-z0-9_]", "_", raw.replace(".", "__"))
            name = plain if plain in wanted else None
            continue
        if name:
            match = check.match(line)
            if match:
                fields = match.group(3).split(":")
                value = float(fields[1] if len(fields) == 3 and fields[1] else fields[-1])
                pins = limits.setdefault(name, {})
                pins[match.group(2)] = max(pins.get(match.group(2), 0.0), value)
    return limits


def main():
    netlist, sdf, out_dir = sys.argv[1:4]
    registers = {}
    for line in open(netlist):
        match = INSTANCE.match(line)
        if match and REGISTER_MASTER.match(match.group(1)):
            registers[match.group(2)] = match.group(1)

    def one(pattern):
        found = [name for name in registers if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"probes: {len(found)} registers match {pattern}")
        return f"dut.{found[0]}.Q"

    netlist_text = open(netlist).read()

    def bits(prefix, width):
        # Most significant bit first, for a concatenation
        return "{" + ", ".join(one(prefix + rf"_{bit}___DFF\w*") for bit in reversed(range(width))) + "}"

    link = "u_core__g_link_tx_{}___u_link_tx__"
    fifo = link + "u_fifo__"
    macros = {
        "PROBE_HOLD_CORE_TX": one(r"u_core__u_clkrst__hold_core_tx__DFF\w*"),
        "PROBE_FLUSH_CLEAR": one(r"u_core__u_slot_timer__flush_clear__DFF\w*"),
        "PROBE_TICK": bits("u_core__u_slot_timer__tick", 7),
        "PROBE_POSITION0": bits(link.format(0) + "position", 7),
        "PROBE_SENDING0": one(link.format(0) + r"sending__DFF\w*"),
        "PROBE_TX_DATA0": bits(link.format(0) + "tx_data", 4),
        "PROBE_TX_FLOP0": one(link.format(0) + r"tx_data_0___DFF\w*")[:-len(".Q")],
        # Synthesis keeps one aligned register for the four links, so the net is probed
        "PROBE_ALIGNED0": net(netlist_text, "u_core.g_link_tx[0].u_link_tx.aligned"),
        "PROBE_EMPTY0": "(" + bits(fifo.format(0) + "rd_gray", 6) + " == "
                        + bits(fifo.format(0) + "u_wr_gray_sync__q", 6) + ")",
        "PROBE_CAL_RAM0": "dut.u_core__u_cal__cal_ram0__u_macro.i_SRAM_1P_behavioral_bm_bist.memory",
        "PROBE_CAL_RAM1": "dut.u_core__u_cal__cal_ram1__u_macro.i_SRAM_1P_behavioral_bm_bist.memory",
    }
    slot = bits("u_core__u_slot_timer__slot", 4)
    for index in range(4):
        macros[f"PROBE_NOW_SLOT{index}"] = slot

    with open(f"{out_dir}/gate_sdf_probes.svh", "w") as out:
        out.write(f"// Probes of {netlist}\n")
        for name, value in macros.items():
            out.write(f"`define {name} {value}\n")

    # Every register of the four transmitters, their queues included
    watched = sorted(name for name in registers if re.match(r"u_core__g_link_tx_[0-3]___u_link_tx__", name))
    if not watched:
        sys.exit("probes: no register of the link transmitters found")
    with open(f"{out_dir}/gate_sdf_xwatch.svh", "w") as out:
        out.write(f"// Unknown values in the {len(watched)} registers of the link transmitters of {netlist}\n")
        for name in watched:
            out.write(f"always @(dut.{name}.Q) if (armed && !tolerate_x && dut.{name}.Q === 1'bx) "
                      f"report_x(\"{name}\");\n")
    limits = timing_limits(sdf, set(watched))
    missing = [name for name in watched if registers[name].startswith("sg13g2_sdf") and name not in limits]
    if missing:
        sys.exit(f"probes: no timing checks in {sdf} for {len(missing)} registers, {missing[0]} first")
    with open(f"{out_dir}/gate_sdf_windows.svh", "w") as out:
        out.write(f"// Setup and recovery windows of the link transmitters' registers, from {sdf}\n")
        for index, name in enumerate(name for name in watched if name in limits):
            pins = limits[name]
            cell = f"dut.{name}"
            out.write(f"realtime window_{index} [4];\n")
            for slot, pin in enumerate(("D", "SCD", "SCE")):
                out.write(f"always @({cell}.{pin}) window_{index}[{slot}] = $realtime;\n")
            out.write(f"always @(posedge {cell}.RESET_B) window_{index}[3] = $realtime;\n")
            values = ", ".join(f"{pins.get(pin, 0.0):.4f}" for pin in ("D", "SCD", "SCE", "RESET_B"))
            # With +x_on_window the register's output is unknown from a violation to its next
            # clock edge, as the kit's notifier would make it
            out.write(f"always @(posedge {cell}.CLK) if (window_check(\"{name}\", {cell}.SCE, {cell}.RESET_B, window_{index}[0], window_{index}[1], "
                      f"window_{index}[2], window_{index}[3], {values}) && x_on_window) begin "
                      f"force {cell}.Q = 1'bx; @(posedge {cell}.CLK); #(0.5); release {cell}.Q; end\n")
    print(f"probes: {len(macros)} probes, {len(watched)} registers watched, {len(limits)} with windows")


if __name__ == "__main__":
    main()

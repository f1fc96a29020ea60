#!/usr/bin/env python3
"""Writes a deliberately bad layout of marietta_hpp and its flow settings, for the floorplan check to reject."""

import argparse
import json
import os
import re
from pathlib import Path

SCALE = 1000
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MACRO_ORIENT = {"R0": "N", "MX": "FS", "R270": "E"}
SRAM = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram"
DELAY_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
REGISTER_WIDTH = 18.24          # sg13g2_sdfrbp_1


def dbu(value):
    return int(round(value * SCALE))


def read_outputs(macro):
    """Size of a memory and the centre of each B_DOUT pin, in the master's frame."""
    text = Path(f"{SRAM}/lef/{macro}.lef").read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+B_DOUT\[(\d+)\]\s*\n(.*?)^\s*END\s+B_DOUT", text, re.S | re.M):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
        x0, y0, x1, y1 = (float(v) for v in rect.groups())
        pins[int(match.group(1))] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, type=Path, help="floorplan.json of the generator")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    plan = json.loads(args.floorplan.read_text())
    args.out.mkdir(parents=True, exist_ok=True)

    components = []
    pins = []
    nets = {}
    blockages = []

    # MACROS AT THEIR SLOTS, NAMED LIKE THE RTL'S WRAPPERS
    names = {"context": "u_pointer_pass.u_context_{}.u_macro", "capture": "u_pointer_pass.u_capture_{}.u_macro",
             "counters": "u_pointer_pass.u_counters.u_macro", "map": "u_slot_map.u_map_mem.u_macro",
             "delay": "u_delay_line.g_ram\\[{}\\].u_ram.u_macro"}
    delay_macros = {}
    for slot in plan["macros"]:
        name = names[slot["role"]].format(slot["index"])
        orient = MACRO_ORIENT[slot["orient"]]
        x, y = slot["box"][0], slot["box"][1]
        # Fault: the north context macro is flipped, so its pins face the core edge
        if slot["role"] == "context" and slot["index"] == 0:
            orient = "FS"
        # Fault: delay-line macro 1 is turned the other way, pins east
        if slot["role"] == "delay" and slot["index"] == 1:
            orient = "W"
        # Fault: delay-line macro 3 slides down into the south band
        if slot["role"] == "delay" and slot["index"] == 3:
            y -= 60.0
        components.append(f"- {name} {slot['master']} + FIXED ( {dbu(x)} {dbu(y)} ) {orient} ;")
        if slot["role"] == "delay":
            delay_macros[slot["index"]] = (name, orient, x, y)

    # KEEP-OUTS, BUT NOT THE HALO OF THE SOUTH CAPTURE MACRO (fault)
    for blockage in plan["blockages"]:
        if blockage["kind"] == "halo" and blockage["macro"] == "capture1":
            continue
        x0, y0, x1, y1 = (dbu(v) for v in blockage["box"])
        blockages.append(f"- PLACEMENT RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")

    # A FEW CELLS, AND NO SPARE ISLANDS (fault)
    column = plan["quarters"][0]["column"]
    x = column[0] + 20.0
    y = column[1] + 10 * 3.78
    cells = [
        ("u_output.map_valid_reg", "sg13g2_sdfrbp_1", x, y),
        ("u_output.map_frame_reg", "sg13g2_dfrbp_1", x + 20.0, y),      # fault: not a scan flop
        ("u_fifo.write_pointer_reg", "sg13g2_sdfrbp_1", x + 40.0, y),
        ("u_fifo.gen_write_sync\\[0\\].u_sync.stage\\[0\\]", "sg13g2_dfrbp_1", x + 60.0, y),
        ("u_output.map_row_reg", "sg13g2_sdfrbp_1", x + 80.0, y),
        ("u_output.drive", "sg13g2_buf_1", x, y + 3.78),
    ]
    channel = plan["channels"][0]["placeable"]
    halo = next(b["box"] for b in plan["blockages"] if b["kind"] == "halo" and b["macro"] == "delay0")
    cells.append(("u_config.in_halo", "sg13g2_buf_1", halo[0] + 10.0, halo[1] + 100 * 3.78))  # fault: in a halo
    cells.append(("u_config.request_reg", "sg13g2_sdfrbp_1", channel[0] + 100.0, channel[1] + 3.78))
    for name, master, cx, cy in cells:
        components.append(f"- {name} {master} + PLACED ( {dbu(cx)} {dbu(cy)} ) N ;")

    # NETS OF THE CELLS
    def connect(net, *terms):
        nets.setdefault(net, []).extend(terms)

    connect("sys_clk", "( PIN sys_clk )", "( u_output.map_valid_reg CLK )", "( u_output.map_frame_reg CLK )",
            "( u_output.map_row_reg CLK )", "( u_fifo.gen_write_sync\\[0\\].u_sync.stage\\[0\\] CLK )",
            "( u_config.request_reg CLK )")
    connect("line_clk", "( PIN line_clk )", "( u_fifo.write_pointer_reg CLK )")
    connect("scan_en", "( PIN scan_en )", "( u_output.map_valid_reg SCE )", "( u_output.map_row_reg SCE )",
            "( u_fifo.write_pointer_reg SCE )", "( u_config.request_reg SCE )")
    for flop in ("u_output.map_valid_reg", "u_fifo.write_pointer_reg", "u_config.request_reg"):
        connect(f"{flop}_q", f"( {flop} Q )", f"( {flop} SCD )")
    connect("u_fifo.write_pointer_reg_q", "( u_fifo.gen_write_sync\\[0\\].u_sync.stage\\[0\\] D )")
    connect("u_output.map_valid_reg_q", "( u_output.drive A )")
    connect("map_valid", "( u_output.drive X )")
    # Fault: the halo buffer's output net takes the buffer's own name
    connect("u_config.in_halo", "( u_config.in_halo X )")
    connect("map_frame", "( u_output.map_frame_reg Q )")
    connect("map_row", "( u_output.map_row_reg Q )", "( u_output.map_row_reg SCD )")
    connect("u_config.request_reg_q", "( u_config.in_halo A )", "( u_output.map_frame_reg D )")

    # MAPPER OUTPUT STAGES
    # Each lane has four select registers and ten port registers, a gate of the
    # selects before each, under the lane's own pins in the south band.
    along = {}
    for region in plan["pin_regions"]:
        start, end = region["span"]
        step = (end - start) / (len(region["ports"]) + 1)
        along.update((port, start + k * step) for k, port in enumerate(region["ports"], 1))
    bottom = plan["south_band"][1]
    for lane in range(16):
        ports = [f"map_data[{b}]" for b in range(127 - 8 * lane, 119 - 8 * lane, -1)]
        ports += [f"map_spe[{15 - lane}]", f"map_j1[{15 - lane}]"]
        shift = 0.0
        # Fault: the output stage of lane 1 sits in the band of quarter 3, far from its pins
        if lane == 1:
            shift = plan["quarters"][3]["box"][0] + 150.0 - along[ports[0]]
        selects = [f"u_slot_map.select_reg_{lane}_{bit}" for bit in range(4)]
        for bit, select in enumerate(selects):
            sx = along[ports[0]] + shift + 20.0 * bit
            # Fault: a select of lane 2 stands 600 um east of the gates that it drives
            if lane == 2 and bit == 0:
                sx += 600.0
            components.append(f"- {select} sg13g2_sdfrbp_1 + PLACED ( {dbu(sx)} {dbu(bottom + 5 * 3.78)} ) N ;")
            connect("sys_clk", f"( {select} CLK )")
            connect("scan_en", f"( {select} SCE )")
            connect(f"{select}_q", f"( {select} Q )", f"( {select} SCD )")
        for k, port in enumerate(ports):
            register = f"u_crossbar.map_reg_{lane}_{k}"
            gate = f"u_crossbar.map_gate_{lane}_{k}"
            px = along[port] + shift
            components.append(f"- {gate} sg13g2_and4_1 + PLACED ( {dbu(px)} {dbu(bottom + 4 * 3.78)} ) N ;")
            components.append(f"- {register} sg13g2_sdfrbp_1 + PLACED "
                              f"( {dbu(px)} {dbu(bottom + (2 + k % 2) * 3.78)} ) N ;")
            for select, pin in zip(selects, "ABCD"):
                connect(f"{select}_q", f"( {gate} {pin} )")
            connect(f"{gate}_x", f"( {gate} X )", f"( {register} D )")
            connect("sys_clk", f"( {register} CLK )")
            connect("scan_en", f"( {register} SCE )")
            connect(port, f"( {register} Q )", f"( {register} SCD )")

    # READ REGISTERS AT THE DELAY-LINE PINS
    # Each sits 45 um out from its pin, past the halo, as the flow leaves it. Two
    # chains of macro 2 go through a buffer and through an inverter pair.
    (length, depth), outputs = read_outputs(DELAY_MACRO)
    chains = {(2, 0): ["sg13g2_buf_2"], (2, 1): ["sg13g2_inv_1", "sg13g2_inv_1"]}
    for index, (macro, orient, mx, my) in sorted(delay_macros.items()):
        for bit, (along, across) in sorted(outputs.items()):
            if orient == "E":
                pin_x, pin_y, step = mx + across, my + length - along, -10.0
            else:
                pin_x, pin_y, step = mx + depth - across, my + along, 10.0
            prefix = f"u_delay_line.g_ram\\[{index}\\].u_ram"
            register = f"{prefix}.read_data\\[{bit}\\]_reg"
            net = f"{prefix}.dout\\[{bit}\\]"
            connect(net, f"( {macro} B_DOUT[{bit}] )")
            cx = pin_x + 4.5 * step
            for number, master in enumerate(chains.get((index, bit), [])):
                cell = f"{prefix}.read_buffer_{bit}_{number}"
                components.append(f"- {cell} {master} + PLACED ( {dbu(cx)} {dbu(pin_y - 1.89)} ) N ;")
                connect(net, f"( {cell} A )")
                net = f"{cell}_out"
                connect(net, f"( {cell} {'X' if 'buf' in master else 'Y'} )")
                cx += step
            if step < 0:
                cx -= REGISTER_WIDTH
            # Fault: the register of bit 20 at macro 0 is left 250 um back in the core
            if index == 0 and bit == 20:
                cx = pin_x - 250.0
            components.append(f"- {register} sg13g2_sdfrbp_1 + PLACED ( {dbu(cx)} {dbu(pin_y - 1.89)} ) N ;")
            connect(net, f"( {register} D )")
            connect("sys_clk", f"( {register} CLK )")
            connect("scan_en", f"( {register} SCE )")
            connect(f"{register}_q", f"( {register} Q )", f"( {register} SCD )")

    # SCAN OUTPUT 1 FROM THE FAR END OF ITS CHAIN
    # Fault: the last flop of the chain drives scan_out[1] from quarter 2, as on release 1.1.
    far = plan["quarters"][2]["column"]
    components.append(f"- u_pointer_pass.count_reg sg13g2_sdfrbp_1 + PLACED "
                      f"( {dbu(far[0] + 20.0)} {dbu(far[1] + 3.78)} ) N ;")
    connect("sys_clk", "( u_pointer_pass.count_reg CLK )")
    connect("scan_en", "( u_pointer_pass.count_reg SCE )")
    connect("scan_out[1]", "( u_pointer_pass.count_reg Q )", "( u_pointer_pass.count_reg SCD )")

    # PINS ON THEIR PLANNED STRETCHES
    die = plan["die"]
    core = plan["core"]
    keep_outs = [b["box"] for b in plan["blockages"]] + [m["box"] for m in plan["macros"]]
    moved = {"cfg_req_valid": "top", "line_data[127]": "quarter 2"}    # faults: wrong edge, wrong quarter
    for region in plan["pin_regions"]:
        start, end = region["span"]
        step = (end - start) / (len(region["ports"]) + 1)
        for k, port in enumerate(region["ports"], 1):
            edge = region["edge"]
            along = start + k * step
            if moved.get(port) == "top":
                edge, along = "top", plan["quarters"][1]["column"][0] + 10.0
            elif moved.get(port) == "quarter 2":
                along = plan["quarters"][2]["column"][0] + 10.0
            x, y = {"top": (along, die[3]), "bottom": (along, die[1]), "left": (die[0], along),
                    "right": (die[2], along)}[edge]
            layer = "Metal2" if edge in ("top", "bottom") else "Metal3"
            if port == "scan_out[3]":
                layer = "TopMetal1"                                        # fault: signal pin above Metal5
            direction = "OUTPUT" if port.startswith(("map_", "cfg_req_ready", "cfg_rsp_valid", "cfg_rsp_data",
                                                     "cfg_rsp_last", "scan_out")) else "INPUT"
            pin_net = port
            if port == "cfg_rsp_last":
                pin_net = "cfg_rsp_last_out"     # fault: the port's name stays on the net before its buffer
            pins.append(f"- {port} + NET {pin_net} + DIRECTION {direction} + USE SIGNAL\n"
                        f"  + PORT + LAYER {layer} ( -100 -100 ) ( 100 100 ) + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
            # Outputs that no cell above drives get a buffer beside the pin, clear of the keep-outs
            if direction == "OUTPUT" and port not in nets:
                buffer = f"u_output.port_buffer_{len(components)}"
                cx = min(max(x, core[0]), core[2] - 2.0)
                cy = min(max(y, core[1]), core[3] - 3.78)
                tries = 0
                while any(k[0] < cx + 2.0 and cx < k[2] and k[1] < cy + 3.78 and cy < k[3] for k in keep_outs):
                    tries += 1
                    if tries > 100:
                        raise SystemExit(f"no free place for a buffer beside {port}")
                    cy = min(max(y + (tries + 1) // 2 * 3.78 * (1 if tries % 2 else -1), core[1]), core[3] - 3.78)
                components.append(f"- {buffer} sg13g2_buf_1 + PLACED ( {dbu(cx)} {dbu(cy)} ) N ;")
                connect(pin_net, f"( {buffer} X )")
                if pin_net != port:
                    connect(port, f"( {buffer} A )")
            nets.setdefault(pin_net, []).insert(0, f"( PIN {port} )")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        height = dbu(die[3] - die[1]) // 2
        pins.append(f"- {supply} + NET {supply} + SPECIAL + DIRECTION INOUT + USE {use}\n"
                    f"  + PORT + LAYER TopMetal1 ( -1100 -{height} ) ( 1100 {height} ) "
                    f"+ FIXED ( {dbu(die[2] / 2)} {height} ) N ;")

    lines = ["# Deliberately bad layout for the floorplan check. Do not use it for anything else.",
             "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN marietta_hpp ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;",
             f"DIEAREA ( {dbu(die[0])} {dbu(die[1])} ) ( {dbu(die[2])} {dbu(die[3])} ) ;",
             f"COMPONENTS {len(components)} ;"] + ["    " + c for c in components] + ["END COMPONENTS"]
    lines += [f"PINS {len(pins)} ;"] + ["    " + p for p in pins] + ["END PINS"]
    lines += [f"BLOCKAGES {len(blockages)} ;"] + ["    " + b for b in blockages] + ["END BLOCKAGES"]
    lines += [f"NETS {len(nets)} ;"] + [f"    - {n} {' '.join(t)} + USE SIGNAL ;" for n, t in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    (args.out / "bad.def").write_text("\n".join(lines) + "\n")

    macros = ["RM_IHPSG13_1P_64x64_c2_bm_bist", DELAY_MACRO]
    platform = f"{FLOW_HOME}/platforms/ihp-sg13g2"
    fp = args.floorplan.parent
    settings = {
        "TECH_LEF": f"{platform}/lef/sg13g2_tech.lef",
        "SC_LEF": f"{platform}/lef/sg13g2_stdcell.lef",
        "ADDITIONAL_LEFS": " ".join(f"{SRAM}/lef/{m}.lef" for m in macros),
        "LIB_FILES": " ".join([f"{platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
                              + [f"{SRAM}/lib/{m}_typ_1p20V_25C.lib" for m in macros]),
        "DIE_AREA": " ".join(f"{v:g}" for v in plan["die"]),
        "CORE_AREA": " ".join(f"{v:g}" for v in plan["core"]),
        "FLOORPLAN_JSON": str(args.floorplan.resolve()),
        "MACRO_PLACEMENT_TCL": str((fp / "macros.tcl").resolve()),
        "IO_CONSTRAINTS": str((fp / "pins.tcl").resolve()),
        "PDN_TCL": str((Path(__file__).resolve().parents[3] / "flow" / "pdn.tcl")),
        "POST_FLOORPLAN_TCL": str((Path(__file__).resolve().parents[3] / "flow" / "scan" / "scan_swap.tcl")),
        "MAX_ROUTING_LAYER": "TopMetal1",                                  # fault: signals above Metal5
    }
    (args.out / "settings.sh").write_text("".join(f'export {k}="{v}"\n' for k, v in settings.items()))


if __name__ == "__main__":
    main()

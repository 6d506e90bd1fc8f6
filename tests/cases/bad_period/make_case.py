#!/usr/bin/env python3
"""Writes the bad_period case: netlists and parasitics of a reduced engine and lane.

The files beside this script were written by it with its defaults:
python3 tests/cases/bad_period/make_case.py tests/cases/bad_period
"""

import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("--lane-clock-buffers", type=int, default=6)
parser.add_argument("--lane-clock-cap", type=float, default=0.006, help="pF a clock net")
parser.add_argument("--data-buffers", type=int, default=6)
parser.add_argument("--data-cap", type=float, default=0.023, help="pF a data net")
parser.add_argument("--engine-clock-buffers", type=int, default=6)
parser.add_argument("--engine-clock-cap", type=float, default=0.006, help="pF a clock net")
args = parser.parse_args()
k, cc, m, cd = args.lane_clock_buffers, args.lane_clock_cap, args.data_buffers, args.data_cap
ke, ce = args.engine_clock_buffers, args.engine_clock_cap
out = args.out
os.makedirs(out, exist_ok=True)
src = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "bad_flat") + "/"
lane_head = open(src + "pwt_lane.v").read()
lane_head = lane_head[lane_head.index("module"):lane_head.index(" wire stage0;")]
eng_head = open(src + "pwt_engine.v").read()
eng_head = eng_head[eng_head.index("module"):eng_head.index(" wire launch;")]

def spef(design, nets):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []',
             '*T_UNIT 1 NS', '*C_UNIT 1 PF', '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '']
    for name, driver, loads, cap in nets:
        lines.append(f"*D_NET {name} {cap}")
        lines.append("*CONN")
        for node, direction in [(driver, "O")] + [(l, "I") for l in loads]:
            port = ":" not in node
            # a port drives the net when it is an input
            d = ("I" if direction == "O" else "O") if port else direction
            lines.append(f"*{'P' if port else 'I'} {node} {d}")
        lines.append("*CAP")
        lines.append(f"1 {driver} {cap}")
        lines.append("*RES")
        for index, load in enumerate(loads, 1):
            lines.append(f"{index} {driver} {load} 1.0")
        lines.append("*END")
        lines.append("")
    return "\n".join(lines)

# lane
body, nets = [], []
prev = "clk"
for i in range(k):
    body.append(f" BUFx2_ASAP7_75t_L clock_buffer{i} (.A({prev}), .Y(clock{i}));")
    nets.append((prev, "clk" if i == 0 else f"clock_buffer{i-1}:Y", [f"clock_buffer{i}:A"], cc if i else 0.001))
    prev = f"clock{i}"
tree = prev
body.append(f" DFFHQNx1_ASAP7_75t_L first (.CLK({tree}), .D(bc_valid), .QN(start));")
body.append(f" DFFHQNx1_ASAP7_75t_L second (.CLK({tree}), .D(stage{m-1}), .QN(late));")
nets.append((tree, f"clock_buffer{k-1}:Y", ["first:CLK", "second:CLK"], cc))
nets.append(("bc_valid", "bc_valid", ["first:D"], 0.001))
prev, pdrv = "start", "first:QN"
for i in range(m):
    body.append(f" BUFx2_ASAP7_75t_L buffer{i} (.A({prev}), .Y(stage{i}));")
    nets.append((prev, pdrv, [f"buffer{i}:A"], cd))
    prev, pdrv = f"stage{i}", f"buffer{i}:Y"
nets.append((prev, pdrv, ["second:D"], cd))
body.append(" INVx2_ASAP7_75t_L drive (.A(late), .Y(lc_valid));")
nets.append(("late", "second:QN", ["drive:A"], 0.001))
nets.append(("lc_valid", "drive:Y", ["lc_valid"], 0.001))
wires = [f" wire clock{i};" for i in range(k)] + [" wire start;"] + [f" wire stage{i};" for i in range(m)] + [" wire late;"]
comment = ("// A lane reduced to one register path behind its own clock tree. The tree and the path fit a core\n"
           "// clock of 909 ps and miss one of 833 ps.\n")
open(f"{out}/pwt_lane.v", "w").write(comment + lane_head + "\n".join(wires) + "\n\n" + "\n".join(body) + "\nendmodule\n")
open(f"{out}/pwt_lane.spef", "w").write(spef("pwt_lane", nets))

# engine
lanes = ["u_lane_xpos", "u_lane_xneg", "u_lane_ypos", "u_lane_yneg", "u_lane_zpos", "u_lane_zneg"]
body, nets = [], []
prev = "clk"
for i in range(ke):
    body.append(f" BUFx2_ASAP7_75t_L clock_buffer{i} (.A({prev}), .Y(clock{i}));")
    loads = [f"clock_buffer{i}:A"] + ([f"{l}:clk" for l in lanes] if i == 0 else [])
    nets.append((prev, "clk" if i == 0 else f"clock_buffer{i-1}:Y", loads, 0.001 if i == 0 else ce))
    prev = f"clock{i}"
nets.append((prev, f"clock_buffer{ke-1}:Y", ["take:CLK", "give:CLK"], ce))
body.append(f" DFFHQNx1_ASAP7_75t_L take (.CLK({prev}), .D(launch), .QN(launch));")
body.append(f" DFFHQNx1_ASAP7_75t_L give (.CLK({prev}), .D(returned[0]), .QN(le_valid));")
body.append(" // The ring's register, behind one buffer, which gives the ring clock a register of the engine's own")
body.append(" BUFx2_ASAP7_75t_L ring_buffer (.A(ring_clk), .Y(ring_tree));")
body.append(" // The ring's input comes through a few buffers, to hold it past the ring register's tree")
prev, pdrv = "ring_in_valid", "ring_in_valid"
for i in range(3):
    body.append(f" BUFx2_ASAP7_75t_L ring_delay{i} (.A({prev}), .Y(ring_stage{i}));")
    nets.append((prev, pdrv, [f"ring_delay{i}:A"], 0.004))
    prev, pdrv = f"ring_stage{i}", f"ring_delay{i}:Y"
nets.append((prev, pdrv, ["ring_hold:D"], 0.004))
body.append(f" DFFHQNx1_ASAP7_75t_L ring_hold (.CLK(ring_tree), .D({prev}), .QN(ring_out_valid));")
nets.append(("ring_clk", "ring_clk", ["ring_buffer:A"], 0.001))
nets.append(("ring_tree", "ring_buffer:Y", ["ring_hold:CLK"], 0.001))
nets.append(("ring_out_valid", "ring_hold:QN", ["ring_out_valid"], 0.001))
nets.append(("launch", "take:QN", ["take:D"] + [f"{l}:bc_valid" for l in lanes], 0.001))
for index, l in enumerate(lanes):
    body.append(f" pwt_lane {l} (.clk(clk), .bc_valid(launch), .lc_valid(returned[{index}]));")
nets.append(("returned[0]", "u_lane_xpos:lc_valid", ["give:D"], 0.001))
nets.append(("le_valid", "give:QN", ["le_valid"], 0.001))
assigns = """ assign mp_ready = 1'b0;
 assign le_first = 1'b0;
 assign le_data = 128'd0;
 assign le_tx_up = 1'b0;
 assign ring_out_data = 32'd0;
 assign scan_out = 29'd0;
"""
wires = [" wire launch;", " wire [5:0] returned;", " wire ring_tree;"] + [f" wire ring_stage{i};" for i in range(3)] + [f" wire clock{i};" for i in range(ke)]
comment = ("// The engine's ports around six reduced lanes, its own registers behind a clock tree about as long\n"
           "// as the lanes'\n")
open(f"{out}/pwt_engine.v", "w").write(comment + eng_head + "\n".join(wires) + "\n\n" + assigns + "\n".join(body) + "\nendmodule\n")
open(f"{out}/pwt_engine.spef", "w").write(spef("pwt_engine", nets))

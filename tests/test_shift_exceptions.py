import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "shift_exceptions.py"

# pin directions of the few cells used below, as the kit's LEF gives them
CELLS = {
    "BUFx2_ASAP7_75t_L": {"A": "INPUT", "Y": "OUTPUT"},
    "HB1xp67_ASAP7_75t_L": {"A": "INPUT", "Y": "OUTPUT"},
    "INVx1_ASAP7_75t_L": {"A": "INPUT", "Y": "OUTPUT"},
    "AND2x2_ASAP7_75t_L": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
    "TIELOx1_ASAP7_75t_L": {"L": "OUTPUT"},
    "DFFHQNx1_ASAP7_75t_L": {"CLK": "INPUT", "D": "INPUT", "QN": "OUTPUT"},
    "SDFHx1_ASAP7_75t_L": {"CLK": "INPUT", "D": "INPUT", "SE": "INPUT", "SI": "INPUT", "QN": "OUTPUT"},
    "fakeram_256x64": {"clk": "INPUT", "wd_in[0]": "INPUT", "wd_in[1]": "INPUT",
                       "rd_out[0]": "OUTPUT", "rd_out[1]": "OUTPUT"},
}

# two chains through the eight first stages, and a reorder flop whose D pin,
# but not its SI pin, is fed from the SRAM
NETLIST = r"""module valley_tm (clk_core,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable_trunk;
 wire enable_leaf;
 wire \u_capture0.write_side_ready ;
 wire \u_capture0.eb_wr_ptr_gray[0] ;
 wire \u_capture0.eb_storage[0] ;
 wire \u_capture1.write_side_ready ;
 wire \u_capture1.eb_wr_ptr_gray[0] ;
 wire lane0_ready;
 wire lane0_pointer;
 wire lane1_pointer;
 wire lane1_pointer_buffered;
 wire lane1_ready;
 wire scan_delayed;
 wire [1:0] read_data;
 wire reorder_next;
 wire reorder_held;
 wire low;
 wire tail_a;
 wire tail_b;
 wire tail_c;
 wire tail_d;

 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(enable_trunk));
 HB1xp67_ASAP7_75t_L enable_delay (.A(enable_trunk),
    .Y(enable_leaf));
 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 SDFHx1_ASAP7_75t_L \u_capture0.write_side_ready$_DFF_P_  (.CLK(clk_core),
    .D(low),
    .SE(enable_trunk),
    .SI(scan_in[0]),
    .QN(\u_capture0.write_side_ready ));
 SDFHx1_ASAP7_75t_L \u_capture0.eb_wr_ptr_gray[0]$_DFF_P_  (.CLK(clk_core),
    .D(low),
    .SE(enable_trunk),
    .SI(\u_capture0.write_side_ready ),
    .QN(\u_capture0.eb_wr_ptr_gray[0] ));
 SDFHx1_ASAP7_75t_L \u_lane0.u_ready_sync.stage1$_DFF_P_  (.CLK(clk_core),
    .D(\u_capture0.write_side_ready ),
    .SE(enable_leaf),
    .SI(\u_capture0.eb_wr_ptr_gray[0] ),
    .QN(lane0_ready));
 SDFHx1_ASAP7_75t_L \u_lane0.u_pointer_sync.stage1[0]$_DFF_P_  (.CLK(clk_core),
    .D(\u_capture0.eb_wr_ptr_gray[0] ),
    .SE(enable_leaf),
    .SI(lane0_ready),
    .QN(lane0_pointer));
 SDFHx1_ASAP7_75t_L \u_capture0.eb_storage[0]$_DFF_P_  (.CLK(clk_core),
    .D(low),
    .SE(enable_trunk),
    .SI(lane0_pointer),
    .QN(\u_capture0.eb_storage[0] ));
 HB1xp67_ASAP7_75t_L scan_delay (.A(scan_in[1]),
    .Y(scan_delayed));
 SDFHx1_ASAP7_75t_L \u_capture1.write_side_ready$_DFF_P_  (.CLK(clk_core),
    .D(low),
    .SE(enable_trunk),
    .SI(scan_delayed),
    .QN(\u_capture1.write_side_ready ));
 SDFHx1_ASAP7_75t_L \u_capture1.eb_wr_ptr_gray[0]$_DFF_P_  (.CLK(clk_core),
    .D(low),
    .SE(enable_trunk),
    .SI(\u_capture1.write_side_ready ),
    .QN(\u_capture1.eb_wr_ptr_gray[0] ));
 SDFHx1_ASAP7_75t_L \u_lane1.u_pointer_sync.stage1[0]$_DFF_P_  (.CLK(clk_core),
    .D(\u_capture1.eb_wr_ptr_gray[0] ),
    .SE(enable_leaf),
    .SI(\u_capture1.eb_wr_ptr_gray[0] ),
    .QN(lane1_pointer));
 BUFx2_ASAP7_75t_L chain_buffer (.A(lane1_pointer),
    .Y(lane1_pointer_buffered));
 SDFHx1_ASAP7_75t_L \u_lane1.u_ready_sync.stage1$_DFF_P_  (.CLK(clk_core),
    .D(\u_capture1.write_side_ready ),
    .SE(enable_leaf),
    .SI(lane1_pointer_buffered),
    .QN(lane1_ready));
 fakeram_256x64 \u_reorder.g_bank[0].u_macro  (.clk(clk_core),
    .wd_in({low,
    \u_capture0.eb_storage[0] }),
    .rd_out({read_data[1],
    read_data[0]}));
 AND2x2_ASAP7_75t_L reorder_gate (.A(read_data[0]),
    .B(read_data[1]),
    .Y(reorder_next));
 SDFHx1_ASAP7_75t_L \u_reorder.held$_DFF_P_  (.CLK(clk_core),
    .D(reorder_next),
    .SE(enable_trunk),
    .SI(lane1_ready),
    .QN(reorder_held));
 SDFHx1_ASAP7_75t_L \u_lane0.u_echo_sync.stage1$_DFF_P_  (.CLK(clk_core),
    .D(low),
    .SE(enable_leaf),
    .SI(\u_capture0.eb_storage[0] ),
    .QN(tail_a));
 SDFHx1_ASAP7_75t_L \u_capture0.u_request_sync.stage1$_DFF_P_  (.CLK(clk_core),
    .D(low),
    .SE(enable_leaf),
    .SI(tail_a),
    .QN(tail_b));
 SDFHx1_ASAP7_75t_L \u_lane1.u_echo_sync.stage1$_DFF_P_  (.CLK(clk_core),
    .D(low),
    .SE(enable_leaf),
    .SI(tail_b),
    .QN(tail_c));
 SDFHx1_ASAP7_75t_L \u_capture1.u_request_sync.stage1$_DFF_P_  (.CLK(clk_core),
    .D(low),
    .SE(enable_leaf),
    .SI(tail_c),
    .QN(tail_d));
 assign scan_out[0] = tail_d;
 assign scan_out[1] = reorder_held;
endmodule
"""


def write_lef(path):
    lines = ["VERSION 5.8 ;"]
    for cell, pins in CELLS.items():
        lines.append(f"MACRO {cell}")
        for pin, direction in pins.items():
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
        lines.append(f"END {cell}")
    lines.append("END LIBRARY")
    path.write_text("\n".join(lines) + "\n")


def check(tmp_path, netlist):
    lef = tmp_path / "cells.lef"
    write_lef(lef)
    path = tmp_path / "final.v"
    if netlist is not None:
        path.write_text(netlist)
    run = subprocess.run([sys.executable, str(SCRIPT), str(path), str(lef)], capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def mutated(old, new):
    assert NETLIST.count(old) == 1, old
    return NETLIST.replace(old, new)


def test_passes(tmp_path):
    status, output = check(tmp_path, NETLIST)
    assert status == 0, output
    assert "SHIFT EXCEPTIONS PASS" in output
    assert "8 first-stage flops" in output
    assert "14 SI pins walked back, none fed from 1 SRAM, longest buffer chain 1 cell" in output


FAILURES = {
    "inverter on SE": (
        "BUFx2_ASAP7_75t_L enable_buffer", "INVx1_ASAP7_75t_L enable_buffer",
        "SE of u_lane0.u_pointer_sync.stage1[0]$_DFF_P_ is driven by enable_buffer (INVx1_ASAP7_75t_L pin Y)"),
    "logic on SE": (
        "    .SE(enable_leaf),\n    .SI(lane1_pointer_buffered),",
        "    .SE(reorder_next),\n    .SI(lane1_pointer_buffered),",
        "SE of u_lane1.u_ready_sync.stage1$_DFF_P_ is driven by reorder_gate (AND2x2_ASAP7_75t_L pin Y)"),
    "other port on SE": (
        "    .SE(enable_leaf),\n    .SI(lane0_ready),", "    .SE(clk_core),\n    .SI(lane0_ready),",
        "SE of u_lane0.u_pointer_sync.stage1[0]$_DFF_P_ is driven by port clk_core"),
    "floating SE": (
        "    .SE(enable_leaf),\n    .SI(\\u_capture0.eb_wr_ptr_gray[0] ),",
        "    .SE(open_net),\n    .SI(\\u_capture0.eb_wr_ptr_gray[0] ),",
        "SE of u_lane0.u_ready_sync.stage1$_DFF_P_ is on open_net, which has no driver"),
    "tied SE on another flop": (
        "    .SE(enable_trunk),\n    .SI(lane1_ready),", "    .SE(low),\n    .SI(lane1_ready),",
        "SE of u_reorder.held$_DFF_P_ is driven by tie_low (TIELOx1_ASAP7_75t_L pin L)"),
    "SRAM output on SI": (
        "    .SI(lane1_ready),", "    .SI(read_data[1]),",
        "SI of u_reorder.held$_DFF_P_ is fed from SRAM u_reorder.g_bank[0].u_macro pin rd_out[1] over read_data[1]"),
    "SRAM output through logic on SI": (
        "    .SI(lane0_ready),", "    .SI(reorder_next),",
        "SI of u_lane0.u_pointer_sync.stage1[0]$_DFF_P_ is fed from SRAM u_reorder.g_bank[0].u_macro pin rd_out[1]"
        " over reorder_next <- read_data[1]"),
    "SRAM output through a delay cell on SI": (
        "HB1xp67_ASAP7_75t_L scan_delay (.A(scan_in[1]),", "HB1xp67_ASAP7_75t_L scan_delay (.A(read_data[0]),",
        "over scan_delayed <- read_data[0]"),
    "no first stage": (
        r"\u_lane1.u_ready_sync.stage1$_DFF_P_", r"\u_lane1.u_ready_sync.first$_DFF_P_",
        "no instance matches u_lane1.u_ready_sync.stage1*"),
    "first stage without scan": (
        "SDFHx1_ASAP7_75t_L \\u_lane0.u_pointer_sync.stage1[0]$_DFF_P_  (.CLK(clk_core),\n"
        "    .D(\\u_capture0.eb_wr_ptr_gray[0] ),\n    .SE(enable_leaf),\n    .SI(lane0_ready),",
        "DFFHQNx1_ASAP7_75t_L \\u_lane0.u_pointer_sync.stage1[0]$_DFF_P_  (.CLK(clk_core),\n"
        "    .D(\\u_capture0.eb_wr_ptr_gray[0] ),",
        "u_lane0.u_pointer_sync.stage1[0]$_DFF_P_ is DFFHQNx1_ASAP7_75t_L, not a scan flop"),
    "unconnected SI": (
        "    .SE(enable_trunk),\n    .SI(lane0_pointer),", "    .SE(enable_trunk),",
        "SI of u_capture0.eb_storage[0]$_DFF_P_ is not connected"),
    "unknown cell": (
        "AND2x2_ASAP7_75t_L reorder_gate", "AND2x4_ASAP7_75t_L reorder_gate",
        "no LEF view of AND2x4_ASAP7_75t_L"),
    "behavioural block": (
        " TIELOx1_ASAP7_75t_L tie_low", " always @(posedge clk_core) ;\n TIELOx1_ASAP7_75t_L tie_low",
        "cannot read '@(posedge'"),
    "connection by position": (
        "TIELOx1_ASAP7_75t_L tie_low (.L(low));", "TIELOx1_ASAP7_75t_L tie_low (low);",
        "tie_low has a connection by position"),
    "bus width": (
        "    .rd_out({read_data[1],\n    read_data[0]}));", "    .rd_out(read_data[0]));",
        "connects 1 bits to rd_out, which has 2"),
    "two drivers": (
        "BUFx2_ASAP7_75t_L chain_buffer (.A(lane1_pointer),",
        "BUFx2_ASAP7_75t_L chain_spare (.A(lane1_pointer),\n    .Y(scan_delayed));\n"
        " BUFx2_ASAP7_75t_L chain_buffer (.A(lane1_pointer),",
        "net scan_delayed has two drivers"),
}


@pytest.mark.parametrize("case", FAILURES)
def test_fails(tmp_path, case):
    old, new, message = FAILURES[case]
    status, output = check(tmp_path, mutated(old, new))
    assert status == 1, output
    assert message in output, output
    assert output.rstrip().endswith("SHIFT EXCEPTIONS FAIL")


def test_fails_without_netlist(tmp_path):
    status, output = check(tmp_path, None)
    assert status == 1
    assert "no netlist" in output


def test_fails_without_sram(tmp_path):
    netlist = mutated(" fakeram_256x64 \\u_reorder.g_bank[0].u_macro  (.clk(clk_core),\n"
                      "    .wd_in({low,\n    \\u_capture0.eb_storage[0] }),\n"
                      "    .rd_out({read_data[1],\n    read_data[0]}));",
                      " TIELOx1_ASAP7_75t_L tie_read_msb (.L(read_data[1]));\n"
                      " TIELOx1_ASAP7_75t_L tie_read_lsb (.L(read_data[0]));")
    status, output = check(tmp_path, netlist)
    assert status == 1, output
    assert "no SRAM in the netlist" in output, output

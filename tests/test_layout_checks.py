import os
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[1]
CHECK = REPO / "scripts" / "check_layout.py"
HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {width} {height} ) ;
"""


def run(command, timeout=600, env=None):
    result = subprocess.run(command, cwd=REPO, capture_output=True, text=True, timeout=timeout,
                            env={**os.environ, **(env or {})})
    return result.returncode, result.stdout + result.stderr


def check(*arguments, timeout=600):
    return run([sys.executable, str(CHECK), *map(str, arguments)], timeout=timeout)


def layout(path, design="tiny", width=20000, height=20000, components=(), pins=(), nets=(), special=()):
    text = HEADER.format(design=design, width=width, height=height)
    for section, lines in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets), ("SPECIALNETS", special)):
        if lines:
            text += f"{section} {len(lines)} ;\n" + "".join(f"    - {line} ;\n" for line in lines) + f"END {section}\n"
    path.write_text(text + "END DESIGN\n")
    return path


# A root buffer drives a clock gate and a leaf buffer; the gate clocks two flops and the leaf buffer one.
CLOCK_CELLS = [
    "root BUFx4_ASAP7_75t_L + PLACED ( 1000 1080 ) N",
    "leaf BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N",
    "gate ICGx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N",
    "reg_a DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 1080 ) N",
    "reg_b DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N",
    "reg_c DFFHQNx1_ASAP7_75t_L + PLACED ( 11000 1080 ) N",
]
CLOCK_PINS = [
    "core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL",
    "enable + NET enable + DIRECTION INPUT + USE SIGNAL",
    "data + NET data + DIRECTION INPUT + USE SIGNAL",
]
CLOCK_NETS = {
    "core_clk": "( PIN core_clk ) ( root A )",
    "trunk": "( root Y ) ( gate CLK ) ( leaf A )",
    "leaf_clock": "( leaf Y ) ( reg_a CLK )",
    "gated_clock": "( gate GCLK ) ( reg_b CLK ) ( reg_c CLK )",
    "enable": "( PIN enable ) ( gate ENA ) ( gate SE )",
    "data": "( PIN data ) ( reg_a D ) ( reg_b D ) ( reg_c D )",
}


# CLOCK SLEW
def spef(path, load_pf):
    """Each net as a star from its driver, with the given capacitance on every load."""
    drivers = {"core_clk": "core_clk", "trunk": "root:Y", "leaf_clock": "leaf:Y", "gated_clock": "gate:GCLK",
               "enable": "enable", "data": "data"}
    text = ('*SPEF "ieee 1481-1999"\n*DESIGN "tiny"\n*DATE "-"\n*VENDOR "-"\n*PROGRAM "-"\n*VERSION "-"\n'
            '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
            "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\ncore_clk I\nenable I\ndata I\n\n")
    for net, pins in CLOCK_NETS.items():
        loads = [f"{inst}:{pin}" for inst, pin in (pair.split() for pair in pins.strip("( )").split(" ) ( "))
                 if inst != "PIN" and f"{inst}:{pin}" != drivers[net]]
        driver = drivers[net]
        kind = "*P" if ":" not in driver else "*I"
        text += f"*D_NET {net} {load_pf * len(loads):g}\n*CONN\n{kind} {driver} {'I' if kind == '*P' else 'O'}\n"
        text += "".join(f"*I {load} I\n" for load in loads)
        text += "*CAP\n" + "".join(f"{index + 1} {load} {load_pf:g}\n" for index, load in enumerate(loads))
        text += "*RES\n" + "".join(f"{index + 1} {driver} {load} 20\n" for index, load in enumerate(loads)) + "*END\n\n"
    path.write_text(text)
    return path


def clock_slew_run(tmp_path, load_pf):
    design = layout(tmp_path / "tiny.def", components=CLOCK_CELLS, pins=CLOCK_PINS,
                    nets=[f"{net} {pins}" for net, pins in CLOCK_NETS.items()])
    constraints = tmp_path / "tiny.sdc"
    constraints.write_text("create_clock -name core_clk -period 723.38 [get_ports core_clk]\n"
                           "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]\n")
    report = tmp_path / "slew.rpt"
    code, output = run(["openroad", "-exit", "-no_init", "scripts/check_clock_slew.tcl"], env={
        "FLOW_BLOCK": "mud_node", "FLOW_BUILD": str(tmp_path), "FLOW_THREADS": "1", "CHECK_MODE": "func",
        "CHECK_ROLE": "slow", "CHECK_DEF": str(design), "CHECK_SPEF": str(spef(tmp_path / "tiny.spef", load_pf)),
        "CHECK_SDC": str(constraints), "CHECK_REPORT": str(report)})
    assert code == 0, output[-3000:]
    return report


def test_clock_slew_walks_the_tree_and_passes_light_loads(tmp_path):
    report = clock_slew_run(tmp_path, 0.0005)
    pins = {line.split()[1]: line.split()[2] for line in report.read_text().splitlines() if line.startswith("pin ")}
    assert pins == {"root/A": "tree", "root/Y": "tree", "gate/CLK": "tree", "gate/GCLK": "tree", "leaf/A": "tree",
                    "leaf/Y": "tree", "reg_a/CLK": "sink", "reg_b/CLK": "sink", "reg_c/CLK": "sink"}
    code, output = check("clock-slew", report)
    assert code == 0, output


def test_clock_slew_fails_heavy_loads(tmp_path):
    code, output = check("clock-slew", clock_slew_run(tmp_path, 0.03))
    assert code == 1, output
    assert "pins over" in output and "reg_b/CLK" in output


def slew_report(path, lines):
    path.write_text("\n".join(["clock slew: level mud_node mode func corner slow parasitics spef", *lines]) + "\n")
    return path


def test_clock_slew_fails_over_limit_and_on_what_it_cannot_read(tmp_path):
    good = ["pin u_a/CLK sink 30.00 28.00", "pin u_b/Y tree 35.00 12.00", "clock slew: 2 pins"]
    code, output = check("clock-slew", slew_report(tmp_path / "good.rpt", good))
    assert code == 0, output
    code, output = check("clock-slew", slew_report(tmp_path / "over.rpt", [good[0], "pin u_b/Y tree 35.10 12.00", good[2]]))
    assert code == 1 and "1 pins over" in output, output
    code, output = check("clock-slew", slew_report(tmp_path / "cut.rpt", good[:2]))
    assert code == 1 and "report complete" in output, output
    code, output = check("clock-slew", slew_report(tmp_path / "odd.rpt", [good[0], "pin u_b/Y tree n/a 12.00", good[2]]))
    assert code == 1, output
    code, output = check("clock-slew", tmp_path / "missing.rpt")
    assert code == 1, output


# CLOCK TRUNK LAYERS
def trunk_layout(path, trunk_routing):
    routing = {
        "core_clk": "+ ROUTED M2 ( 1100 1200 ) ( 1500 * ) VIA23 NEW M5 ( 1500 1200 ) ( 1500 9000 ) VIA56 "
                    "NEW M6 ( 1500 9000 ) ( 900 * )",
        "trunk": trunk_routing,
        "leaf_clock": "+ ROUTED M2 ( 3100 1200 ) ( 7100 * ) NEW M3 ( 7100 1200 ) ( * 1500 )",
        "gated_clock": "+ ROUTED M2 ( 5100 1200 ) ( 11100 * )",
    }
    return layout(path, components=CLOCK_CELLS, pins=CLOCK_PINS,
                  nets=[f"{net} {pins} + USE CLOCK {routing.get(net, '')}" for net, pins in CLOCK_NETS.items()])


def test_trunks_pass_on_upper_layers_with_pin_access(tmp_path):
    good = trunk_layout(tmp_path / "good.def", "+ ROUTED M2 ( 1100 1300 ) ( 1900 * ) VIA23 NEW M5 ( 1900 1300 ) "
                        "( * 6000 ) VIA56 NEW M6 ( 1900 6000 ) ( 5100 * ) NEW M6 ( 3100 6000 ) ( * 1300 )")
    code, output = check("trunks", "mud_node", good)
    assert code == 0, output
    assert "2 above the last buffer level" in output


def test_trunks_fail_on_a_long_lower_wire(tmp_path):
    bad = trunk_layout(tmp_path / "bad.def", "+ ROUTED M2 ( 1100 1300 ) ( 1900 * ) NEW M3 ( 1900 1300 ) ( * 6000 ) "
                       "VIA34 NEW M5 ( 1900 6000 ) ( 5100 * )")
    code, output = check("trunks", "mud_node", bad)
    assert code == 1, output
    assert "trunk M3 4.70 um" in output


def test_trunks_fail_unrouted(tmp_path):
    code, output = check("trunks", "mud_node", trunk_layout(tmp_path / "open.def", ""))
    assert code == 1 and "without: ['trunk']" in output, output


# SLVT SHARE
NODE_LEF = "MACRO mud_node\n  CLASS BLOCK ;\n  SIZE 100 BY 100 ;\nEND mud_node\n"


def cells(slvt, other, taps=0, nodes=0):
    placed = "+ PLACED ( 0 0 ) N"
    return ([f"s{n} INVx1_ASAP7_75t_SL {placed}" for n in range(slvt)]
            + [f"r{n} NAND2xp5_ASAP7_75t_R {placed}" for n in range(other)]
            + [f"t{n} TAPCELL_ASAP7_75t_L {placed}" for n in range(taps)]
            + [f"u_node{n} mud_node {placed}" for n in range(nodes)])


def test_vt_share_passes_at_the_limit(tmp_path):
    (tmp_path / "node.lef").write_text(NODE_LEF)
    node = layout(tmp_path / "node.def", components=cells(8, 17, taps=10))
    top = layout(tmp_path / "top.def", components=cells(1, 9, nodes=4))
    code, output = check("vt", "--node", node, "--top", top, "--lef", tmp_path / "node.lef")
    assert code == 0, output
    assert "chip: 33 SLVT of 110 cells, 30.0%" in output


def test_vt_share_fails_without_counting_taps(tmp_path):
    # With the taps counted the node would read 27%; without them it is 36%.
    (tmp_path / "node.lef").write_text(NODE_LEF)
    node = layout(tmp_path / "node.def", components=cells(9, 16, taps=8))
    top = layout(tmp_path / "top.def", components=cells(0, 10, nodes=4))
    code, output = check("vt", "--node", node, "--top", top, "--lef", tmp_path / "node.lef")
    assert code == 1, output
    assert "FAIL  mud_node: 9 SLVT of 25 cells, 36.0%" in output


def test_vt_share_reads_netlists_and_counts_the_nodes(tmp_path):
    (tmp_path / "node.lef").write_text(NODE_LEF)
    node = tmp_path / "node.v"
    node.write_text("module mud_node (a, y);\n input a;\n output y;\n INVx1_ASAP7_75t_SL s0 (.A(a), .Y(n0));\n"
                    " INVx1_ASAP7_75t_R \\r0[1]  (.A(n0), .Y(n1));\n BUFx2_ASAP7_75t_L r1 (.A(n1), .Y(y));\nendmodule\n")
    top = layout(tmp_path / "top.def", components=cells(0, 10, nodes=3))
    code, output = check("vt", "--node", node, "--top", top, "--lef", tmp_path / "node.lef")
    assert code == 1, output
    assert "mud_node: 1 SLVT of 3 cells" in output and "the top holds 3 nodes" in output


# KEEP-OUT
def top_layout(path, wire_end_um=230, cell_um=(100, 10)):
    return layout(path, design="mud_top", width=300000, height=100000,
                  components=[f"cell BUFx2_ASAP7_75t_L + PLACED ( {cell_um[0] * 1000} {cell_um[1] * 1000} ) N"],
                  nets=[f"wire ( cell Y ) + ROUTED M3 ( 100000 50000 ) ( {wire_end_um * 1000} * )"],
                  special=["VDD ( * VDD ) + USE POWER + ROUTED M8 1600 + SHAPE STRIPE ( 0 80000 ) ( 300000 80000 )"])


def test_keepout_passes_with_only_the_upper_mesh_across_it(tmp_path):
    code, output = check("keepout", top_layout(tmp_path / "good.def"))
    assert code == 0, output


def test_keepout_fails_on_a_wire_or_a_cell_inside(tmp_path):
    code, output = check("keepout", top_layout(tmp_path / "wire.def", wire_end_um=250))
    assert code == 1 and "wire M3 wire" in output, output
    code, output = check("keepout", top_layout(tmp_path / "cell.def", cell_um=(270, 70)))
    assert code == 1 and "1 cells: ['cell']" in output, output


# FLAT TIMING
def flat_report(path, setup, hold, finished=True, unannotated=None):
    lines = ["flat timing: mode func corner slow"]
    if unannotated:
        lines.append(f"[WARNING STA-3366] {unannotated} nets have no parasitics.")
    lines += [f"worst slack max {setup}", f"worst slack min {hold}", "tns max 0.0"]
    if finished:
        lines.append("flat timing: end")
    path.write_text("\n".join(lines) + "\n")
    return path


def test_flat_slack_passes_positive_slack(tmp_path):
    code, output = check("flat-slack", flat_report(tmp_path / "good.rpt", "3.2", "0.0"))
    assert code == 0, output


def test_flat_slack_fails_on_negative_or_unread_reports(tmp_path):
    for name, arguments in (("hold", ("3.2", "-0.1")), ("setup", ("-12.0", "4.0"))):
        code, output = check("flat-slack", flat_report(tmp_path / f"{name}.rpt", *arguments))
        assert code == 1, output
    code, output = check("flat-slack", flat_report(tmp_path / "cut.rpt", "3.2", "1.0", finished=False))
    assert code == 1 and "report complete" in output, output
    code, output = check("flat-slack", flat_report(tmp_path / "open.rpt", "3.2", "1.0", unannotated=12))
    assert code == 1 and "12 without" in output, output
    code, output = check("flat-slack", flat_report(tmp_path / "text.rpt", "INF", "1.0"))
    assert code == 1, output


# SCAN SHIFT
def scan_netlist(path, gate_enable="scan_en", broken=False):
    """Sixteen chains of two scan flops, an inverter between them on the odd chains, chain 0 behind a clock gate."""
    lines = ["module mud_node (core_clk, core_rst_n, scan_en, test_mode, scan_in, scan_out);",
             " input core_clk;", " input core_rst_n;", " input scan_en;", " input test_mode;",
             " input [15:0] scan_in;", " output [15:0] scan_out;",
             " BUFx4_ASAP7_75t_L root (.A(core_clk), .Y(clock));",
             f" ICGx1_ASAP7_75t_L gate (.CLK(clock), .ENA(1'b0), .SE({gate_enable}), .GCLK(gated));"]
    for chain in range(16):
        clock = "gated" if chain == 0 else "clock"
        middle = f"link_{chain}"
        lines.append(f" SDFHx1_ASAP7_75t_R \\first_{chain}  (.CLK({clock}), .D(1'b0), .SE(scan_en), .SI(scan_in[{chain}]), .QN(q_{chain}));")
        if chain % 2:
            lines.append(f" INVx1_ASAP7_75t_SL inv_{chain} (.A(q_{chain}), .Y({middle}));")
        else:
            lines.append(f" BUFx2_ASAP7_75t_L buf_{chain} (.A(q_{chain}), .Y({middle}));")
        source = "tie" if broken and chain == 5 else middle
        lines.append(f" SDFHx2_ASAP7_75t_L second_{chain} (.CLK({clock}), .D(1'b0), .SE(scan_en), .SI({source}), .QN(out_{chain}));")
        lines.append(f" assign scan_out[{chain}] = out_{chain};")
    lines += [" TIELOx1_ASAP7_75t_L low (.L(tie));", " TAPCELL_ASAP7_75t_L tap ();", "endmodule"]
    path.write_text("\n".join(lines) + "\n")
    return path


@pytest.fixture(scope="module")
def scan_models(tmp_path_factory):
    models = tmp_path_factory.mktemp("scan") / "cells.v"
    code, output = check("scan-models", models)
    assert code == 0, output
    return models


def scan_run(tmp_path, models, netlist):
    chains = tmp_path / "chains.hex"
    code, output = check("scan-chains", "mud_node", netlist, "--out", chains)
    assert code == 0, output
    assert "0: 2, 1: 2 inverted, 2: 2" in output
    return run(["tools/scan/simulate.sh", "mud_node", str(chains), str(tmp_path / "scan.log"), str(models),
                str(netlist)], timeout=900, env={"SCAN_THREADS": "1"})


def test_scan_shift_passes_through_every_chain(tmp_path, scan_models):
    code, output = scan_run(tmp_path, scan_models, scan_netlist(tmp_path / "node.v"))
    assert code == 0, output
    assert "SCAN PASS" in output


def test_scan_shift_fails_behind_a_closed_clock_gate(tmp_path, scan_models):
    code, output = scan_run(tmp_path, scan_models, scan_netlist(tmp_path / "node.v", gate_enable="1'b0"))
    assert code == 1, output
    assert "chain 0: 2 flops, 64 bits checked, 64 wrong" in output


def test_scan_chains_fail_on_a_broken_chain(tmp_path):
    code, output = check("scan-chains", "mud_node", scan_netlist(tmp_path / "node.v", broken=True), "--out", tmp_path / "x.hex")
    assert code == 1, output
    assert "chain 5 reaches TIELOx1_ASAP7_75t_L low/L" in output
    assert not (tmp_path / "x.hex").exists()

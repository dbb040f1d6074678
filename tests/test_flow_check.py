import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
CHECK = REPO / "scripts" / "check_flow.py"
CLEAN_SLACK = """final: slow setup WNS 0.6 TNS 0.0, hold WNS 26.9 TNS 0.0
final: fast setup WNS 116.0 TNS 0.0, hold WNS 12.2 TNS 0.0
"""
VIOLATION = """violation type: Metal Spacing
\tsrcs: net:n1 inst:u_macro
\tbbox = (16.6960, 114.9600) - (16.7200, 115.0080) on Layer M4
"""


def level(tmp_path, name="blk", slack=CLEAN_SLACK, route_drc="", eco_drc=None, eco_rounds=0):
    folder = tmp_path / "build" / name
    folder.mkdir(parents=True)
    (folder / "finish.log").write_text("final: 1000 cells without taps and fill\n" + slack)
    (folder / "route_drc.rpt").write_text(route_drc)
    if eco_drc is not None:
        (folder / "eco_drc.rpt").write_text(eco_drc)
    rounds = "".join(f"== eco round {n}, 12 nets routed again\n" for n in range(1, eco_rounds + 1))
    (folder / "eco.log").write_text(rounds)
    return folder


def check(tmp_path, pending="", levels=("blk",)):
    (tmp_path / "pending").write_text(pending)
    result = subprocess.run([sys.executable, str(CHECK), *levels, "--build", str(tmp_path / "build"),
                             "--pending", str(tmp_path / "pending")], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_flow_gate_passes_a_clean_layout(tmp_path):
    level(tmp_path)
    code, output = check(tmp_path)
    assert code == 0, output
    assert "0 router DRC violations in route_drc.rpt" in output


def test_flow_gate_fails_negative_slack_unless_pending(tmp_path):
    level(tmp_path, slack=CLEAN_SLACK.replace("hold WNS 12.2", "hold WNS -3.1"))
    code, output = check(tmp_path)
    assert code == 1 and "FAIL  blk: fast setup 116.0 ps, hold -3.1 ps" in output
    code, output = check(tmp_path, pending="blk:slack   fast hold -3.1 ps\n")
    assert code == 0, output


def test_flow_gate_reads_the_last_detailed_route(tmp_path):
    level(tmp_path, route_drc=VIOLATION, eco_drc="", eco_rounds=1)
    code, output = check(tmp_path)
    assert code == 0 and "in eco_drc.rpt" in output, output
    level(tmp_path, name="other", route_drc="", eco_drc=VIOLATION * 2, eco_rounds=2)
    code, output = check(tmp_path, levels=("other",))
    assert code == 1 and "2 router DRC violations in eco_drc.rpt" in output
    code, output = check(tmp_path, pending="other:routing   two markers at macro pins\n", levels=("other",))
    assert code == 0, output


def test_flow_gate_fails_on_what_it_cannot_read(tmp_path):
    level(tmp_path, slack="final: slow setup WNS 0.6 TNS 0.0, hold WNS 26.9 TNS 0.0\n")
    code, output = check(tmp_path)
    assert code == 1 and "no final slack for fast" in output
    level(tmp_path, name="noeco", eco_rounds=1)
    code, output = check(tmp_path, levels=("noeco",))
    assert code == 1 and "eco_drc.rpt: missing" in output
    code, output = check(tmp_path, levels=("absent",))
    assert code == 1

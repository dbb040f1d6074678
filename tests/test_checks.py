import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[1]
EQUIV = REPO / "tools" / "equiv" / "equiv.py"
XCHECK = REPO / "scripts" / "xprop_check.py"


def run(command, timeout):
    result = subprocess.run(command, cwd=REPO, capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


# SYNTHESIS
# Each level is synthesized once into the test's own folder, so that the netlist and the reference are
# taken from the same RTL.
@pytest.fixture(scope="module")
def synthesized(tmp_path_factory):
    build = tmp_path_factory.mktemp("build").resolve()
    netlists = {}

    def netlist(level):
        if level not in netlists:
            code, output = run(["make", f"BUILD={build}", "THREADS=4", f"{level}-synth"], timeout=1800)
            assert code == 0, output[-3000:]
            netlists[level] = build / level
        return netlists[level]

    return netlist


def equivalence(level, netlist, stages, out):
    return run([sys.executable, str(EQUIV), level, str(netlist), "--stages", str(stages), "--out", str(out),
                "--budget", "1800"], timeout=2700)


def unknown_outputs(output):
    return set(re.findall(r": unknown (\w+) in", output))


# EQUIVALENCE
@pytest.mark.parametrize("level", ["mud_node", "mud_top"])
def test_equivalence_passes_on_synthesized_netlist(level, synthesized, tmp_path):
    folder = synthesized(level)
    code, output = equivalence(level, folder / "synth.v", folder / "stages", tmp_path / "equiv")
    assert code == 0, output
    assert "equivalence pass" in output


def test_equivalence_fails_on_one_changed_gate(synthesized, tmp_path):
    # The inverter in front of status_rx_lost becomes a buffer, so the port shows the complement.
    folder = synthesized("mud_top")
    text = (folder / "synth.v").read_text()
    driver = re.search(r"\n  (INVx\w+)(_ASAP7_75t_\w+) (\S+) \(\n(    \..*\n)*?    \.Y\(status_rx_lost\)", text)
    assert driver, "no inverter drives status_rx_lost in the synthesized top"
    changed = text[:driver.start(1)] + "BUFx2" + text[driver.start(2):]
    bad = tmp_path / "netlist" / "synth.v"
    bad.parent.mkdir()
    bad.write_text(changed)

    code, output = equivalence("mud_top", bad, folder / "stages", tmp_path / "equiv")
    assert code == 1, output
    assert "equivalence FAIL, exit 1" in output
    assert "status_rx_lost" in (tmp_path / "equiv" / "run.log").read_text()


# FOUR-STATE CHECK
@pytest.mark.parametrize("level", ["mud_node", "mud_top"])
def test_four_state_check_passes_on_rtl(level, tmp_path):
    code, output = run([sys.executable, str(XCHECK), level, "--out", str(tmp_path)], timeout=1800)
    assert code == 0, output


def test_four_state_check_fails_without_a_reset(tmp_path):
    # The join's output valid register loses its reset, so chain_out_valid stays unknown.
    shutil.copytree(REPO / "rtl", tmp_path / "rtl")
    join = tmp_path / "rtl" / "mud_chain_join.sv"
    text, count = re.subn(r"^\s*out_head_valid\s*<=\s*1'b0\s*;\s*\n", "", join.read_text(), count=1, flags=re.M)
    assert count == 1, "no reset of out_head_valid in the chain join"
    join.write_text(text)

    code, output = run([sys.executable, str(XCHECK), "mud_node", "--out", str(tmp_path / "bad"),
                        "--source-root", str(tmp_path)], timeout=1800)
    assert code == 1, output
    assert "chain_out_valid" in unknown_outputs(output)

    code, output = run([sys.executable, str(XCHECK), "mud_node", "--out", str(tmp_path / "good")], timeout=1800)
    assert "chain_out_valid" not in unknown_outputs(output), output

"""The upstream loss count bench (review finding D-1) at both lane counts, and with the count left at 2,048
at LANES = 10, where the tail chip must fail to rejoin."""
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
RTL = ["rtl/mud_pkg.sv", "rtl/mud_clock_gate.sv", "rtl/mud_sync.sv", "rtl/mud_sram_2c_128x64.sv",
       "rtl/sim/fakeregfile_128x64.sv", "rtl/mud_deskew.sv", "rtl/mud_chain_source.sv"]
COUNT_LINE = "localparam int TIMEOUT = (LOSS_WINDOWS * WINDOW + 15) / 16 * 16;"


@pytest.fixture(scope="module")
def cells(tmp_path_factory):
    path = tmp_path_factory.mktemp("cells") / "cells.v"
    result = subprocess.run([sys.executable, "scripts/xprop_cells.py", str(path)], cwd=ROOT, capture_output=True,
                            text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr
    return path


def run_bench(tmp_path, cells, lanes, sources=None):
    log = tmp_path / f"loss_L{lanes}.log"
    files = [str(cells)] + (sources or RTL)
    result = subprocess.run(["tools/loss/simulate.sh", str(lanes), str(log)] + files, cwd=ROOT,
                            capture_output=True, text=True, timeout=1200,
                            env=dict(os.environ, LOSS_TIMEOUT="1000"))
    text = log.read_text() if log.exists() else ""
    return result.returncode, result.stdout, text


@pytest.mark.parametrize("lanes,count", [(6, 2048), (10, 1216)])
def test_tail_chip_rejoins_after_outage(tmp_path, cells, lanes, count):
    code, summary, text = run_bench(tmp_path, cells, lanes)
    assert f"LANES {lanes}, window" in text and f"loss count {count} cycles" in text, summary + text[-2000:]
    assert code == 0, summary
    assert "LOSS PASS" in text


def test_count_of_2048_at_ten_lanes_fails(tmp_path, cells):
    source = (ROOT / "rtl/mud_chain_source.sv").read_text()
    assert COUNT_LINE in source
    patched = tmp_path / "mud_chain_source.sv"
    patched.write_text(source.replace(COUNT_LINE, "localparam int TIMEOUT = 2048;"))
    sources = [str(patched) if name == "rtl/mud_chain_source.sv" else name for name in RTL]
    code, summary, text = run_bench(tmp_path, cells, 10, sources)
    assert "loss count 2048 cycles" in text, summary + text[-2000:]
    assert code != 0
    assert "LOSS FAIL" in text
    assert re.search(r"^FAIL: [1-9][0-9]* deskew overflows$", text, re.M), summary

import json
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
SCRIPT = REPO / "scripts" / "drop_bench_run.py"


def run(tmp_path, plusargs, test):
    design = tmp_path / "design.json"
    design.write_text(json.dumps({"top": "t", "bench": {"top": "t_tb", "plusargs": plusargs}}))
    out = tmp_path / "out.json"
    result = subprocess.run([sys.executable, str(SCRIPT), str(design), test, str(out)], capture_output=True,
                            text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, out


def test_leaves_out_exactly_the_named_run(tmp_path):
    runs = ["+test=workload +seed=1", "+test=upstream +case=a +seed=7", "+test=upstream_x +seed=8"]
    code, output, out = run(tmp_path, runs, "upstream")
    assert code == 0, output
    assert json.loads(out.read_text())["bench"]["plusargs"] == [runs[0], runs[2]]


def test_fails_when_no_run_carries_the_test(tmp_path):
    code, output, out = run(tmp_path, ["+test=workload +seed=1"], "upstream")
    assert code != 0 and "0 bench runs" in output
    assert not out.exists()


def test_fails_when_two_runs_carry_the_test(tmp_path):
    code, output, _ = run(tmp_path, ["+test=upstream +seed=1", "+test=upstream +seed=2"], "upstream")
    assert code != 0 and "2 bench runs" in output


def test_derivative_top_keeps_eleven_runs(tmp_path):
    out = tmp_path / "top.json"
    result = subprocess.run([sys.executable, str(SCRIPT), str(REPO / "designs" / "mud_top_l10.json"), "upstream",
                             str(out)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    runs = json.loads(out.read_text())["bench"]["plusargs"]
    assert len(runs) == 11 and not any("+test=upstream " in r for r in runs)

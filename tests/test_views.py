import hashlib
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
CHECK = REPO / "scripts" / "check_views.py"
NODES = ("u_node0", "u_node1", "u_node2", "u_node3")


def check(*arguments):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, arguments)], cwd=REPO, capture_output=True,
                            text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def timing_report(path, kind, mode="func", corner="slow", setup=12.7, hold=18.6, hop=200.0, leave_out=()):
    """A report as the timing scripts write it, with every section unless left out."""
    endpoint = "u_join.out_head_data[50]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL) 1182.4  973.6 {:6.1f} (MET)"
    lines = [f"{kind} timing: mode {mode} corner {corner}", "max_delay/setup group core_clk", ""]
    for node in NODES:
        if node in leave_out:
            continue
        lines += ["", f"== chain input of {node}", "min_delay/hold group core_clk", "",
                  "Endpoint  Delay  Delay  Slack", "-" * 20, endpoint.format(hop / 2), ""]
        if f"{node} setup" not in leave_out:
            lines += ["max_delay/setup group core_clk", "", "Endpoint  Delay  Delay  Slack", "-" * 20,
                      endpoint.format(hop), ""]
    lines += ["", f"worst slack max {setup}", f"worst slack min {hold}", "tns max 0.0"]
    if "end" not in leave_out:
        lines.append(f"{kind} timing: end")
    path.write_text("\n".join(lines) + "\n")
    return path


def test_comparison_writes_the_difference_of_each_figure(tmp_path):
    view = timing_report(tmp_path / "view.rpt", "view", setup=12.7, hop=217.4)
    flat = timing_report(tmp_path / "flat.rpt", "flat", setup=-4.1, hop=190.9)
    code, output = check("compare", view, "--flat", flat, "--out", tmp_path / "comparison.rpt")
    assert code == 0, output
    written = (tmp_path / "comparison.rpt").read_text()
    assert "worst setup" in written and "+16.8" in written, written
    assert "u_node1 setup" in written and "+26.5" in written, written


def test_comparison_fails_on_a_missing_section(tmp_path):
    flat = timing_report(tmp_path / "flat.rpt", "flat")
    for name, leave_out in (("hop", ("u_node2",)), ("setup", ("u_node3 setup",)), ("end", ("end",))):
        view = timing_report(tmp_path / f"{name}.rpt", "view", leave_out=leave_out)
        code, output = check("compare", view, "--flat", flat)
        assert code == 1, output
        assert "missing" in output, output


def test_comparison_fails_without_its_flat_report(tmp_path):
    view = timing_report(tmp_path / "view.rpt", "view", mode="shift")
    flat = timing_report(tmp_path / "flat.rpt", "flat", mode="func")
    code, output = check("compare", view, "--flat", flat)
    assert code == 1 and "no flat report" in output, output
    code, output = check("compare", view, "--flat", tmp_path / "absent.rpt")
    assert code == 1 and "cannot read" in output, output


def node_views(tmp_path, stamped):
    """The node's views and build folders, and a top floorplan stamp that records the given content."""
    views, build = tmp_path / "views", tmp_path / "mud_node"
    views.mkdir()
    build.mkdir()
    lines = []
    for name in ("mud_node.lef", "mud_node_slow.lib", "mud_node_fast.lib"):
        for folder in (views, build):
            (folder / name).write_text(f"{name} as built\n")
        digest = hashlib.sha256(stamped.get(name, f"{name} as built\n").encode()).hexdigest()
        lines.append(f"{digest}  build/mud_node/{name}")
    stamp = tmp_path / "floorplan.sha"
    stamp.write_text("\n".join(lines) + "\n")
    return views, build, stamp


def test_node_views_pass_when_the_top_was_built_with_them(tmp_path):
    views, build, stamp = node_views(tmp_path, {})
    code, output = check("node-views", views, "--stamp", stamp, "--node", build, "--same", "mud_node_slow.lib")
    assert code == 0, output


def test_node_views_fail_when_the_top_was_built_with_others(tmp_path):
    views, build, stamp = node_views(tmp_path, {"mud_node_fast.lib": "an older fast view\n"})
    code, output = check("node-views", views, "--stamp", stamp, "--node", build)
    assert code == 1 and "mud_node_fast.lib" in output, output

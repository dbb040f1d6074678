import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
SCRIPT = REPO / "scripts" / "ir_points.py"
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"


def points(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), "mud_top", str(folder)], cwd=REPO, capture_output=True,
                            text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def write(folder, vdd, vss):
    folder.mkdir(exist_ok=True)
    (folder / "VDD.voltage.csv").write_text(HEADER + vdd)
    (folder / "VSS.voltage.csv").write_text(HEADER + vss)


def rows(values):
    names = ["u_node0", "u_node1", "u_node2", "u_node3", "u_deskew.g_memory\\[4\\].u_memory.u_macro", "FILLER_1"]
    return "".join(f"{name},VDD,M6,{10.0 * k:.4f},5.0000,{value:.6f}\n" for k, (name, value) in
                   enumerate(zip(names, values)))


def test_worst_point_of_each_group(tmp_path):
    write(tmp_path, rows([0.692, 0.691, 0.693, 0.690, 0.689, 0.699]), rows([0.008, 0.007, 0.009, 0.006, 0.010, 0.001]))
    code, output = points(tmp_path)
    assert code == 0, output
    assert "VDD node 3: 10.00 mV, 1.429% at u_node3" in output
    assert "VDD deskew column: 11.00 mV, 1.571% at u_deskew.g_memory[4].u_memory.u_macro" in output
    assert "VSS node 2: 9.00 mV, 1.286% at u_node2" in output
    assert "VSS whole die: 10.00 mV" in output


def test_missing_group_fails(tmp_path):
    vdd = "".join(line + "\n" for line in rows([0.692] * 6).splitlines() if "u_deskew" not in line)
    write(tmp_path, vdd, rows([0.008] * 6))
    code, output = points(tmp_path)
    assert code != 0
    assert "VDD deskew column: FAIL, no point of the group" in output


def test_unread_line_fails(tmp_path):
    write(tmp_path, rows([0.692] * 6) + "u_node0,VDD,M6,1.0\n", rows([0.008] * 6))
    code, output = points(tmp_path)
    assert code != 0
    assert "fields, 6 expected" in output


def test_missing_file_fails(tmp_path):
    tmp_path.joinpath("VDD.voltage.csv").write_text(HEADER + rows([0.692] * 6))
    code, output = points(tmp_path)
    assert code != 0
    assert "no voltage file" in output

import os
import shutil
import subprocess
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
ENTRY = REPO / "constraints" / "chip_grade.tcl"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
BUFFERS_SS = PLATFORM / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"


def run(tool, script, tmp_path):
    path = shutil.which(tool)
    assert path, f"{tool} is not installed, so the grade entry point cannot be tried"
    (tmp_path / "run.tcl").write_text(script)
    result = subprocess.run([path, *(["-exit"] if tool == "sta" else []), str(tmp_path / "run.tcl")],
                            cwd=tmp_path, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def graded_design(tmp_path, role, units=""):
    """One buffer and a clock at the kit's SS corner, with the grade sourced for the given role."""
    (tmp_path / "tiny.v").write_text("module tiny (clk, a, y);\n  input clk, a;\n  output y;\n"
                                     "  BUFx2_ASAP7_75t_L u_buffer (.A(a), .Y(y));\nendmodule\n")
    script = (f"read_liberty {BUFFERS_SS}\nread_verilog tiny.v\nlink_design tiny\n{units}"
              "create_clock -name clk -period 723.38 [get_ports clk]\n"
              f"set SIGNOFF_ROLE {role}\nset grade_sram_masters {{}}\nsource {ENTRY}\n"
              "write_sdc -digits 3 graded.sdc\n")
    return run("sta", script, tmp_path)


def test_grade_refuses_an_unknown_corner_role(tmp_path):
    code, output = run("tclsh", f"set SIGNOFF_ROLE worst\nset grade_sram_masters {{}}\nsource {ENTRY}\n", tmp_path)
    assert code != 0, output
    assert "unknown corner role 'worst'" in output, output


def test_grade_applies_the_slow_role_to_a_design(tmp_path):
    code, output = graded_design(tmp_path, "slow")
    assert code == 0, output
    written = (tmp_path / "graded.sdc").read_text()
    for line in ("set_timing_derate -cell_delay -late 1.113", "set_timing_derate -net_delay -late 1.050",
                 "set_timing_derate -early 0.950", "set_max_transition 60.000",
                 "set_max_transition -clock_path 35.000"):
        assert line in written, written


def test_grade_refuses_a_session_in_nanoseconds(tmp_path):
    code, output = graded_design(tmp_path, "slow", units="set_cmd_units -time ns\n")
    assert code != 0, output
    assert "time unit is not 1 ps" in output, output
    assert not (tmp_path / "graded.sdc").exists()

"""The deck check over the target windows: it passes on stock markers and clip artefacts and fails on a
judged rule, on a stock set that cannot be trusted, on a report that cannot be read, and on a real
spacing fault at an SRAM pin edge run through the flow's deck."""
import hashlib
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[1]
CHECK = REPO / "scripts" / "check_drc.py"
ITEM = """  <item>
   <tags/>
   <category>'{rule}'</category>
   <cell>tiny</cell>
   <visited>false</visited>
   <multiplicity>1</multiplicity>
   <comment/>
   <image/>
   <values>
    <value>{shape}</value>
   </values>
  </item>
"""


def run(*arguments, timeout=600):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, arguments)], cwd=REPO, capture_output=True,
                            text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def lyrdb(folder, rules, marked, windows=((0.0, 0.0, 10.0, 10.0),), shape="polygon: (1,1;1,2;2,2;2,1)"):
    """A deck folder of one strip: its report and strips.json."""
    folder.mkdir(parents=True, exist_ok=True)
    box = [min(w[0] for w in windows), min(w[1] for w in windows), max(w[2] for w in windows), max(w[3] for w in windows)]
    (folder / "strips.json").write_text(json.dumps({"border_um": 1.0, "strips": [
        {"box": box, "windows": [list(w) for w in windows], "report": "strip000.lyrdb"}]}))
    categories = "".join(f"  <category>\n   <name>{rule}</name>\n   <description>{rule}</description>\n"
                         f"   <categories>\n   </categories>\n  </category>\n" for rule in rules)
    items = "".join(ITEM.format(rule=rule, shape=shape) for rule in marked)
    (folder / "strip000.lyrdb").write_text('<?xml version="1.0" encoding="utf-8"?>\n<report-database>\n <categories>\n' +
                                          categories + " </categories>\n <cells>\n </cells>\n <items>\n" + items +
                                          " </items>\n</report-database>\n")
    return folder


def signoff_run(folder, gds, status="pass", lines=("M1.S.2 1.0 2.0 1.1 2.1", "V4.M5.AUX.2 3.0 4.0 3.1 4.1")):
    (folder / "drc").mkdir(parents=True)
    digest = hashlib.sha256(gds.read_bytes()).hexdigest()
    (folder / "report.json").write_text(json.dumps({
        "checks": {"drc": {"status": status}},
        "inputs": {"build/tiny/final.gds": digest}}))
    (folder / "drc" / "violations.txt").write_text("".join(line + "\n" for line in lines))
    return folder


def gds_file(path, text=b"a tiny layout"):
    path.write_bytes(text)
    return path


def test_stock_markers_pass(tmp_path):
    gds = gds_file(tmp_path / "tiny.gds")
    folder = signoff_run(tmp_path / "signoff", gds)
    report = lyrdb(tmp_path / "deck", ["M1.S.2", "M4.S.2", "V4.M5.AUX.2"], ["M1.S.2", "V4.M5.AUX.2"])
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 0, output
    assert "M1.S.2: 1 markers in the windows, 0 in the borders, a stock rule" in output


def test_doubled_rule_name_is_read_as_its_rule(tmp_path):
    gds = gds_file(tmp_path / "tiny.gds")
    folder = signoff_run(tmp_path / "signoff", gds, lines=("LIG.LISD.S.7 1.0 2.0 1.1 2.1",))
    glued = "LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner spacing between LISD and LIG not on the same net : 15nm"
    report = lyrdb(tmp_path / "deck", ["LIG.LISD.S.7"], [glued])
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 0 and "LIG.LISD.S.7: 1 markers in the windows, 0 in the borders, a stock rule" in output, output


def test_blank_rule_name_is_read_from_its_description(tmp_path):
    gds = gds_file(tmp_path / "tiny.gds")
    folder = signoff_run(tmp_path / "signoff", gds, lines=())
    report = lyrdb(tmp_path / "deck", ["M4.S.2"], [])
    text = (report / "strip000.lyrdb").read_text().replace(
        " </categories>\n <cells>", "  <category>\n   <name>  </name>\n   <description>M1.S.2 : Min. spacing : 25nm"
        "</description>\n   <categories>\n   </categories>\n  </category>\n </categories>\n <cells>", 1)
    text = text.replace(" </items>", ITEM.format(rule="  ", shape="polygon: (1,1;1,2;2,2;2,1)") + " </items>")
    (report / "strip000.lyrdb").write_text(text)
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 1 and "FAIL  M1.S.2: 1 markers in the windows" in output, output


def test_marker_in_clip_border_is_counted_only(tmp_path):
    gds = gds_file(tmp_path / "tiny.gds")
    folder = signoff_run(tmp_path / "signoff", gds)
    report = lyrdb(tmp_path / "deck", ["M4.S.2"], ["M4.S.2"], shape="edge-pair: (10.5,1;10.5,2)/(10.6,1;10.6,2)")
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 0 and "M4.S.2: 1 markers, all in the clip's borders" in output, output


def test_base_layer_rule_is_listed_only(tmp_path):
    gds = gds_file(tmp_path / "tiny.gds")
    folder = signoff_run(tmp_path / "signoff", gds)
    report = lyrdb(tmp_path / "deck", ["GATE.S.1", "M4.S.2"], ["GATE.S.1"])
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 0 and "GATE.S.1: 1 markers in the windows, 0 in the borders, a base layer's rule" in output, output


def test_judged_rule_fails(tmp_path):
    gds = gds_file(tmp_path / "tiny.gds")
    folder = signoff_run(tmp_path / "signoff", gds)
    report = lyrdb(tmp_path / "deck", ["M1.S.2", "M4.S.2"], ["M1.S.2", "M4.S.2", "M4.S.2"])
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 1 and "FAIL  M4.S.2: 2 markers in the windows outside the stock set" in output, output


def test_failed_signoff_run_gives_no_stock_set(tmp_path):
    gds = gds_file(tmp_path / "tiny.gds")
    folder = signoff_run(tmp_path / "signoff", gds, status="fail")
    report = lyrdb(tmp_path / "deck", ["M1.S.2"], [])
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 1 and "did not pass" in output, output


def test_other_gds_gives_no_stock_set(tmp_path):
    gds = gds_file(tmp_path / "tiny.gds")
    folder = signoff_run(tmp_path / "signoff", gds)
    changed = gds_file(tmp_path / "changed.gds", b"another layout")
    report = lyrdb(tmp_path / "deck", ["M1.S.2"], [])
    code, output = run("judge", report, "--gds", changed, "--signoff", folder)
    assert code == 1 and "SHA-256" in output, output


def test_unparsed_violation_line_fails(tmp_path):
    gds = gds_file(tmp_path / "tiny.gds")
    folder = signoff_run(tmp_path / "signoff", gds, lines=("M1.S.2 1.0 2.0 1.1 2.1", "a line of another form"))
    report = lyrdb(tmp_path / "deck", ["M1.S.2"], [])
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 1 and "unparsed line" in output, output


def test_missing_or_empty_report_fails(tmp_path):
    gds = gds_file(tmp_path / "tiny.gds")
    folder = signoff_run(tmp_path / "signoff", gds)
    code, output = run("judge", tmp_path / "absent", "--gds", gds, "--signoff", folder)
    assert code == 1 and "strips.json is missing" in output, output
    report = lyrdb(tmp_path / "unwritten", ["M1.S.2"], [])
    (report / "strip000.lyrdb").unlink()
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 1 and "strip000.lyrdb is missing" in output, output
    report = lyrdb(tmp_path / "odd", ["M4.S.2"], ["M4.S.2"], shape="text: 'a label'")
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 1 and "unparsed marker" in output, output
    report = lyrdb(tmp_path / "deck", [], [])
    code, output = run("judge", report, "--gds", gds, "--signoff", folder)
    assert code == 1 and "ran no rule" in output, output


def test_deck_finds_m4_spacing(tmp_path):
    """Two M4 wires whose ends face each other 30 nm apart (the rule asks 40 nm) at an SRAM's pin edge,
    clipped to the target windows and run through the flow's deck: the check must fail on M4.S.2."""
    import klayout.db as db

    assert shutil.which("klayout"), "klayout is needed by the deck check"
    def_file = tmp_path / "tiny.def"
    def_file.write_text("VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                        "DIEAREA ( 0 0 ) ( 40000 50000 ) ;\n"
                        "COMPONENTS 1 ;\n    - sram fakeram_256x64 + FIXED ( 10000 0 ) N ;\nEND COMPONENTS\n"
                        "END DESIGN\n")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tiny")
    m4 = layout.layer(40, 0)
    top.shapes(m4).insert(db.Box(8970, 10000, 9970, 10024))
    top.shapes(m4).insert(db.Box(10000, 10000, 11000, 10024))
    gds = tmp_path / "tiny.gds"
    layout.write(str(gds))
    folder = signoff_run(tmp_path / "signoff", gds, lines=())
    code, output = run("deck", gds, def_file, "--out", tmp_path / "deck", "--jobs", "2", timeout=900)
    assert code == 0, output
    code, output = run("judge", tmp_path / "deck", "--gds", gds, "--signoff", folder)
    assert code == 1 and "FAIL  M4.S.2" in output, output

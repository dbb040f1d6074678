#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
RESET_CYCLES = 33  # 24 ns minimum reset length in core_clk cycles

# LEVEL SETTINGS
# The top keeps the four hardened nodes as black boxes on both sides, since each node is proved at its
# own level. With three clocks the pulse rule is switched off, so glitches and clock-domain crossings are
# not checked here.
LEVELS = {
    "mud_node": {"boxes": [], "control_rule": "on"},
    "mud_top": {"boxes": ["mud_node"], "control_rule": "off"},
    "mud_node_l10": {"boxes": [], "control_rule": "on"},
    "mud_top_l10": {"boxes": ["mud_node"], "control_rule": "off"},
}
SCAN_OUTPUT = "scan_out"


def libraries(macros):
    script = "source flow/platform.tcl\nputs [join [platform_libs slow] \\n]\n"
    script += "".join(f"puts [platform_macro_lib {macro}]\n" for macro in macros)
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=REPO, check=True)
    return result.stdout.split()


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def mapping(pairs):
    return "{" + ", ".join(f"{key}: {value}" for key, value in pairs) + "}"


# NETLIST COPY
# The scan outputs leave the top module's port list and become plain wires, as they leave the
# reference, because scan is not part of the function that is compared.
def drop_scan_output(text, top):
    header = re.compile(r"^\s*module\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S | re.M)
    match = header.search(text)
    if not match:
        raise SystemExit(f"no non-ANSI module {top} in the netlist")
    ports = [port.strip() for port in match.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        raise SystemExit(f"module {top} of the netlist has no port {SCAN_OUTPUT}")
    body_end = text.index("endmodule", match.end())
    body = text[match.end():body_end]
    declaration = re.compile(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?" + SCAN_OUTPUT + r"\s*;)", re.M)
    if re.search(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + SCAN_OUTPUT + r"\s*;", body, re.M):
        body, count = declaration.subn("", body, count=1)
    else:
        body, count = declaration.subn(r"\1wire\2", body, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {SCAN_OUTPUT} in module {top}")
    kept = ", ".join(port for port in ports if port != SCAN_OUTPUT)
    return text[:match.start()] + f"module {top}({kept});" + body + text[body_end:]


def write_job(path, top, level, design, libs, stages, threads, budget):
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    reset_values = [(reset["port"], 0 if reset["active"] == "low" else 1) for reset in resets]
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"reset: {mapping(reset_values)}",
        f"reset_cycles: {RESET_CYCLES}",
        "constants: {scan_en: 0}",
    ]
    if LEVELS[level]["control_rule"] == "off":
        lines.append("# several clocks: glitches and clock-domain crossings are not checked")
        lines.append("control_rule: off")
    if stages:
        lines.append("hints: ['in/stages']")
    lines += [
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
        f"threads: {threads}",
        f"budget_wall_s: {budget}",
    ]
    path.write_text("\n".join(lines) + "\n")


def main(args):
    level = args.level
    design = json.loads((REPO / "designs" / f"{level}.json").read_text())
    top = design.get("top", level)

    # The checker refuses paths through symbolic links and inputs in its working folder, so it runs in
    # the resolved build folder with every input one folder below.
    work = Path(args.out).resolve()
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    for stale in ("report.json", "equiv.log", "run.log"):
        (work / stale).unlink(missing_ok=True)

    netlist = Path(args.netlist).resolve()
    (inputs / "netlist.v").write_text(drop_scan_output(netlist.read_text(), top))
    if args.stages:
        shutil.copytree(Path(args.stages).resolve(), inputs / "stages")

    # REFERENCE
    # A hardened block of the project is a macro of the level above, but not one of the kit's
    libs = libraries([macro for macro in design["macros"] if not (REPO / "designs" / f"{macro}.json").exists()])
    command = ["gatesyn", "ref", "--top", top, "-o", str(inputs / "reference.v"),
               "--findings", str(inputs / "reference.findings"), "--remove-port", SCAN_OUTPUT,
               "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for box in LEVELS[level]["boxes"]:
        command += ["--blackbox", box]
    # The reference reads a level's defines from a header ahead of its sources
    if design.get("defines"):
        header = inputs / "defines.svh"
        header.write_text("".join("`define " + " ".join(define.split("=", 1)) + "\n" for define in design["defines"]))
        command.append(str(header))
    command += [str(REPO / name) for name in design["files"]]
    start = time.monotonic()
    with open(work / "reference.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPO, timeout=600)
    if result.returncode != 0:
        print(f"{level}: FAIL, the reference was not written (see {work / 'reference.log'})")
        return 1
    findings = (inputs / "reference.findings").read_text().splitlines()
    for line in findings:
        if line.split(" ", 1)[0] in ("x", "z", "undriven", "latch", "stop"):
            print(f"{level}: reference finding: {line}")

    # CHECK
    write_job(work / "job.yaml", top, level, design, libs, args.stages, args.threads, args.budget)
    with open(work / "run.log", "w") as log:
        try:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=work, timeout=args.budget + 600)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start
    for line in (work / "run.log").read_text(errors="replace").splitlines():
        for word in ("Verdict:", "Found difference for"):
            if word in line:
                print(f"{level}: {word} {line.split(word, 1)[1].strip()}")
    if code == 0:
        print(f"{level}: equivalence pass ({seconds:.0f} s, {netlist})")
        return 0
    print(f"{level}: equivalence FAIL, exit {code} ({seconds:.0f} s, {netlist}; see {work / 'run.log'})")
    return 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Prove a level's netlist equal to its RTL.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--stages", help="inner stages of synthesis, as hints")
    parser.add_argument("--out", required=True, help="build folder of the check")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget of the search in seconds")
    sys.exit(main(parser.parse_args()))

#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

# The kit ships behavioural models for its RVT cells only. The LVT and SLVT cells have the same function,
# so each RVT module is written three times under the three suffixes. The models stay in the build folder.
MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
SUFFIXES = ("R", "L", "SL")
CELL = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b[^\n]*\n", re.S | re.M)


def flavours(match):
    block = match.group(0)
    name = match.group(1)
    return "".join(block.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{suffix}", 1) for suffix in SUFFIXES)


def main():
    output = Path(sys.argv[1])
    sources = sorted(MODELS.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [MODELS / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        print(f"cell models missing under {MODELS}: {' '.join(missing)}")
        return 1

    text = "".join(f"// from {path}\n" + CELL.sub(flavours, path.read_text()) for path in sources)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)
    count = len(re.findall(r"^module\s", text, re.M))
    print(f"{output}: {count} cell models")
    return 0


if __name__ == "__main__":
    sys.exit(main())

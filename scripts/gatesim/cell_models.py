#!/usr/bin/env python3
# Simulation models of the standard cells

import argparse
import gzip
import re
import shutil
import subprocess
import sys
from pathlib import Path


def liberty_models(libraries, folder, output, own):
    """Write the Liberty functions of every cell as Verilog through Yosys, leaving out the cells modeled by hand."""
    folder.mkdir(parents=True, exist_ok=True)
    script = []
    for library in libraries:
        plain = folder / Path(library).name.removesuffix(".gz")
        if library.endswith(".gz"):
            with gzip.open(library, "rb") as source, open(plain, "wb") as target:
                shutil.copyfileobj(source, target)
        else:
            shutil.copyfile(library, plain)
        script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {plain}")
    script.append(f"write_verilog -noattr {output}")
    (folder / "cells.ys").write_text("\n".join(script) + "\n")
    print(f"cell models: reading {len(libraries)} Liberty files with Yosys", flush=True)
    subprocess.run(["yosys", "-q", "-l", str(folder / "cells.log"), str(folder / "cells.ys")], check=True)
    # Drop the cells that have a hand-written model
    replaced = set()
    for path in own:
        replaced.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    modules = re.split(r"(?m)^(?=module )", Path(output).read_text())
    kept = [text for text in modules if text.split("(")[0].removeprefix("module ").strip() not in replaced]
    Path(output).write_text("".join(kept))
    count = sum(text.startswith("module ") for text in kept)
    print(f"cell models: {count} cells written to {output}, {len(modules) - len(kept)} left to the hand-written models",
          flush=True)


def physical_stubs(netlists, models, output):
    """Empty modules for the cells without pins (tap, fill, decap), and a failure for any other cell without a model."""
    known = set()
    for path in models:
        known.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    empty = set()
    missing = set()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.?)", re.M)
    for path in netlists:
        text = Path(path).read_text()
        for match in instance.finditer(text):
            cell = match.group(1)
            if cell in known or cell in ("module", "input", "output", "wire", "assign"):
                continue
            if match.group(3) == ")":
                empty.add(cell)
            else:
                missing.add(cell)
    if missing:
        sys.exit(f"cell models: ERROR no model for {sorted(missing)}")
    Path(output).write_text("// Cells without pins\n\n" + "".join(f"module {cell} ();\nendmodule\n\n" for cell in sorted(empty)))
    print(f"cell models: {len(empty)} cells without pins stubbed in {output}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--netlists", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    output = Path(arguments.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    if arguments.liberty:
        liberty_models(arguments.liberty, output.parent / "liberty", output, arguments.models)
    if arguments.netlists:
        physical_stubs(arguments.netlists, arguments.models, output)


if __name__ == "__main__":
    main()

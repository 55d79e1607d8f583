#!/usr/bin/env python3
# Macro models with one stuck bit

import argparse
import re
import sys
from pathlib import Path

# Read statement of each model, and its word width
READS = {
    "fakeram_256x128": (r"rd_out <= mem\[addr_in\];", "rd_out", "addr_in", 128),
    "fakeregfile_128x64": (r"rdata_out <= mem\[raddr_in\];", "rdata_out", "raddr_in", 64),
    "fakeregfile_64x64": (r"rdata_out <= mem\[raddr_in\];", "rdata_out", "raddr_in", 64),
}


def instance_path(index):
    """Hierarchy below the top of macro k in the MBIST status order."""
    if index < 16:
        return f"u_bank_{index // 4}.g_macro[{index % 4}].u_ram.u_macro"
    return {16: "u_biq_ram.u_macro", 17: "u_staging_ram.u_macro"}[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--index", type=int, required=True, help="macro k in the MBIST status order")
    parser.add_argument("--address", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder for the faulty models")
    arguments = parser.parse_args()

    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    path = instance_path(arguments.index)
    target = "fakeram_256x128" if arguments.index < 16 else {16: "fakeregfile_128x64", 17: "fakeregfile_64x64"}[arguments.index]
    for model in arguments.models:
        text = Path(model).read_text()
        name = Path(model).stem
        if name != target:
            (folder / Path(model).name).write_text(text)
            continue
        statement, data, address, width = READS[name]
        if len(re.findall(statement, text)) != 1:
            sys.exit(f"plant fault: ERROR the read of {model} has changed, the fault cannot be planted")
        if arguments.bit >= width:
            sys.exit(f"plant fault: ERROR bit {arguments.bit} is outside the {width}-bit word of {name}")

        # Force the bit to 1 on a read of the faulty address, in the instance whose path matches
        stuck = (f"{data} <= mem[{address}] | ((fault_here && {address} == {arguments.address})"
                 f" ? ({width}'d1 << {arguments.bit}) : {width}'d0);")
        text = re.sub(statement, stuck, text)
        selection = f"""
    reg fault_here = 1'b0;

    // Select the faulty instance by its hierarchical name
    initial begin : fault_select
        string here;
        string wanted;
        here = $sformatf("%m");
        wanted = "{path}.fault_select";
        for (int start = 0; start + wanted.len() <= here.len(); start++) begin
            if (here.substr(start, start + wanted.len() - 1) == wanted) begin
                fault_here = 1'b1;
            end
        end
        if (fault_here) begin
            $display("plant fault: bit {arguments.bit} stuck at 1 at address {arguments.address} in %m");
        end
    end
"""
        text = re.sub(r"(\n\s*reg \[[^\]]+\] mem \[[^\]]+\];\n)", lambda match: match.group(1) + selection, text, count=1)
        if "fault_select" not in text:
            sys.exit(f"plant fault: ERROR no memory array found in {model}")
        (folder / Path(model).name).write_text(text)
    if not (folder / f"{target}.v").exists():
        sys.exit(f"plant fault: ERROR no model of {target} given")
    print(f"plant fault: macro {arguments.index} ({path}), address {arguments.address}, bit {arguments.bit}")


if __name__ == "__main__":
    main()

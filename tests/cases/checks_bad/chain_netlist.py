#!/usr/bin/env python3
"""Writes a netlist of the block's scan ports and eight good chains of the given lengths, chain 0 on line_clk."""

import argparse
import sys
from pathlib import Path

CHAINS = 8


def flop(chain, position, last):
    clock, reset = ("line_clk", "line_rst_n") if chain == 0 else ("sys_clk", "sys_rst_n")
    scan_data = f"scan_in[{chain}]" if position == 0 else f"chain{chain}_{position - 1}"
    output = f"scan_out[{chain}]" if last else f"chain{chain}_{position}"
    return (f" sg13g2_sdfrbpq_1 chain{chain}_flop{position} (.CLK({clock}), .D(zero), .RESET_B({reset}), "
            f".SCD({scan_data}), .SCE(scan_en), .Q({output}));")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lengths", required=True, help="flops in chains 0 to 7, separated by commas")
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    lengths = [int(word) for word in args.lengths.split(",")]
    if len(lengths) != CHAINS or min(lengths) < 1:
        sys.exit(f"chain_netlist: {CHAINS} lengths of one flop or more are needed, not {args.lengths}")

    lines = ["module marietta_hpp (sys_clk, line_clk, sys_rst_n, line_rst_n, scan_en, test_mode, scan_in, scan_out);",
             " input sys_clk;", " input line_clk;", " input sys_rst_n;", " input line_rst_n;",
             " input scan_en;", " input test_mode;", f" input [{CHAINS - 1}:0] scan_in;",
             f" output [{CHAINS - 1}:0] scan_out;", "", " wire zero;"]
    for chain, length in enumerate(lengths):
        lines += [f" wire chain{chain}_{position};" for position in range(length - 1)]
    lines += ["", " sg13g2_tielo tie_low (.L_LO(zero));"]
    for chain, length in enumerate(lengths):
        lines += [flop(chain, position, position == length - 1) for position in range(length)]
    lines.append("endmodule")
    args.netlist.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

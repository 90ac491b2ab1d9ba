#!/usr/bin/env python3
"""Usage: icarus_rows.py RTL_FILE OUT_FILE

Icarus 13 takes one variable index into a packed array, not two, so it cannot compile the
distributor's LMS (rtl/mlsd_lms.sv), whose distance_q[p][c] is indexed by two loop variables, nor
the engine (rtl/mlsd_engine.sv), whose row_buffer[slot][sample] is read with two control values.
This writes a copy of either file for the four-state run in which every such access goes through
one row held in a variable of its own: the same registers and the same values. Only the four-state
run reads the copies; synthesis, the bench and signoff read the RTL. Fails if any two-index access
is left or a block is not found.
"""
import re
import sys

LMS_REPLACEMENTS = [
    (
        "          distance_q[p][c] <= difference[9] ? 9'(-difference) : difference[8:0];\n"
        "        end\n",
        "          distance_row[c] = difference[9] ? 9'(-difference) : difference[8:0];\n"
        "        end\n"
        "        distance_q[p] <= distance_row;\n",
    ),
    (
        "    logic signed [9:0] difference;\n",
        "    logic signed [9:0] difference;\n    logic [3:0][8:0] distance_row;\n",
    ),
    (
        "    logic [1:0] symbol;\n\n    if (best_load) begin\n      best_rail_q <= rail_q;\n"
        "      for (int p = 0; p < 4; p++) begin\n",
        "    logic [1:0] symbol;\n    logic [3:0][8:0] distance_row;\n\n    if (best_load) begin\n"
        "      best_rail_q <= rail_q;\n      for (int p = 0; p < 4; p++) begin\n        distance_row = distance_q[p];\n",
    ),
]


ENGINE_REPLACEMENTS = [
    (
        "  always_ff @(posedge clk) begin\n"
        "    if (forward_sample_load) begin\n"
        "      forward_sample <= row_buffer[forward_sample_slot][forward_sample_offset];\n",
        "  logic [15:0][7:0] forward_row;\n\n"
        "  assign forward_row = row_buffer[forward_sample_slot];\n\n"
        "  always_ff @(posedge clk) begin\n"
        "    if (forward_sample_load) begin\n"
        "      forward_sample <= forward_row[forward_sample_offset];\n",
    ),
]


def replace_blocks(text, replacements, name):
    for old, new in replacements:
        if text.count(old) != 1:
            sys.exit(f"icarus_rows: block not found once in {name}: {old.strip()[:60]}")
        text = text.replace(old, new)
    return text


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    name = sys.argv[1]
    text = open(name).read()
    if name.endswith("mlsd_lms.sv"):
        text = replace_blocks(text, LMS_REPLACEMENTS, name)
        # the remaining reads of one row: distance_q[p][X] -> distance_row[X]
        text = re.sub(r"distance_q\[p\]\[([^\]]+)\]", r"distance_row[\1]", text)
        # a part select after a variable index: |d[8:3] is d >> 3 being nonzero
        text = replace_blocks(text, [("|distance_row[symbol][8:3]", "|(distance_row[symbol] >> 3)")], name)
        left = re.findall(r"distance_q\[[^\]]+\]\[", text)
    elif name.endswith("mlsd_engine.sv"):
        text = replace_blocks(text, ENGINE_REPLACEMENTS, name)
        left = re.findall(r"row_buffer\[[^\]]+\]\[", text)
    else:
        sys.exit(f"icarus_rows: no rewrite for {name}")
    if left:
        sys.exit(f"icarus_rows: two-index accesses left: {left[:3]}")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()

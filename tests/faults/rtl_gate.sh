#!/usr/bin/env bash
# ============================================================================
# rtl_gate.sh: one gate of lane 0's search unit changed in a netlist copy
# ============================================================================

# Deliberate test input for check-rtl. The first sg13g2_nand2_1 of lane 0's
# search unit becomes a sg13g2_nor2_1 in a copy of the synthesized netlist.
set -euo pipefail

netlist=$1
output=$2

line=$(awk '/^module .*g_lane\[0\]\.u_lane\.u_search / {inside = 1}
            inside && /^endmodule/ {exit}
            inside && /^  sg13g2_nand2_1 / {print NR; exit}' "$netlist")
if [ -z "$line" ]; then
    echo "No sg13g2_nand2_1 in lane 0's search unit of $netlist"
    exit 1
fi
sed "${line}s/sg13g2_nand2_1 /sg13g2_nor2_1 /" "$netlist" > "$output"
echo "Line $line: $(sed -n "${line}p" "$output")"

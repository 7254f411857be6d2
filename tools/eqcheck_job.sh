#!/bin/sh
# ---------------------------------------------------------------------------
# eqcheck_job.sh: eqcheck job of a layout netlist against the RTL
# ---------------------------------------------------------------------------
set -eu

top=$1
netlist=$2
stages=$3
libraries=$4
removed=$5
held=$6
wall=$7
dir=$8

# Netlist without the ports that the RTL leaves unconnected
cp "$netlist" "$dir/in/netlist.v"
for port in $removed; do
    perl -0pi -e "
        s/,\\s*\\b$port\\b(?=\\s*[,)])//;
        s/\\(\\s*\\b$port\\b\\s*,/(/;
        s/\\boutput\\s+(\\[[^\\]]*\\]\\s*)?$port\\s*;/wire \$1$port;/;
    " "$dir/in/netlist.v"
done

cp -r "$stages" "$dir/in/stages"

quote() {
    for word in "$@"; do printf "'%s', " "$word"; done | sed 's/, $//'
}

constants=""
for port in $held; do
    constants="$constants${constants:+, }$port: 0"
done

# The reference writes an x for the unreached default of some case
# statements, which only dont_care lets either value match.
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(quote $libraries)]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    [ -n "$constants" ] && echo "constants: {$constants}"
    echo "hints: ['in/stages']"
    echo "threads: 4"
    echo "budget_wall_s: $wall"
} > "$dir/job.yaml"

#!/bin/sh
# Proves a layout netlist equal to the RTL with eqcheck, register by register, scan held off

set -eu
dir=$1
netlist=$2
words=$3

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
rm -rf "$dir"
mkdir -p "$dir/in"
dir=$(realpath "$dir")

# The golden design is synthesis's word-level reading of the RTL. Both designs lose the scan outputs,
# which the RTL ties low and the layout drives from the chains.
python3 scripts/drop_port.py "$words" scan_out > "$dir/in/golden.v"
# The layout's unused spare cells leave its copy too, each chain joined across its spare flops, so that the
# check still pairs every register one to one. Spares that an ECO uses stay.
python3 scripts/drop_port.py "$netlist" scan_out > "$dir/ports.v"
python3 scripts/drop_spares.py "$dir/ports.v" > "$dir/in/netlist.v"

libs=""
for lib in $KIT_SLOW_LIBS; do
  libs="$libs${libs:+, }'$lib'"
done
cat > "$dir/job.yaml" <<EOF
input_paths:
  - 'in/golden.v'
  - 'in/netlist.v'
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$libs]
mode: strict
golden_x: free
coarse_cells: words
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 1800
threads: $THREADS
EOF
# A layout whose clock tree cloned register gates pairs each copy with its original.
if [ -n "${EQUIV_CLONED_GATES:-}" ]; then
  echo "cloned_gates: $EQUIV_CLONED_GATES" >> "$dir/job.yaml"
fi

cd "$dir"
exec "${EQCHECK:-eqcheck}" --config job.yaml

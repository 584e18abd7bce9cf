#!/bin/sh
# sh tools/equiv.sh NETLIST STAGES WORK_DIR, with KIT set and the RTL files of design.json as RTL
set -eu
netlist=$1
stages=$2
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"

libs=""
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs="$libs $(ls "$KIT"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)"
  done
done
libs="$libs $KIT/lib/NLDM/fakeram_256x64.lib $KIT/lib/NLDM/fakeram_256x128.lib"

# reference from the RTL without the scan outputs, which the RTL ties low
lib_words=""
for lib in $libs; do lib_words="$lib_words --lib $lib"; done
include_words=""
for folder in ${RTL_INCLUDE:-rtl}; do include_words="$include_words -I $folder"; done
gatesyn ref --top rsp_tile $lib_words --remove-port scan_out --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" $include_words $RTL

# the netlist's scan outputs become plain wires
tclsh tools/drop_port.tcl "$netlist" "$work/in/net.v" scan_out
cp -r "$stages" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'rsp_tile'"
  echo "verilog_design2_top: 'rsp_tile'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first = 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'lite_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml

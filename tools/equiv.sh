#!/usr/bin/env bash
set -euo pipefail

top=
out=
netlist=
budget=900
threads=4
hints=()
blocks=()
clocks=()
boxes=()
removed=()
constants=()
options=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --hint) hints+=("$2"); shift 2 ;;
    --lib) blocks+=("$(realpath "$2")"); shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --remove-port) removed+=("$2"); shift 2 ;;
    --constant) constants+=("$2"); shift 2 ;;
    --option) options+=("$2"); shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --) shift; break ;;
    -*) echo "equiv: unknown option $1" >&2; exit 5 ;;
    *) break ;;
  esac
done
sources=("$@")
if [ -z "$top" ] || [ -z "$out" ] || [ -z "$netlist" ] || [ ${#sources[@]} -eq 0 ]; then
  echo "usage: $0 --top T --out DIR --netlist FILE [--hint PATH].. [--lib FILE].. [--blackbox M].." >&2
  echo "  [--clock C].. [--remove-port P].. [--constant NAME=VALUE].. [--option 'key: value'].." >&2
  echo "  [--budget SECONDS] [--threads N] SOURCES.." >&2
  exit 5
fi

# eqcheck refuses paths through symbolic links, so every path is resolved first
netlist=$(realpath "$netlist")
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"
for index in "${!sources[@]}"; do
  sources[$index]=$(realpath "${sources[$index]}")
done

# slow corner cells of both flavors, memories last
lib_dir=$(realpath "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM")
libraries=()
for flavor in LVT SLVT; do
  libraries+=("$lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz")
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib")
done
libraries+=("$lib_dir/fakeram7_128x64.lib" "$lib_dir/fakeram_256x128.lib")
libraries+=("${blocks[@]}")

# reference
reference_args=(--top "$top" -o "$out/in/ref.v" --findings "$out/in/ref.findings")
for library in "${libraries[@]}"; do
  reference_args+=(--lib "$library")
done
for box in fakeram7_128x64 fakeram_256x128 "${boxes[@]}"; do
  reference_args+=(--blackbox "$box")
done
for port in "${removed[@]}"; do
  reference_args+=(--remove-port "$port")
done
if ! gatesyn ref "${reference_args[@]}" "${sources[@]}" > "$out/ref.log" 2>&1; then
  tail -20 "$out/ref.log"
  exit 4
fi

# hints copied beside the netlist, so that a synthesis run alongside can't change them mid-proof
mkdir -p "$out/in/hints"
for index in "${!hints[@]}"; do
  copy=in/hints/$index-$(basename "${hints[$index]}")
  cp -r "${hints[$index]}" "$out/$copy"
  hints[$index]=$copy
done

# netlist copy without the removed outputs, which stay as inner wires
PORTS="${removed[*]}" perl -0pe '
  for my $port (split " ", $ENV{PORTS}) {
    s/(\bmodule\b[^;]*?)\b\Q$port\E\s*,\s*/$1/s or s/(\bmodule\b[^;]*?),\s*\Q$port\E(?=\s*\))/$1/s;
    s/\boutput(\s*\[[^\]]*\])?\s+\Q$port\E\s*;/wire$1 $port;/;
  }' "$netlist" > "$out/in/netlist.v"

# x in the RTL (reads past an end, undriven nets) may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$out/in/ref.findings"; then
  golden_x=dont_care
fi

quoted() {
  local list=()
  for item in "$@"; do
    list+=("'$item'")
  done
  local IFS=,
  echo "[${list[*]}]"
}

constant_map=
for constant in "${constants[@]}"; do
  constant_map+="${constant_map:+, }${constant%%=*}: ${constant#*=}"
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  [ -z "$constant_map" ] || echo "constants: {$constant_map}"
  [ ${#hints[@]} -eq 0 ] || echo "hints: $(quoted "${hints[@]}")"
  for option in "${options[@]}"; do
    echo "$option"
  done
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

# eqcheck wants its inputs one folder below the folder it runs in; only a proof passes, and
# no answer (2) fails as a difference (1) does
status=0
(cd "$out" && eqcheck --config job.yaml) > "$out/eqcheck.out" 2>&1 || status=$?
grep -h -e 'Found difference' -e 'Verdict:' "$out/eqcheck.out" || tail -5 "$out/eqcheck.out"
exit $status

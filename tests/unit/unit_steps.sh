# Sourced by each run_*.sh: repository root, seed and SRAM model folder, then the build and run steps
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${SEED:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Work folder BUILD_DIR/unit/NAME, entered
unit_work() {
  mkdir -p "${BUILD_DIR:-$root/build}/unit/$1"
  cd "${BUILD_DIR:-$root/build}/unit/$1"
}

# Verilator build into LOG, which is shown only when the build fails
build_bench() {
  log=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal "$@" > "$log" 2>&1 || { cat "$log"; exit 1; }
}

# Stream bench NAME_tb over the package, reset cells and cell models, then the unit's own sources
build_stream() {
  name=$1
  shift
  build_bench build.log -I"$root/tests/unit" --top-module tb -o "${name}_tb" \
    "$root/rtl/rivulet_pkg.sv" "$root/rtl/lib/reset_mux.sv" "$root/rtl/lib/reset_retime.sv" \
    "$root/tb/cells/sg13g2_cells.sv" "$@" "$root/tests/unit/${name}_tb.sv"
}

# Run a bench binary with its output copied to LOG
run_bench() {
  log=$1
  binary=$2
  shift 2
  "$binary" "$@" +verilator+error+limit+1000 +verilator+quiet | tee "$log"
}

# Bench NAME_tb as its own top module, built in build=BUILD_DIR/NAME and run at SEED into build/run.log
seeded_bench() {
  name=$1
  shift
  build=${BUILD_DIR:-$root/build/unit}/$name
  mkdir -p "$build"
  build_bench "$build/build.log" --timescale 1ns/1ps -Wno-lint -Wno-style \
    --top-module "${name}_tb" --Mdir "$build" -o "${name}_tb" "$@" "$root/tests/unit/${name}_tb.sv"
  "$build/${name}_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+error+limit+10000 \
    | tee "$build/run.log"
}

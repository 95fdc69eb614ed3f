#!/bin/sh
# Builds and runs the four-state reset check in Icarus; exits non-zero on any failure
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/reset_xcheck}

if [ -z "${PDK_ROOT:-}" ]; then
  echo "reset_xcheck: PDK_ROOT is not set" >&2
  exit 1
fi
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

for tool in iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "reset_xcheck: $tool not found" >&2
    exit 1
  fi
done

for file in "$rtl/binner_pkg.sv" "$rtl/top/binner.sv" \
            "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
            "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "reset_xcheck: missing $file" >&2
    exit 1
  fi
done

mkdir -p "$build"

# Icarus takes a memory used ahead of its declaration for a scope, so the models are read from
# a copy with the declaration moved up and their access messages turned off.
models=$(mktemp -d)
trap 'rm -rf "$models"' EXIT
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
      -e 's/parameter VERBOSE = 1 /parameter VERBOSE = 0 /' \
      "$srams/$macro.v" > "$models/$macro.v"
  if ! grep -q "^  reg \[DATA_WIDTH-1:0\] mem" "$models/$macro.v"; then
    echo "reset_xcheck: the model of $macro has changed" >&2
    exit 1
  fi
done

# Icarus has no concurrent assertions, so only the immediate ones are kept.
# The kit's cell file is read as a library, so only the cells in use are elaborated.
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_xcheck_tb -o "$build/reset_xcheck.vvp" \
  -I"$rtl" "$rtl/binner_pkg.sv" "$rtl"/lib/*.sv "$rtl"/lane/*.sv "$rtl"/top/*.sv \
  "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" \
  "$here/reset_xcheck_tb.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log" >&2
  echo "reset_xcheck: build failed" >&2
  exit 1
}

vvp -n "$build/reset_xcheck.vvp" > "$build/run.log" 2>&1 || {
  tail -20 "$build/run.log" >&2
  echo "reset_xcheck: simulation failed" >&2
  exit 1
}

grep "^XCHECK" "$build/run.log"
last=$(grep -v "^$" "$build/run.log" | grep -v "^VCD\|\$finish called" | tail -1)
if [ "$last" != "XCHECK PASS" ] || grep -q "XCHECK FAIL" "$build/run.log"; then
  echo "reset_xcheck: FAIL" >&2
  exit 1
fi
echo "reset_xcheck: PASS"

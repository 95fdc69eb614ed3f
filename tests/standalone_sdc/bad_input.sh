#!/bin/sh
# The standalone SDC check must refuse a written file that lost a case analysis or names a missing pin
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/standalone_sdc_bad}
cd "$root"
mkdir -p "$build"
status=0

# edit name, sed expression, the line the check must print
expect_failure() {
  name=$1 expression=$2 line=$3
  printf '#!/bin/sh\nsed -i -e %s "$1"\n' "'$expression'" > "$build/$name.sh"
  STANDALONE_OUT="$build/$name" STANDALONE_LEVELS=lane STANDALONE_MODES=func STANDALONE_EDIT="sh $build/$name.sh" \
    tclsh scripts/write_standalone_sdc.tcl > "$build/$name.log" 2>&1
  code=$?
  if [ $code -ne 1 ] || ! grep -q "$line" "$build/$name.log"; then
    cat "$build/$name.log"
    echo "standalone_sdc bad input: $name gave exit $code, not 1 with '$line'" >&2
    status=1
  fi
}

# scan_en no longer held, so the shift paths are timed in func
expect_failure lost_case '/^set_case_analysis 0 \[get_ports scan_en\]/d' "constraints differ"

# A reference pin that the netlist does not hold
expect_failure missing_pin '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' "read_sdc stops"

[ $status -eq 0 ] && echo "standalone_sdc bad input: failed as it must"
exit $status

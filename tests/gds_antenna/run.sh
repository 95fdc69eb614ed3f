#!/bin/sh
# The GDS antenna check (scripts/gds_antenna.drc) on small layouts of known
# verdict, made by make_cases.py: it must pass a short wire, a wire with a
# diode joined below its layer and a net on a tap, and fail a long wire and
# a wire whose diode only a higher metal joins. The output pin check
# (scripts/pin_join.py) runs on two small blocks.
set -u
cd "$(dirname "$0")/../.."
work=$(pwd)/${GDS_ANTENNA_WORK:-build/gds_antenna_cases}
rm -rf $work
mkdir -p $work
${PYTHON_EXE:-python3} tests/gds_antenna/make_cases.py $work || exit 2
status=0
for item in short:0 long:1 diode_met1:0 diode_met4:1 tap:0; do
  name=${item%:*}
  expected=${item#*:}
  klayout -b -r scripts/gds_antenna.drc -rd input=$work/$name.gds -rd topcell=TOP \
    -rd report=$work/$name.lyrdb -rd threads=1 > $work/$name.log 2>&1
  got=$?
  if [ $got -eq $expected ]; then
    echo "$name: exit $got as expected"
  else
    echo "$name: exit $got, expected $expected"
    status=1
  fi
done

# Output pins joined to their drivers (scripts/pin_join.py): a pin joined on
# its own layer passes, one joined only through a higher metal fails
for item in pin_met2:0 pin_met3:1; do
  name=${item%:*}
  expected=${item#*:}
  ${PYTHON_EXE:-python3} scripts/pin_join.py $work/$name.gds TOP $work/$name.lef > $work/$name.log 2>&1
  got=$?
  if [ $got -eq $expected ]; then
    echo "$name: exit $got as expected"
  else
    echo "$name: exit $got, expected $expected"
    status=1
  fi
done
exit $status

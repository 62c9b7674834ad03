#!/bin/bash
# Checks on bad inputs
set -euo pipefail
kit=$1
build=$2
cases=$build/cases
mkdir -p "$cases"

echo "case moved pin: floorplan check on a DEF with ts_valid out of the spine band"
KIT_DIR=$kit PLACED_DEF=$build/place.def BAD_DEF=$cases/moved_pin.def \
    openroad -no_splash -exit -no_init tests/cases/moved_pin.tcl > "$cases/moved_pin.log" 2>&1
if KIT_DIR=$kit PLACED_DEF=$cases/moved_pin.def SYNTH_NETLIST=$build/synth.v FLOW_SETUP=flow/tdc_partition/setup.tcl \
    openroad -no_splash -exit -no_init scripts/check_floorplan.tcl > "$cases/moved_pin_check.log" 2>&1; then
    echo "case moved pin: the check passed on a bad DEF"
    exit 1
fi
grep -q "pin ts_valid at 44.556 um lies outside the spine band" "$cases/moved_pin_check.log"
echo "case moved pin: the check failed as it should"

echo "case cut chain: floorplan check on a DEF with scan_out[0] cut from its chain"
KIT_DIR=$kit PLACED_DEF=$build/place.def BAD_DEF=$cases/cut_chain.def \
    openroad -no_splash -exit -no_init tests/cases/cut_chain.tcl > "$cases/cut_chain.log" 2>&1
if KIT_DIR=$kit PLACED_DEF=$cases/cut_chain.def SYNTH_NETLIST=$build/synth.v FLOW_SETUP=flow/tdc_partition/setup.tcl \
    openroad -no_splash -exit -no_init scripts/check_floorplan.tcl > "$cases/cut_chain_check.log" 2>&1; then
    echo "case cut chain: the check passed on a bad DEF"
    exit 1
fi
grep -q "FAIL chain 0 ends at .* not at scan_out\[0\]" "$cases/cut_chain_check.log"
echo "case cut chain: the check failed as it should"

echo "case SLVT share: limit of 1% on the placed DEF"
if python3 scripts/vt_share.py --max 1 "$build/place.def"; then
    echo "case SLVT share: the check passed over its limit"
    exit 1
fi
echo "case SLVT share: the check failed as it should"

echo "case placement checks: spoiled copies of the placed database"
BUILD_DIR=$build KIT_DIR=$kit THREADS=${THREADS:-8} $PLACE_ROUTE tests/cases/flow_checks.tcl 2>&1 \
    | tee "$cases/flow_checks.log" | grep "^case"

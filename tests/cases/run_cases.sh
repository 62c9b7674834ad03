#!/bin/bash
# Checks on bad inputs
set -euo pipefail
kit=$1
build=$2
cases=$build/cases
mkdir -p "$cases"

# Spoil the placed DEF with script $1, run the floorplan check on it and
# expect it to fail with a line that matches $3
floorplan_case() {
    local name=$1 title=$2 expected=$3
    echo "case $title: floorplan check on a spoiled DEF"
    KIT_DIR=$kit PLACED_DEF=$build/place.def BAD_DEF=$cases/$name.def \
        openroad -no_splash -exit -no_init tests/cases/$name.tcl > "$cases/$name.log" 2>&1
    if KIT_DIR=$kit PLACED_DEF=$cases/$name.def SYNTH_NETLIST=$build/synth.v FLOW_SETUP=flow/tdc_partition/setup.tcl \
        openroad -no_splash -exit -no_init scripts/check_floorplan.tcl > "$cases/${name}_check.log" 2>&1; then
        echo "case $title: the check passed on a bad DEF"
        exit 1
    fi
    grep -q "$expected" "$cases/${name}_check.log"
    echo "case $title: the check failed as it should"
}

floorplan_case moved_pin "moved pin" "pin ts_valid at 44.556 um lies outside the spine band"
floorplan_case cut_chain "cut chain" "FAIL chain 0 ends at .* not at scan_out\[0\]"

# A product whose band ends 43 um below the north edge must fail a pin above
# it that the base's band would take
product=${GRADE:+flow/tdc_partition/$GRADE.tcl}
if [ -n "$product" ] && grep -q "^set spine_band_clearance 43.0$" "$product"; then
    floorplan_case band_pin "pin above the band" "pin ts_valid at .* um lies outside the spine band"
fi

# The floorplan stage must stop on a height that widens the top's channels.
# It runs without the product's settings, which may give an outline of their own.
echo "case channel: floorplan stage on an outline of 219 rows"
mkdir -p "$cases/channel"
ln -sf "$(realpath "$build/synth.v")" "$cases/channel/synth.v"
if env -u GRADE BUILD_DIR=$cases/channel KIT_DIR=$kit THREADS=${THREADS:-8} $PLACE_ROUTE tests/cases/channel_height.tcl \
    > "$cases/channel.log" 2>&1; then
    echo "case channel: the floorplan stage took a height of 219 rows"
    exit 1
fi
grep -q "height 59.130 um leaves a channel of 12.150 um between the top's rows, over 12.0 um" "$cases/channel.log"
echo "case channel: the floorplan stage stopped as it should"

echo "case channel check: floorplan check on the placed DEF made 219 rows high"
sed -E 's/^DIEAREA \( 0 0 \) \( ([0-9]+) [0-9]+ \) ;/DIEAREA ( 0 0 ) ( \1 59130 ) ;/' "$build/place.def" > "$cases/channel.def"
if KIT_DIR=$kit PLACED_DEF=$cases/channel.def SYNTH_NETLIST=$build/synth.v FLOW_SETUP=flow/tdc_partition/setup.tcl \
    openroad -no_splash -exit -no_init scripts/check_floorplan.tcl > "$cases/channel_check.log" 2>&1; then
    echo "case channel check: the check passed on a bad DEF"
    exit 1
fi
grep -q "FAIL height 59.130 um leaves a channel of 12.150 um" "$cases/channel_check.log"
echo "case channel check: the check failed as it should"

# A grade that keeps the base's outline holds at most 54% of it synthesized
if [ -n "$product" ] && grep -q "^set core_outline" "$product"; then
    echo "case grade outline: floorplan check on the outline that synthesis would derive"
    sed -E 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 80784 64530 ) ;/' "$build/place.def" > "$cases/grade_outline.def"
    if KIT_DIR=$kit PLACED_DEF=$cases/grade_outline.def SYNTH_NETLIST=$build/synth.v FLOW_SETUP=flow/tdc_partition/setup.tcl \
        openroad -no_splash -exit -no_init scripts/check_floorplan.tcl > "$cases/grade_outline_check.log" 2>&1; then
        echo "case grade outline: the check passed on a bad DEF"
        exit 1
    fi
    grep -q "is not the base's 80.352 x 64.260 um" "$cases/grade_outline_check.log"
    echo "case grade outline: the check failed as it should"

    # Two SRAMs' area more passes every grade's cap, 54% at 1.2 GHz and 56%
    # at 1.333 GHz
    echo "case grade share: floorplan check with two SRAMs' area more synthesized"
    sed '/^endmodule/i \  fakeregfile_32x46 spoiled_extra_0 ();\n  fakeregfile_32x46 spoiled_extra_1 ();' \
        "$build/synth.v" > "$cases/grade_share.v"
    if KIT_DIR=$kit PLACED_DEF=$build/place.def SYNTH_NETLIST=$cases/grade_share.v FLOW_SETUP=flow/tdc_partition/setup.tcl \
        openroad -no_splash -exit -no_init scripts/check_floorplan.tcl > "$cases/grade_share_check.log" 2>&1; then
        echo "case grade share: the check passed on a bad netlist"
        exit 1
    fi
    grep "^FAIL synthesized cells fill .* of the core, over [0-9]*%" "$cases/grade_share_check.log"
    echo "case grade share: the check failed as it should"
fi

echo "case SLVT share: limit of 1% on the placed DEF"
if python3 scripts/vt_share.py --max 1 "$build/place.def"; then
    echo "case SLVT share: the check passed over its limit"
    exit 1
fi
echo "case SLVT share: the check failed as it should"

echo "case placement checks: spoiled copies of the placed database"
BUILD_DIR=$build KIT_DIR=$kit THREADS=${THREADS:-8} $PLACE_ROUTE tests/cases/flow_checks.tcl 2>&1 \
    | tee "$cases/flow_checks.log" | grep "^case"

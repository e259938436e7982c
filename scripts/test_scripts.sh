#!/usr/bin/env bash
# Own checks on their test cases
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0

# Compare one case with its expected exit status
expect() {
    local want=$1
    shift
    "$@" > /dev/null 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -ne 0 ]; }; then
        echo "case ok ($want): $*"
        passed=$((passed + 1))
    else
        echo "case WRONG (wanted $want, exit $got): $*"
        failed=$((failed + 1))
    fi
}

# Placed slack against its target
expect fail scripts/placed_slack.sh tests/cases/placed_slack/missed.rpt -47
expect fail scripts/placed_slack.sh tests/cases/placed_slack/no_wns.rpt -47
expect pass scripts/placed_slack.sh tests/cases/placed_slack/met.rpt -47

# SLVT share against its limit
expect fail scripts/slvt_share.sh tests/cases/slvt_share/mostly_slvt.def 28
expect fail scripts/slvt_share.sh tests/cases/slvt_share/no_cells.def 28
expect pass scripts/slvt_share.sh tests/cases/slvt_share/within.def 28

# Routed wire density map
expect pass python3 scripts/congestion_map.py tests/cases/congestion_map/routed.def build/congestion_case.png
expect fail python3 scripts/congestion_map.py tests/cases/congestion_map/unrouted.def build/congestion_case.png
expect fail python3 scripts/congestion_map.py tests/cases/congestion_map/no_such.def build/congestion_case.png

# Hold buffers by endpoint group
expect pass python3 scripts/hold_groups.py tests/cases/hold_groups/small.v
expect fail python3 scripts/hold_groups.py tests/cases/hold_groups/no_cells.v
expect fail python3 scripts/hold_groups.py tests/cases/hold_groups/no_such.v

# Shares of hold buffers and SLVT cells, and the partition's utilization
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
shares=tests/cases/cell_shares
expect pass python3 scripts/cell_shares.py "$platform" $shares/partition.def $shares/top.def
expect fail python3 scripts/cell_shares.py "$platform" $shares/many_hold.def $shares/top.def
expect fail python3 scripts/cell_shares.py "$platform" $shares/mostly_slvt.def $shares/top.def
expect pass python3 scripts/cell_shares.py "$platform" $shares/partition.def $shares/top.def --utilization 50:58
expect fail python3 scripts/cell_shares.py "$platform" $shares/sparse.def $shares/top.def --utilization 50:58
expect pass python3 scripts/cell_shares.py "$platform" $shares/partition.def $shares/top.def --floorplan $shares/partition.def --utilization 50:58
expect fail python3 scripts/cell_shares.py "$platform" $shares/partition.def $shares/top.def --floorplan $shares/sparse.def --utilization 50:58
expect fail python3 scripts/cell_shares.py "$platform" $shares/partition.def $shares/top.def --floorplan $shares/no_such.def --utilization 50:58
expect fail python3 scripts/cell_shares.py "$platform" $shares/unknown_master.def $shares/top.def
expect fail python3 scripts/cell_shares.py "$platform" $shares/partition.def $shares/seven_copies.def
expect fail python3 scripts/cell_shares.py "$platform" $shares/partition.def $shares/no_such.def

# IR drop of both levels added per rail
drops=tests/cases/ir_drop_sum
expect pass python3 scripts/ir_drop_sum.py $drops/partition.json $drops/top.json
expect fail python3 scripts/ir_drop_sum.py $drops/partition.json $drops/top_high.json
expect fail python3 scripts/ir_drop_sum.py $drops/partition.json $drops/top_no_ir.json
expect fail python3 scripts/ir_drop_sum.py $drops/partition.json $drops/top_no_vss.json
expect fail python3 scripts/ir_drop_sum.py $drops/partition.json $drops/top_unmeasured.json
expect fail python3 scripts/ir_drop_sum.py $drops/partition.json $drops/no_such.json

# Flat timing and clock report on a small block of eight partitions, with
# lumped parasitics written for the run. The timer session is the one that
# the make include of the checks gives (CHECK_SESSION).
if [ -z "${CHECK_SESSION:-}" ]; then
    CHECK_SESSION=$(printf 'session:\n\t@echo $(CHECK_SESSION)\n' | make --no-print-directory -s -f tools/checks.mk -f - session)
fi
if [ -z "${CHECK_SESSION:-}" ]; then
    echo "case WRONG: no timer session in tools/checks.mk, so the flat cases cannot run"
    failed=$((failed + 1))
fi
flat=tests/cases/flat_timing
work=$(mktemp -d)
python3 $flat/lumped_spef.py $flat/channel.v dcc_channel "$work/channel.spef"
python3 $flat/lumped_spef.py $flat/top.v dcc_top "$work/top.spef"
python3 $flat/lumped_spef.py tests/cases/flat_clock/late_sink.v dcc_top "$work/late_sink.spef"
awk '/^\*D_NET clk_top /{skip = 1} !skip {print} /^\*END/{skip = 0}' "$work/top.spef" > "$work/top_partial.spef"

# Run one flat check: script, top netlist, top parasitics, then settings
flat_check() {
    local script=$1 netlist=$2 parasitics=$3
    shift 3
    env PLATFORM_DIR="$platform" FLAT_CORNER=slow FLAT_MODE=func FLAT_TOP_NETLIST="$netlist" \
        FLAT_CHANNEL_NETLIST=$flat/channel.v FLAT_TOP_SPEF="$parasitics" FLAT_CHANNEL_SPEF="$work/channel.spef" \
        FLAT_SDC=$flat/clocks.sdc FLAT_REPORT_DIR="$work/reports" "$@" ${CHECK_SESSION:-false} scripts/$script.tcl
}
expect pass flat_check flat_timing $flat/top.v "$work/top.spef"
expect pass flat_check flat_timing $flat/top.v "$work/top.spef" FLAT_CORNER=fast
expect fail flat_check flat_timing tests/cases/flat_clock/late_sink.v "$work/late_sink.spef"
expect fail flat_check flat_timing $flat/top.v "$work/no_such.spef"
expect fail flat_check flat_timing $flat/top.v "$work/top_partial.spef"
expect fail flat_check flat_timing $flat/top.v "$work/top.spef" FLAT_ESTIMATED=1
expect pass flat_check flat_clock $flat/top.v "$work/top.spef"
expect fail flat_check flat_clock tests/cases/flat_clock/late_sink.v "$work/late_sink.spef"
expect fail flat_check flat_clock $flat/top.v "$work/top.spef" FLAT_ESTIMATED=1

# Clock wire measurements: a small set passes, a missing cell or library fails
wires=tests/cases/clock_wire_delay
clock_wire() {
    env PLATFORM_DIR="$platform" CLOCK_WIRE_DIR="$work/clock_wire" CLOCK_WIRE_CORNER=SS CLOCK_WIRE_CASE="$1" \
        ${CHECK_SESSION:-false} scripts/clock_wire_delay.tcl
}
expect pass clock_wire $wires/small.txt
expect fail clock_wire $wires/missing_cell.txt
expect fail clock_wire $wires/unreadable_library.txt
rm -rf "$work"

# Hand-off read-back on small views, whole and cut short by a third
cases=tests/cases/handoff_read_back
views=$(mktemp -d)
mkdir "$views/short"
cut_short() {
    head -c $(( $(stat -c %s "$1") * 2 / 3 )) "$1" > "$2"
}
read_back() {
    env PLATFORM_DIR="$platform" "$@" ${CHECK_SESSION:-false} scripts/handoff_read_back.tcl
}
python3 $flat/lumped_spef.py $flat/channel.v dcc_channel "$views/channel.spef"
${PYTHON_EXE:-python3} $cases/small_gds.py "$views/dcc_top.gds"
for file in $cases/dcc_top.lef $cases/dcc_top_slow.lib "$views/channel.spef" "$views/dcc_top.gds"; do
    cut_short "$file" "$views/short/$(basename "$file")"
done
: > "$views/short/empty.lef"
expect pass read_back READ_KIND=views READ_LEF=$cases/dcc_top.lef READ_LIBERTY=$cases/dcc_top_slow.lib
cp $cases/dcc_top_slow.lib "$views/dcc_channel_slow.lib"
expect fail read_back READ_KIND=views READ_LEF=$cases/dcc_top.lef READ_LIBERTY="$views/dcc_channel_slow.lib"
expect fail read_back READ_KIND=views READ_LEF="$views/short/dcc_top.lef" READ_LIBERTY=$cases/dcc_top_slow.lib
expect fail read_back READ_KIND=views READ_LEF=$cases/dcc_top.lef READ_LIBERTY="$views/short/dcc_top_slow.lib"
expect pass read_back READ_KIND=netlist READ_TOP=dcc_channel READ_NETLIST=$flat/channel.v READ_SPEF="$views/channel.spef"
expect fail read_back READ_KIND=netlist READ_TOP=dcc_channel READ_NETLIST=$flat/channel.v READ_SPEF="$views/short/channel.spef"
expect pass ${PYTHON_EXE:-python3} scripts/handoff_gds.py "$views/dcc_top.gds" dcc_top
expect fail ${PYTHON_EXE:-python3} scripts/handoff_gds.py "$views/short/dcc_top.gds" dcc_top
expect fail env CHECK_SESSION="${CHECK_SESSION:-false}" PLATFORM_DIR="$platform" \
    scripts/handoff_check.sh "$views/check" "$views/short/empty.lef"
rm -rf "$views"

# Stand-alone constraints on the small partition: the reference pin is
# resolved on an unplaced DEF (one with the macros must fail), written into a copy that sources nothing,
# and read back without the helper. The mode file itself, which still
# sources the helper, and copies with a missing pin, a pin of no register,
# a port without its delay or another budget must fail the read-back.
cases=tests/cases/handoff_constraints
work=$(mktemp -d)
python3 $flat/lumped_spef.py $flat/channel.v dcc_channel "$work/channel.spef"
resolve() {
    env PLATFORM_DIR="$platform" RESOLVE_LEVEL=dcc_channel RESOLVE_MODE=func RESOLVE_DEF=$cases/channel.def \
        RESOLVE_SPEF="$work/channel.spef" RESOLVE_SDC=$cases/channel_func.sdc RESOLVE_OUT="$work/pins.tsv" \
        RESOLVE_EFFECTIVE="$work/effective.sdc" "$@" ${CHECK_SESSION:-false} scripts/handoff_reference_pins.tcl
}
standalone() {
    python3 scripts/handoff_standalone_sdc.py --level dcc_channel --mode func --layout $cases/channel.def \
        --parasitics "$work/channel.spef" "$@"
}
constraints() {
    env PLATFORM_DIR="$platform" READ_TOP=dcc_channel READ_NETLIST=$flat/channel.v READ_SPEF="$work/channel.spef" \
        READ_WRITTEN="$work/written.sdc" "$@" ${CHECK_SESSION:-false} scripts/handoff_constraints_check.tcl
}
expect fail resolve RESOLVE_DEF=$cases/channel_macros.def
expect fail resolve RESOLVE_LEVEL=dcc_top
expect fail resolve RESOLVE_SDC=$flat/no_such.sdc
expect pass resolve
expect pass standalone --sdc $cases/channel_func.sdc --pins "$work/pins.tsv" --out "$work/func.sdc"
expect fail standalone --sdc $cases/channel_func.sdc --pins $cases/pins_ring_only.tsv --out "$work/ring_only.sdc"
expect fail standalone --sdc $cases/channel_mean_func.sdc --pins $cases/pins.tsv --out "$work/mean.sdc"
pin=$(awk -F '\t' '$1 == "core_clk" {print $2}' "$work/pins.tsv" | sed 's|[]*.[^$]|\\&|g')
sed "s|{$pin}|{no_such/CLK}|" "$work/func.sdc" > "$work/missing_pin.sdc"
sed "s|{$pin}|{clock_root/Y}|" "$work/func.sdc" > "$work/not_register.sdc"
grep -v "set_output_delay" "$work/func.sdc" > "$work/no_output_delay.sdc"
sed "s/-max 470/-max 480/" "$work/func.sdc" > "$work/other_budget.sdc"
expect pass constraints READ_SDC="$work/func.sdc" READ_EXPECTED="$work/effective.sdc"
expect fail constraints READ_SDC=$cases/channel_func.sdc
expect fail constraints READ_SDC="$work/missing_pin.sdc"
expect fail constraints READ_SDC="$work/not_register.sdc"
expect fail constraints READ_SDC="$work/no_output_delay.sdc"
expect pass constraints READ_SDC="$work/other_budget.sdc"
expect fail constraints READ_SDC="$work/other_budget.sdc" READ_EXPECTED="$work/effective.sdc"
rm -rf "$work"

# Flat reports against their source folder
reports=$(mktemp -d)
mkdir "$reports/run" "$reports/same" "$reports/other" "$reports/empty"
printf 'flat clock func slow: PASS\n' | tee "$reports/run/clock_slow.rpt" "$reports/same/clock_slow.rpt" > /dev/null
printf 'flat clock func slow: FAILED\n' > "$reports/other/clock_slow.rpt"
expect pass scripts/handoff_same_reports.sh "$reports/run" "$reports/same"
expect fail scripts/handoff_same_reports.sh "$reports/run" "$reports/other"
expect fail scripts/handoff_same_reports.sh "$reports/run" "$reports/empty"
expect fail scripts/handoff_same_reports.sh "$reports/empty" "$reports/same"
rm -rf "$reports"

# Port budget table: a group without ports is left out, a port of no group fails
budgets=tests/cases/handoff_port_budgets
table=$(mktemp -d)
port_budgets() {
    python3 scripts/handoff_port_budgets.py --mode func "$1" --mode shift $budgets/budgets_shift.sdc \
        --top-pins $budgets/partition_pins.tsv --flat-clock $budgets/clock.log $budgets/sinks.tsv \
        --reference-pins func $budgets/reference_pins.tsv --reference-pins shift $budgets/reference_pins.tsv \
        --sdc-prefix "$table/budgets_" --table "$table/port_budgets.txt"
}
expect pass port_budgets $budgets/budgets_func.sdc
expect pass grep -q "^AXI  *2  core_clk" "$table/port_budgets.txt"
expect fail grep -Eq "^(HBM|memory link, responses|eastbound chain) " "$table/port_budgets.txt"
expect pass grep -q "reference_pin \[get_pins {u_axi.first/CLK}\]" "$table/budgets_func.sdc"
expect fail port_budgets $budgets/stray_port.sdc
rm -rf "$table"

# Gate-level simulations without their netlist
expect fail scripts/scan_shift.py build/gatesim/no_netlist.v --top dcc_channel --work build/gatesim/no_netlist
expect fail scripts/reset_x.py build/gatesim/no_netlist.v --top dcc_channel --work build/gatesim/no_netlist

# Pending list: an unlisted failure fails, a listed pass fails
expect fail scripts/listed.sh no_such_key false
expect pass scripts/listed.sh no_such_key true

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# Read-back of the hand-off views
#
# Usage: handoff_check.sh WORK VIEW... with CHECK_SESSION and PLATFORM_DIR
# set. Every view must exist, hold data and pass its reader: the abstracts
# and both levels' timing views, each netlist with its parasitics, each
# mode's constraints on their own, both databases against their DEF and
# physical netlist, and the GDS. With CHECK_EXPECTED_DIR set, each mode's
# constraints as read must equal effective_LEVEL_MODE.sdc there. Every
# check runs; the script fails at the end if any failed.
set -u
work=$1
shift
mkdir -p "$work"
failed=0
here=$(cd "$(dirname "$0")" && pwd)
: "${CHECK_SESSION:?CHECK_SESSION is not set}"
: "${PLATFORM_DIR:?PLATFORM_DIR is not set}"
python=${PYTHON_EXE:-python3}

fail() {
    echo "handoff check: FAILED: $*"
    failed=1
}

# Find the views by name
declare -A view
for path in "$@"; do
    view[$(basename "$path")]=$path
done
need() {
    local name
    for name in "$@"; do
        if [ -z "${view[$name]:-}" ]; then
            fail "$name is not among the views"
            return 1
        fi
    done
}

# Check that every view exists and holds data
for path in "$@"; do
    if [ ! -e "$path" ]; then
        fail "$path is missing"
    elif [ ! -s "$path" ]; then
        fail "$path is empty"
    fi
done
echo "handoff check: $# views present"

# Run one read-back session, keep its log, and fail on its exit status or
# on a warning that a named object was not found
session() {
    local name=$1
    shift
    echo "handoff check: $name"
    env PLATFORM_DIR="$PLATFORM_DIR" "$@" > "$work/$name.log" 2>&1
    local status=$?
    grep -E "^read-back" "$work/$name.log"
    if [ $status -ne 0 ] || ! grep -q "^read-back [a-z]*: PASS" "$work/$name.log"; then
        fail "$name (exit $status, log $work/$name.log)"
        return
    fi
    if grep -E "^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*(not found|there is no)" "$work/$name.log" | head -3 | grep .; then
        fail "$name names objects that do not exist"
    fi
}

# Abstracts and timing views of the block and the partition
if need dcc_top.lef dcc_channel.lef; then
    libs=""
    for corner in slow fast typical; do
        need dcc_top_$corner.lib && libs="$libs ${view[dcc_top_$corner.lib]}"
        need dcc_channel_$corner.lib && libs="$libs ${view[dcc_channel_$corner.lib]}"
    done
    session views READ_KIND=views READ_LEF="${view[dcc_channel.lef]} ${view[dcc_top.lef]}" READ_LIBERTY="${libs# }" \
        $CHECK_SESSION "$here/handoff_read_back.tcl"
fi

# Each level's netlists, its parasitics and its constraints
for level in dcc_channel dcc_top; do
    macros=""
    [ $level = dcc_top ] && macros=${view[dcc_channel.lef]:-}
    if need $level.v $level\_SS.spef $level\_FF.spef $level\_TT.spef; then
        session ${level}_netlist READ_KIND=netlist READ_TOP=$level READ_NETLIST="${view[$level.v]}" READ_MACROS="$macros" \
            READ_SPEF="${view[${level}_SS.spef]} ${view[${level}_FF.spef]} ${view[${level}_TT.spef]}" \
            $CHECK_SESSION "$here/handoff_read_back.tcl"
    fi
    # Each mode's constraints, read without the sign-off helper, on the
    # netlist and slow parasitics, with the partition's slow view at the top
    liberty=""
    [ $level = dcc_top ] && liberty=${view[dcc_channel_slow.lib]:-}
    for mode in func shift; do
        expected=""
        [ -n "${CHECK_EXPECTED_DIR:-}" ] && expected=$CHECK_EXPECTED_DIR/effective_${level}_$mode.sdc
        if need $level.v $level\_SS.spef ${level}_$mode.sdc; then
            session ${level}_$mode READ_TOP=$level READ_NETLIST="${view[$level.v]}" READ_SPEF="${view[${level}_SS.spef]}" \
                READ_LIBERTY="$liberty" READ_SDC="${view[${level}_$mode.sdc]}" READ_WRITTEN="$work/${level}_${mode}_read.sdc" \
                READ_EXPECTED="$expected" $CHECK_SESSION "$here/handoff_constraints_check.tcl"
        fi
    done

    # Database, DEF and physical netlist must hold the same instances
    if need $level.odb $level.def ${level}_physical.v; then
        session ${level}_database READ_KIND=database READ_ODB="${view[$level.odb]}" \
            openroad -no_splash -exit -no_init -threads 1 "$here/handoff_read_back.tcl"
        session ${level}_def READ_KIND=def READ_TOP=$level READ_MACROS="$macros" READ_DEF="${view[$level.def]}" \
            openroad -no_splash -exit -no_init -threads 1 "$here/handoff_read_back.tcl"
        session ${level}_physical READ_KIND=physical READ_TOP=$level READ_MACROS="$macros" \
            READ_NETLIST="${view[${level}_physical.v]}" $CHECK_SESSION "$here/handoff_read_back.tcl"
        counts=$(grep -ho "instances [0-9]*" "$work/${level}_database.log" "$work/${level}_def.log" \
            "$work/${level}_physical.log" | sort -u | wc -l)
        if [ "$counts" -ne 1 ]; then
            fail "$level: the database, its DEF and its physical netlist hold different instances"
        fi
    fi
done

# GDS of the block
if need dcc_top.gds; then
    echo "handoff check: GDS"
    "$python" "$here/handoff_gds.py" "${view[dcc_top.gds]}" dcc_top || fail "${view[dcc_top.gds]}"
fi

if [ $failed -ne 0 ]; then
    echo "handoff check: FAILED"
    exit 1
fi
echo "handoff check: PASS"

#!/bin/bash
# Usage: clock_figures_bad.sh DEF OUT_DIR [PARASITICS]
set -u
def=$1
out=$2
parasitics=${3:-auto}
script_dir=$(dirname "$0")
mkdir -p "$out"

# BAD LAYOUT
# The B_CLK pin of the lower macro of bank 0 leaves its leaf buffer and joins the
# root net of the core tree, right behind the scan mux buffer. The B_CLK pin of the
# upper macro of bank 1 joins the leaf net of one of its read-data registers, which
# leaves it no lead over that register.
export MOVED_PINS='( g_bank\[0\].u_bank.u_sram_low.u_macro B_CLK )|( g_bank\[1\].u_bank.u_sram_high.u_macro B_CLK )'
export TARGET_PINS='( u_scan_mux_core.u_drive Y )|( g_bank\[1\].u_bank.rd_data\[32\]$_DFF_P_ CLK )'
awk '
    BEGIN { pins = split(ENVIRON["MOVED_PINS"], moved, "|"); split(ENVIRON["TARGET_PINS"], target, "|") }
    /^NETS / { in_nets = 1 }
    /^END NETS/ { in_nets = 0 }
    in_nets {
        for (pin = 1; pin <= pins; pin++) {
            if (at = index($0, moved[pin])) { $0 = substr($0, 1, at - 1) substr($0, at + length(moved[pin]) + 1); removed[pin]++ }
            if (at = index($0, target[pin])) {
                $0 = substr($0, 1, at + length(target[pin])) moved[pin] " " substr($0, at + length(target[pin]) + 1)
                added[pin]++
            }
        }
    }
    { print }
    END {
        for (pin = 1; pin <= pins; pin++) {
            if (removed[pin] != 1 || added[pin] != 1) { print "bad layout: edit not made for " moved[pin] > "/dev/stderr"; exit 1 }
        }
    }
' "$def" > "$out/ssu_bad.def" || exit 1

# RUNS
"$script_dir/clock_figures.sh" "$def" "$out/good" "$parasitics" > "$out/good.rpt" 2>&1
good_status=$?
"$script_dir/clock_figures.sh" "$out/ssu_bad.def" "$out/bad" "$parasitics" > "$out/bad.rpt" 2>&1
bad_status=$?
# The moved pins have no wire on their new nets, so an extraction of the bad layout
# leaves those nets without parasitics. That failure is expected and set aside.
edited_net='^FAIL (hr|lr|shift) (slow|fast) core: [12] nets without parasitics, such as the one of \S+$'
failed() {
    grep '^FAIL ' "$1" | grep -vE "$edited_net" | awk '{ print $2 }' | sort
}

# VERDICT
# Failures of the good layout may repeat. Beyond them only figures of the core tree
# and of the read clocks may fail, and the core skew must fail in every mode at the
# slow corner. The fast corner's shorter delays may keep the skew inside the limit,
# and the long wire on the root net can push the insertion delay of the other sinks
# over theirs. The pin moved to the root must be the earliest sink of the core tree
# everywhere. The read clock moved onto its register's net must fail its lead where
# the level plans one, whatever the good layout gives, and is reported as information
# where it does not.
grep -E '^(FAIL|INFO read_lead_bank1_high|clock figures:)|passed,' "$out/bad.rpt"
grep -E '^(hr|lr|shift) .* core ' "$out/bad/figures.txt"
new=$(comm -13 <(failed "$out/good.rpt") <(failed "$out/bad.rpt"))
required="clock_skew_core_hr_slow_ns clock_skew_core_lr_slow_ns clock_skew_core_shift_slow_ns"
allowed='^clock_(skew|insertion)_core_'
verdict=pass
if ! lead=$(tclsh "$script_dir/../level_settings.tcl" read_clock_lead); then
    verdict=fail
elif awk -v lead="$lead" 'BEGIN { exit !(lead > 0) }'; then
    grep -q '^FAIL read_lead_bank1_high_ns ' "$out/bad.rpt" || verdict=fail
    allowed='^(clock_(skew|insertion)_core_|read_)'
else
    grep -q '^INFO read_lead_bank1_high_ns ' "$out/bad.rpt" || verdict=fail
fi
for name in $required; do
    grep -qx "$name" <<< "$new" || verdict=fail
done
if grep -qvE "$allowed" <<< "$new"; then
    verdict=fail
fi
earliest=$(grep -cE '^(hr|lr|shift) .* core .* g_bank\[0\]\.u_bank\.u_sram_low\.u_macro/B_CLK / ' "$out/bad/figures.txt")
[ "$earliest" -eq 6 ] || verdict=fail
echo "good layout exit $good_status, bad layout exit $bad_status, new failures: $(echo $new)," \
    "moved pin earliest in $earliest of 6 core rows, read_clock_lead ${lead:-unknown}"
if [ "$bad_status" -eq 1 ] && [ $verdict = pass ]; then
    echo "clock_figures_bad: PASS, the check fails on the macro clock pins moved to the root and to a read-data register"
    exit 0
fi
echo "clock_figures_bad: FAIL, expected exit 1 with new failures on the core tree and read clocks only, at least: $required," \
    "and the read clock of bank 1's upper macro failing or reported"
exit 1

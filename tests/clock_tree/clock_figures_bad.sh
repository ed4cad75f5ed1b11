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
# root net of the core tree, right behind the scan mux buffer.
moved='( g_bank\[0\].u_bank.u_sram_low.u_macro B_CLK )'
root='( u_scan_mux_core.u_drive Y )'
awk -v moved="$moved" -v root="$root" '
    /^NETS / { in_nets = 1 }
    /^END NETS/ { in_nets = 0 }
    in_nets && (at = index($0, moved)) { $0 = substr($0, 1, at - 1) substr($0, at + length(moved) + 1); removed++ }
    in_nets && (at = index($0, root)) { $0 = substr($0, 1, at + length(root)) moved " " substr($0, at + length(root) + 1); added++ }
    { print }
    END { if (removed != 1 || added != 1) { print "bad layout: edit not made" > "/dev/stderr"; exit 1 } }
' "$def" > "$out/ssu_bad.def" || exit 1

# RUNS
"$script_dir/clock_figures.sh" "$def" "$out/good" "$parasitics" > "$out/good.rpt" 2>&1
good_status=$?
"$script_dir/clock_figures.sh" "$out/ssu_bad.def" "$out/bad" "$parasitics" > "$out/bad.rpt" 2>&1
bad_status=$?
# The moved pin has no wire on the root net, so an extraction of the bad layout
# leaves that one net without parasitics. That failure is expected and set aside.
edited_net='^FAIL (hr|lr|shift) (slow|fast) core: 1 nets without parasitics, such as the one of u_scan_mux_core\.u_drive/Y$'
failed() {
    grep '^FAIL ' "$1" | grep -vE "$edited_net" | awk '{ print $2 }' | sort
}

# VERDICT
# Failures of the good layout may repeat. Beyond them only figures of the core tree
# may fail, and its skew must fail in every mode at the slow corner. The fast corner's
# shorter delays may keep the skew inside the limit, and the long wire on the root
# net can push the insertion delay of the other sinks over theirs. The moved pin
# must be the earliest sink of the core tree everywhere.
grep -E '^(FAIL|clock figures:)|passed,' "$out/bad.rpt"
grep -E '^(hr|lr|shift) .* core ' "$out/bad/figures.txt"
new=$(comm -13 <(failed "$out/good.rpt") <(failed "$out/bad.rpt"))
required="clock_skew_core_hr_slow_ns clock_skew_core_lr_slow_ns clock_skew_core_shift_slow_ns"
verdict=pass
for name in $required; do
    grep -qx "$name" <<< "$new" || verdict=fail
done
if grep -qvE '^clock_(skew|insertion)_core_' <<< "$new"; then
    verdict=fail
fi
earliest=$(grep -cE '^(hr|lr|shift) .* core .* g_bank\[0\]\.u_bank\.u_sram_low\.u_macro/B_CLK / ' "$out/bad/figures.txt")
[ "$earliest" -eq 6 ] || verdict=fail
echo "good layout exit $good_status, bad layout exit $bad_status, new failures: $(echo $new)," \
    "moved pin earliest in $earliest of 6 core rows"
if [ "$bad_status" -eq 1 ] && [ $verdict = pass ]; then
    echo "clock_figures_bad: PASS, the check fails on the macro clock pin moved to the root"
    exit 0
fi
echo "clock_figures_bad: FAIL, expected exit 1 with new failures on the core tree only, at least: $required"
exit 1

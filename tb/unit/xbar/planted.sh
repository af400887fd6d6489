#!/usr/bin/env bash
# Planted faults: planted.sh BUILD_DIR [NAME...]; each copy of the RTL must fail the bench with the named check
set -u

build=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$build"

for tool in iverilog vvp prlimit; do
    command -v $tool > /dev/null || { echo "FAIL xbar planted: $tool not found"; exit 1; }
done

# name # file # sed script # text the failing run must print
faults=(
"no_repeat#switch/crossbar_plane.v#s/in_repeat\[i\]  *= active\[i\] \&\& result_owed\[i\];/in_repeat[i] = 1'b0;/#FAIL flood"
"room_ignored#switch/crossbar_plane.v#s/open\[o\] = !busy\[o\] \&\& (out_blocked\[o\] || out_room\[o\]);/open[o] = !busy[o];/#FAIL flood: .* cycles for the copies"
"pointer_frozen#switch/crossbar_plane.v#s/above\[j\] <= (grant .*/above[j] <= above[j];/#FAIL round robin"
"drop_uncounted#switch/crossbar_plane.v#s/dropped <= granted_any \& out_blocked;/dropped <= {PORTS{1'b0}};/#FAIL blocked: output 4 dropped 0"
"filter_uncounted#switch/crossbar_plane.v#s/filtered\[n\] <= !rst \&\& filter\[n\];/filtered[n] <= 1'b0;/#FAIL empty mask: input 3 filtered 0"
"drop_filtered#switch/crossbar_plane.v#s/bounce\[i\]   = active\[i\] \&\& target\[PORTS\*i +: PORTS\] == {PORTS{1'b0}} \&\& result_owed\[i\];/bounce[i]   = active[i] \&\& target[PORTS*i +: PORTS] == {PORTS{1'b0}};/#FAIL blocked: input 1 filtered"
"blocked_ignored#switch/crossbar.v#s/blocked      <= rst ? {PORTS{1'b0}} : out_blocked;/blocked      <= {PORTS{1'b0}};/#frame taken while blocked"
"no_result_bypass#switch/switch_fabric.v#s/assign bulk_valid    = head_valid\[0\] || direct\[0\];/assign bulk_valid    = head_valid[0];/; s/assign bulk_mask     = head_mask\[0\] | (write_mask \& {PORTS{direct\[0\]}});/assign bulk_mask     = head_mask[0];/#FAIL latency: 3 cycles from the table result"
"copies_kept#switch/switch_fabric.v#s/: head_mask\[k\]) \& ~taken\[k\];/: head_mask[k]);/#FAIL"
"fanout_any_ready#switch/crossbar_plane.v#s/(~target\[PORTS\*i +: PORTS\] | done\[PORTS\*i +: PORTS\] | out_ready)/(target[PORTS*i +: PORTS] \& out_ready) != {PORTS{1'b0}} ? {PORTS{1'b1}} : {PORTS{1'b0}}/#FAIL output"
"done_lost#switch/crossbar_plane.v#s/done\[PORTS\*n +: PORTS\] | (sent \& target\[PORTS\*n +: PORTS\]);/{PORTS{1'b0}};/#FAIL output"
"no_bounce#switch/crossbar_plane.v#s/bounce\[i\]   = active\[i\] \&\&/bounce[i]   = 1'b0 \&\&/#FAIL blocked: 1 drops and 1 reads"
"cut_not_closed#switch/crossbar_plane.v#s/closing\[m\] <= 1'b1;/closing[m] <= 1'b0;/#FAIL flush"
"blocked_ignored_random#switch/crossbar.v#s/blocked      <= rst ? {PORTS{1'b0}} : out_blocked;/blocked      <= {PORTS{1'b0}};/#FAIL output .* frame offered .* into a block"
"one_copy_per_read#switch/crossbar_plane.v#s/request\[PORTS\*o + i\] = header\[i\] \&\& result_mask\[PORTS\*i + o\] \&\& open\[o\];/request[PORTS*o + i] = header[i] \&\& result_mask[PORTS*i + o] \&\& open[o] \&\& (result_mask[PORTS*i +: PORTS] \& open \& ((1 << o) - 1)) == 0;/#FAIL flood: .* reads of the frame for the six free outputs"
"repeat_gap#switch/crossbar_plane.v#s/popping\[n\]  <= !rst \&\& frame_end\[n\] \&\& !result_owed\[n\]/popping[n]  <= !rst \&\& frame_end[n]/; s/assign result_pop = popping;/assign result_pop = popping \& ~result_owed;/#FAIL flood repeat"
"drop_uncounted_random#switch/crossbar_plane.v#s/dropped <= granted_any \& out_blocked;/dropped <= {PORTS{1'b0}};/#FAIL random block: output .* lost"
"no_bounce_random#switch/crossbar_plane.v#s/bounce\[i\]   = active\[i\] \&\&/bounce[i]   = 1'b0 \&\&/#FAIL random block: no input was granted"
"repeat_loses_words#queue/ingress_queues.v#s/+ (repeat_now ? {1'b0, head_read} : 11'd0)//#FAIL"
"plane_merge_lost#switch/crossbar.v#s/dropped_owed\[n\] <= dropped_owed\[n\] + 3'd1;/dropped_owed[n] <= dropped_owed[n];/#FAIL blocked: output 4 dropped"
)

selected=("$@")
failed=0
ran=0
for fault in "${faults[@]}"; do
    IFS='#' read -r name file script expect <<< "$fault"
    if [ ${#selected[@]} -gt 0 ] && [[ " ${selected[*]} " != *" $name "* ]]; then
        continue
    fi
    ran=$((ran + 1))
    copy="$build/$name"
    rm -rf "$copy"
    mkdir -p "$copy/rtl/switch" "$copy/rtl/fabric" "$copy/rtl/queue"
    cp "$root"/rtl/switch/switch_fabric.v "$root"/rtl/switch/crossbar.v "$root"/rtl/switch/crossbar_plane.v \
        "$root"/rtl/switch/select8.v "$copy/rtl/switch/"
    cp "$root/rtl/fabric/stream_slice.v" "$copy/rtl/fabric/"
    cp "$root/rtl/queue/ingress_queues.v" "$copy/rtl/queue/"
    sed -i "$script" "$copy/rtl/$file"
    if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
        echo "FAIL planted $name: the fault did not apply to rtl/$file"
        failed=$((failed + 1))
        continue
    fi
    if ! iverilog -g2005 -o "$copy/tb.vvp" -s tb_switch_fabric "$here/tb_switch_fabric.v" "$here/address_table_stub.v" \
            "$copy"/rtl/switch/*.v "$copy/rtl/fabric/stream_slice.v" "$copy/rtl/queue/ingress_queues.v" > "$copy/build.log" 2>&1; then
        echo "FAIL planted $name: the copy does not compile"
        failed=$((failed + 1))
        continue
    fi
    prlimit --cpu=600 vvp -n "$copy/tb.vvp" > "$copy/run.log" 2>&1
    if grep -q '^tb_switch_fabric: PASS' "$copy/run.log"; then
        echo "FAIL planted $name: the bench passed"
        failed=$((failed + 1))
    elif ! grep -q -- "$expect" "$copy/run.log"; then
        echo "FAIL planted $name: failed, but without \"$expect\""
        grep -m3 "FAIL" "$copy/run.log"
        failed=$((failed + 1))
    else
        echo "caught $name: $(grep -m1 -- "$expect" "$copy/run.log")"
    fi
done

[ "$ran" -gt 0 ] || { echo "FAIL xbar planted: no fault selected"; exit 1; }
echo "planted faults: $ran, $failed not caught"
[ "$failed" -eq 0 ]


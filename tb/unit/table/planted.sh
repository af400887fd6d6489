#!/usr/bin/env bash
# Planted faults: each copy of the table RTL must fail the unit testbench with the named check
set -u

build=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$build"

# name # sed script # text the failing run must print
faults=(
"no_source_filter#s/else if (hit_port == source)/else if (1'b0)/#wrong result mask"
"static_replaced#s/oldest_ways\[way\] = held\[way\]\[E_VALID\] \&\& !held\[way\]\[E_STATIC\] \&\&/oldest_ways[way] = held[way][E_VALID] \&\&/#static entries not dropped"
"odd_input_always_waits#s/assign issue\[c\]     = lane_waiting\[c\] || even_valid || odd_valid;/assign issue[c]     = lane_waiting[c] || even_valid;/;s/lane_waiting\[c\] <= !rst \&\& !lane_waiting\[c\] \&\& even_valid \&\& odd_valid;/lane_waiting[c] <= !rst \&\& !lane_waiting[c] \&\& odd_valid;/#latency without contention is not 3 cycles"
"static_aged#s/decide_way\[way\]   = held\[way\]\[E_VALID\] \&\& !held\[way\]\[E_STATIC\];/decide_way[way]   = held[way][E_VALID];/#host read"
"flush_any_port#s/(!op_flush_one_port || held\[way\]\[E_PORT +: 3\] == op_flush_port)/1'b1/#host read"
"age_out_early#s/decide_valid\[way\] = held\[way\]\[E_AGE +: 2\] != 2'd3;/decide_valid[way] = held[way][E_AGE +: 2] != 2'd2;/#FAIL"
"no_station_move#s/(held\[way\]\[E_PORT +: 3\] == op_port \&\& held\[way\]\[E_AGE +: 2\] == 2'd0)/held[way][E_AGE +: 2] == 2'd0/#wrong result mask"
"learn_during_clear#s/wire learn_next_op = !clear_next \&\& /wire learn_next_op = /#host read"
"one_copy_written#s/if (engine_write \&\& write_way\[w\])/if (engine_write \&\& write_way[w] \&\& c == 0)/#copies differ"
"sweep_skips_copy_1#s/if (engine_write \&\& write_way\[w\])/if (engine_write \&\& write_way[w] \&\& (c == 0 || op_kind != KIND_SWEEP))/#copies differ"
"write_meets_lookup#s/wire             lookup_free = !(|lookup_valid) \&\& !(|lane_waiting);/wire             lookup_free = !(|lane_waiting);/#FAIL"
"engine_reads_busy_port#s/wire read_copy   = issue\[1\];/wire read_copy   = 1'b0;/#host read"
)

failed=0
for fault in "${faults[@]}"; do
    IFS='#' read -r name script expect <<< "$fault"
    copy="$build/$name"
    rm -rf "$copy"
    mkdir -p "$copy"
    cp "$root/rtl/switch/address_table.v" "$copy/"
    sed -i "$script" "$copy/address_table.v"
    if cmp -s "$root/rtl/switch/address_table.v" "$copy/address_table.v"; then
        echo "FAIL planted $name: the fault did not apply"
        failed=$((failed + 1))
        continue
    fi
    if ! iverilog -g2005 -o "$copy/tb.vvp" -s tb_address_table "$here/tb_address_table.v" \
            "$copy/address_table.v" > "$copy/build.log" 2>&1; then
        echo "FAIL planted $name: the copy does not build"
        failed=$((failed + 1))
        continue
    fi
    vvp -n "$copy/tb.vvp" > "$copy/run.log" 2>&1
    if grep -q '^tb_address_table: PASS' "$copy/run.log"; then
        echo "FAIL planted $name: the testbench passed"
        failed=$((failed + 1))
    elif ! grep -q -- "$expect" "$copy/run.log"; then
        echo "FAIL planted $name: failed, but without \"$expect\""
        grep -m3 "FAIL" "$copy/run.log"
        failed=$((failed + 1))
    else
        echo "caught $name: $(grep -m1 -- "$expect" "$copy/run.log")"
    fi
done

echo "planted faults: ${#faults[@]}, $failed not caught"
[ "$failed" -eq 0 ]

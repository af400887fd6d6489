#!/usr/bin/env bash
# Receive unit tests: run.sh BUILD_DIR [RTL_DIR], RX_PART=mac or queue runs one side only
set -u

build=$1
rtl=${2:-rtl}
part=${RX_PART:-all}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build/cases" "$build/logs"

for tool in iverilog vvp python3 prlimit; do
    command -v $tool > /dev/null || { echo "FAIL rx: $tool not found"; exit 1; }
done

export PYTHONPATH="$here/../../../refmodel${PYTHONPATH:+:$PYTHONPATH}"
python3 "$here/rx_cases.py" generate "$build/cases" || { echo "FAIL rx: case generator"; exit 1; }

failed=0

mac_cases() {
    iverilog -g2005 -o "$build/tb_mac_rx.vvp" "$here/tb_mac_rx.v" \
        "$rtl/mac/mac_rx.v" "$rtl/mac/crc32_step.v" || { echo "FAIL rx: mac_rx does not compile"; return 1; }

    local cases=0 name
    while read -r name; do
        [ -n "$name" ] || continue
        cases=$((cases + 1))
        prlimit --cpu=60 vvp -n "$build/tb_mac_rx.vvp" +in="$build/cases/$name.in" \
            +out="$build/logs/$name.log" > "$build/logs/$name.sim" 2>&1
        python3 "$here/rx_cases.py" check "$build/cases/$name.json" "$build/logs/$name.log" \
            || failed=$((failed + 1))
    done < "$build/cases/cases.txt"
    [ "$cases" -gt 0 ] || { echo "FAIL rx: no cases"; return 1; }

    python3 "$here/rx_cases.py" selftest "$build/cases" "$build/logs" || failed=$((failed + 1))
}

queue_bench() {
    iverilog -g2005 -o "$build/tb_ingress_queues.vvp" "$here/tb_ingress_queues.v" \
        "$rtl/queue/ingress_queues.v" || { echo "FAIL rx: ingress_queues does not compile"; return 1; }

    prlimit --cpu=120 vvp -n "$build/tb_ingress_queues.vvp" > "$build/logs/ingress_queues.sim" 2>&1
    grep -E "^(PASS|FAIL|INFO)" "$build/logs/ingress_queues.sim"
    if ! grep -q "^PASS ingress_queues" "$build/logs/ingress_queues.sim" \
            || grep -q "^FAIL" "$build/logs/ingress_queues.sim"; then
        failed=$((failed + 1))
    fi
}

path_cases() {
    iverilog -g2005 -o "$build/tb_rx_path.vvp" "$here/tb_rx_path.v" "$rtl/mac/mac_rx.v" \
        "$rtl/mac/crc32_step.v" "$rtl/queue/ingress_queues.v" "$rtl/switch/address_tap.v" || { echo "FAIL rx: receive path does not compile"; return 1; }

    local name
    while read -r name; do
        [ -n "$name" ] || continue
        prlimit --cpu=60 vvp -n "$build/tb_rx_path.vvp" +in="$build/cases/$name.in" > "$build/logs/$name.path" 2>&1
        if grep -q "^PASS path" "$build/logs/$name.path" && ! grep -q "^FAIL\|assertion" "$build/logs/$name.path"; then
            echo "PASS $name path: $(grep -m1 "^PASS path" "$build/logs/$name.path" | cut -d' ' -f3-)"
        else
            echo "FAIL $name path: $(grep -m1 "^FAIL\|assertion" "$build/logs/$name.path")"
            failed=$((failed + 1))
        fi
    done < "$build/cases/cases.txt"
}

if [ "$part" != queue ]; then
    mac_cases || exit 1
fi
if [ "$part" = all ]; then
    path_cases || exit 1
fi
if [ "$part" != mac ]; then
    queue_bench || exit 1
fi

echo "rx unit tests ($part): $failed failed"
[ "$failed" -eq 0 ]

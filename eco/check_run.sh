#!/bin/sh
# Verdict of one bench run

# Usage: check_run.sh LOG STATUS NAME [MESSAGE]
# Without MESSAGE the run must end in BENCH PASS. With MESSAGE it must fail and print MESSAGE, as a run
# that shows a known fault of the 1.0 RTL does.
log=$1
status=$2
name=$3
message=$4

if [ ! -s "$log" ]; then
    echo "eco-sim: FAIL $name: no log $log"
    exit 1
fi
passed=no
if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=yes
fi

# Show each mismatch text once, up to 40
mismatches() {
    awk '/^MISMATCH/ {
        text = $0
        sub(/^MISMATCH at [0-9.]+ ns: /, "", text)
        gsub(/tag [0-9a-f]+/, "tag", text)
        if (!(text in seen) && count < 40) { seen[text] = 1; count++; print "  " $0 }
    }' "$log"
}

# Check a run that must pass
if [ -z "$message" ]; then
    if [ $passed = yes ]; then
        echo "eco-sim: PASS $name"
        grep -E '^(FIGURE|node writes|root-cut writes|rule writes in|CMD reads|minimum lengths)|checks, ' "$log" | sed 's/^/  /'
        exit 0
    fi
    echo "eco-sim: FAIL $name, log in $log.failed"
    mismatches
    grep -v '^- ' "$log" | tail -n 2 | sed 's/^/  /'
    mv "$log" "$log.failed"
    exit 1
fi

# Check a run that must fail with the message
if [ $passed = yes ]; then
    echo "eco-sim: FAIL $name: the run passed, where it must fail with: $message"
    exit 1
fi
if ! grep -F -q -- "$message" "$log"; then
    echo "eco-sim: FAIL $name: the run failed without the message: $message"
    mismatches
    exit 1
fi
echo "eco-sim: PASS $name fails as it must:"
grep -F -- "$message" "$log" | head -n 3 | sed 's/^/  /'
grep -v '^- ' "$log" | tail -n 2 | sed 's/^/  /'

#!/bin/bash
# Integration checks
set -u
passed=0
failed=0
missed=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
    local name=$1
    shift
    echo "ci: $name"
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "ci: $name FAILED in $((SECONDS - started)) s; last lines of $log_dir/$name.log:"
        tail -n 30 "$log_dir/$name.log" | sed 's/^/    /'
    fi
}

# A check that must fail on its bad input
expect_failure() {
    ! "$@"
}

# A listed miss: the target must fail, and with the line that the record gives for it
listed_miss() {
    local line=$1
    shift
    local output
    if output=$("$@" 2>&1); then
        echo "$output"
        echo "listed miss: the target passed, take it off the list"
        return 1
    fi
    echo "$output"
    grep -q -F -- "$line" <<< "$output" || { echo "listed miss: failed without the listed line: $line"; return 1; }
    echo "listed miss: failed as listed"
}

step release make release
step withdrawn_bad_input expect_failure scripts/check_withdrawn.sh tests/cases/withdrawn_shape.v
step signoff_function signoff run signoff/hazel_cls.toml --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_function
step eco_bench make -j 4 eco-sim eco-sim-random
step eco_errata_on_1.0 make eco-sim-e1-1.0 eco-sim-e2-1.0 eco-sim-r6-1.0
step eco_erratum_e6 make eco-sim-e6-1.0 eco-sim-e6-1.1
step eco_faults make -j 4 eco-faults
step eco_signoff_function signoff run signoff/hazel_cls_1.1.toml --only "${CI_ECO_SIGNOFF_CHECKS:-lock,design,bench}" --out build/signoff/ci_eco_function
step r12_signoff_lock signoff run signoff/hazel_cls_1.2.toml --only lock,design --out build/signoff/ci_r12_lock
step place make place
step place_1.2 make place-1.2
step withdrawn make check-withdrawn
step early make early
step floorplan make check-floorplan
step floorplan_bad_input make check-floorplan-bad
step equivalence make equiv EQUIV_NETLIST=build/pnr/3_place.v
step s4_build make s4-rtl s4-tb s4-fault-patches
step s4_signoff_function signoff run signoff/hazel_cls_s4.toml --only "${CI_S4_SIGNOFF_CHECKS:-lock,design,bench}" --out build/signoff/ci_s4_function
step s4_constraints make check-sdc-s4 check-sdc-s4-bad
step place_s4 make place-s4
step floorplan_s4 make check-floorplan-s4 check-floorplan-s4-bad

step r13_build make r13-rtl r13-tb r13-fault-patches
step r13_bench_comparison make check-bench-1.3 check-bench-1.3-bad check-bench-1.3-stream-bad
step r13_constraints make check-sdc-1.3 check-sdc-1.3-bad
step r13_bench make -j 4 r13-sim
step r13_bench_at_1.0 make r13-bench-1.0
step r13_reset_fault make r13-fault-reset
step r13_faults make r13-faults
step r13_ready_fault make r13-fault-ready-gap2
step r13_single_entry_fault make r13-fault-single-gap1 r13-fault-single-gap2
step r13_ready_fault_gap1_listed_miss listed_miss "FAIL: test-workload_poll_gap-1 passed with command_ready_late" make r13-fault-ready-gap1
step r13_equivalence make equiv-1.3 equiv-1.3-bad
step r13_error_order make e6-test-1.3 e6-test-1.1 e6-test-fault e6-fault-ecc
step r13_signoff_function signoff run signoff/hazel_cls_1.3.toml --only "${CI_R13_SIGNOFF_CHECKS:-lock,design,bench}" --out build/signoff/ci_r13_function
step place_1.3 make place-1.3
step floorplan_1.3 make check-floorplan-1.3 check-floorplan-1.3-bad

step r14_error_order make e6-test-1.4-rtl e6-test-1.4-fault
step r14_signoff_function signoff run signoff/hazel_cls_1.4.toml --only "${CI_R14_SIGNOFF_CHECKS:-lock,design,bench}" --out build/signoff/ci_r14_function

step s41_build make s41-rtl s4-tb s41-fault-patches s41-e6-fault-patches
step s41_error_order make e6-test-s4-1.1-fault e6-test-s4-1.1-rtl
step s41_signoff_function signoff run signoff/hazel_cls_s4_1.1.toml --only "${CI_S41_SIGNOFF_CHECKS:-lock,design,bench}" --out build/signoff/ci_s41_function

step r15_signoff_lock signoff run signoff/hazel_cls_1.5.toml --only lock,design --out build/signoff/ci_r15_lock
step r15_constraints make check-sdc-1.5 check-sdc-1.5-bad
step place_1.5 make place-1.5
step floorplan_1.5 make check-floorplan-1.5

step c_signoff_lock signoff run signoff/hazel_cls_c.toml --only lock,design --out build/signoff/ci_c_lock
step c_design_file make check-design-c check-design-c-bad
step c_constraints make check-sdc-c check-sdc-c-bad
step place_c make place-c
step floorplan_c make check-floorplan-c check-floorplan-c-bad

echo "ci: missed: ${missed[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

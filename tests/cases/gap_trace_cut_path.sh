#!/bin/bash
# Timer gap trace whose path report stops before the slack
set -u
folder=$1
rm -rf $folder/trace $folder/signoff
mkdir -p $folder/trace/layout $folder/signoff/timing/func/SS
echo "gap_trace_cut_path: writing a session whose path to scan_out[8] ends at its data arrival in $folder/trace"

# Write sign-off's slack of the one endpoint
printf 'slack\tmax\tsetup\t1\t0.064600\tscan_out[8]\tg_lane[0].u_lane.half1_raw_rank8[92]$_DFF_P_/QN\n' \
    > $folder/signoff/timing/func/SS/sta.tsv
printf 'worst\tmax\t0.064600\n' >> $folder/signoff/timing/func/SS/sta.tsv

# Write the session's slack and its path, cut where a killed session would leave it
printf 'worst\t16.0237\nunannotated\t0\nslack\tscan_out[8]\t16.0237\tport\tcore_clk\t0\n' > $folder/trace/layout/slacks.tsv
cat > $folder/trace/layout/paths.rpt <<'REPORT'
endpoint	scan_out[8]
Startpoint: g_lane[0].u_lane.half1_raw_rank8[92]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
Endpoint: scan_out[8] (output port clocked by core_clk)
Path Group: core_clk
Path Type: max

Fanout       Cap      Slew     Delay      Time   Description
-------------------------------------------------------------------------------------
                              0.0000    0.0000   clock core_clk (rise edge)
                              0.0000    0.0000   clock source latency
     1   10.5268   42.5421   14.4200   14.4200 ^ core_clk (in)
                                                 core_clk (net)
                   34.7123  254.0533  268.4733 ^ g_lane[0].u_lane.half1_raw_rank8[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     5    6.8712  117.1684  135.3433  403.8166 ^ g_lane[0].u_lane.half1_raw_rank8[92]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                                 _01632_ (net)
                  145.4169  272.8284  676.6450 ^ scan_out[8] (out)
                                      676.6450   data arrival time

REPORT

# Compare it, which must fail
echo "gap_trace_cut_path: comparing"
${GAP_PYTHON:-python3} scripts/trace_gap.py --trace-dir $folder/trace --signoff $folder/signoff \
    --flow-spef $folder/none.spef --signoff-spef $folder/none.spef --label "cut path"

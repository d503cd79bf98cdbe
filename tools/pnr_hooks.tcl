# Layout tool hooks of the layout flow

# Open a trial change, then keep it or take it back with its wires
proc trial_open {} {
    begin_trial
}

proc trial_keep {} {
    end_trial -keep
}

proc trial_undo {} {
    end_trial -undo
}

# Hold repair options: with hold_missed_only set, pad only the ends under the margin
# Without -hold_missed_only the repair also pads every end that meets the margin narrowly, which it reports as
# "RSZ-9495 ... endpoints meet hold too narrowly for coupling and variation".
proc hold_repair_options {} {
    if {[info exists ::hold_missed_only] && $::hold_missed_only} {
        return {-hold_missed_only}
    }
    return {}
}

# Layout tool settings for the timing model

# Time each input of a gate on its own, as the open timer does
set_joint_inputs 0

# laypnr has no setting for the load that sta lumps
# sta gives up the pi model's effective capacitance once the driver side of a net holds under a thousandth
# of its far capacitance, and laypnr keeps it on every net (set_delay_calculator is accepted and changes
# nothing). The views session therefore times those outputs again after write_timing_model, with
# sta::set_pi_model lumping the far capacitance at the driver, and lists the arcs for the derate step.

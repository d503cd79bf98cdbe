# Layout tool settings for the timing model

# Time each input of a gate on its own, as the open timer does
set_joint_inputs 0

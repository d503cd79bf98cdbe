# Points of the 1.1 ECO whose fan-in cones come from the synthesis of the patched RTL

# Fabric: reset state, entry 0 request, busy in the error response, entry 0 payload gate
register u_ahb_slave.fab_in_reset
register u_ahb_slave.cmd_req
register u_ahb_slave.data_valid
register u_ahb_slave.error_first
pin u_ahb_slave.u_payload_gate.u_icg ENA

# Fabric: the status word carries the new busy
output hrdata[0]

# Core: capture of either entry, entry 0 acknowledge, read-done mute

register u_commit.cmd_ack
register u_commit.command_valid
register u_commit.rd_done
pin u_commit.u_command_gate.u_icg ENA

# Second payload entry: same data inputs as the first
twin u_ahb_slave.cmd_payload1 u_ahb_slave.cmd_payload

# Second payload gate
pin u_ahb_slave.u_payload1_gate.u_icg ENA

# Hazel-CLS release 1.5 sign-off configuration

include = "signoff/hazel_cls_1.5.limits.toml"
design = "r13/design.json"
patience = 3

# Layout folder, which a trial run may name with -D layout=FOLDER
[vars]
layout = "build/r15/pnr"

[files]
synth = "build/r13/synth/hazel_cls.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Memory release, derived from the kit by the build
[[macro]]
name = "fakeram_256x64"
lef = "build/release/lef/fakeram_256x64.lef"
lib = { typical = "build/release/lib/fakeram_256x64.lib" }
model = ["build/release/verilog/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
lef = "build/release/lef/fakeram_256x128.lef"
lib = { typical = "build/release/lib/fakeram_256x128.lib" }
model = ["build/release/verilog/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/r13/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/r13/shift.sdc"]

# Scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_en is held low in function"

# Power on the workload whose master fills every idle slot of the write stream at 1.1 GHz
[power]
mode = "func"
workload = "test=workload,poll_gap=1"

# Port budgets that the specification states outside the locked table
[[timing.port]]
name = ["core_rst_n"]
input_ns = [0.0, 0.5]

# Shift mode keeps the function budgets on the functional ports
[[timing.port]]
name = ["key_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.65]

[[timing.port]]
name = ["h*", "irq"]
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]

# AHB inputs that a word-only slave does not need
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "every register is a word, so the byte address bits are not decoded, and SEQ and NONSEQ transfers are handled alike"

# Clock-domain crossings between core_clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.cmd_req", "u_ahb_slave.cmd_req1", "u_commit.cmd_ack", "u_commit.cmd_ack1", "u_commit.log_valid", "u_commit.rd_done"]
reason = "request, acknowledge and read-done toggles of both entries and the sticky error flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb_slave.fab_in_reset", "u_commit.core_in_reset"]
reason = "each side's reset state, through a two-flop synchronizer into the other side's realignment logic"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.cmd_payload", "u_ahb_slave.cmd_payload1"]
to = ["u_commit.command_q"]
reason = "each entry's payload is held from the command's acceptance and is captured only after that entry's synchronized request has differed from its acknowledge for two cycles"

[[crossing]]
scheme = "qualified"
from = ["u_commit.rd_stat", "u_commit.rd_data"]
to = ["u_ahb_slave.readback_status", "u_ahb_slave.readback"]
reason = "the readback words are held by the core and copied by the fabric only on the synchronized read-done toggle"

# Scan ports, timed on the clock of their chain; the specification gives them no budget, so each side gets half the
# core period (the hclk chains have half of theirs, 1.0 ns, in the constraints)
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Faults special to this design, each of which a test must catch
# The command-path faults are planted in the patched RTL that the build writes, after the release patch, and each
# must fail the bench with its own message.
[[fault]]
name = "ack_kept_over_fabric_reset"
patch = "build/r13/faults/ack_kept_over_fabric_reset.patch"
fails = "bench"
says = "took the value of an older command again after a fabric reset"

[[fault]]
name = "request_kept_over_core_reset"
patch = "build/r13/faults/request_kept_over_core_reset.patch"
fails = "bench"
says = "command lost at a core reset ran after it"

[[fault]]
name = "busy_blind_to_read"
patch = "build/r13/faults/busy_blind_to_read.patch"
fails = "bench"
says = "BUSY low while a read is pending"

[[fault]]
name = "entry_select_swapped"
patch = "build/r13/faults/entry_select_swapped.patch"
fails = "bench"
says = "the last command waited for another"

[[fault]]
name = "busy_blind_to_full_queue"
patch = "build/r13/faults/busy_blind_to_full_queue.patch"
fails = "bench"
says = "BUSY low with both entries held"

# A command one core cycle late at its slot, which the workload's write check must see at the poll gap of 2
[[fault]]
name = "command_ready_late"
patch = "tests/faults/r13/command_ready_late.patch"
fails = "bench"
says = "writes that missed the later of the ready and next idle slots"

# The 1.1 error path again, which the ecc run must see at the design file's seed (erratum E6)
[[fault]]
name = "e6_fix_removed"
patch = "tests/faults/r13/e6_fix_removed.patch"
fails = "bench"
says = "read 048 gave 00000303, expected 00019005"

[[fault]]
name = "withdrawn_in_release"
patch = "tests/faults/withdrawn_in_release.patch"
build = "make release"
command = "scripts/check_withdrawn.sh build/release"
says = "withdrawn: FAIL"

# Release 1.5 is release 1.3's netlist laid out again on release 1.0's floorplan
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The chip takes release 1.5 in place of 1.3, which took the place of 1.0 to 1.2, so ports, pin places, pin order and the outline stay those of 1.0. Placement, clock trees, repair and the spare cells are new."

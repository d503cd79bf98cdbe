# Hazel-CLS derivative C 1.0 sign-off configuration

include = "signoff/hazel_cls_c.limits.toml"
design = "c/design.json"
patience = 3

# Layout folder, which a trial run may name with -D layout=FOLDER
[vars]
layout = "build/c/pnr"

[files]
synth = "build/r14/synth/hazel_cls.v"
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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan, stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and scan_en is held low in function"

[power]
mode = "func"
workload = "test=workload"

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

# Scan ports, timed on the clock of their chain; the specification gives them no budget, so each side gets half the period
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Faults special to this design, each of which a test must catch
# The command-path faults of release 1.1 are planted in the RTL that the build writes from both release patches, and
# each must fail the bench with its own message.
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

# The 1.1 error path again, which the ecc run at the design file's seed must see in the bench (erratum E6)
[[fault]]
name = "e6_fix_removed"
patch = "tests/faults/r14/e6_fix_removed.patch"
fails = "bench"
says = "read 048 gave 00000303, expected 00016805"

# The 1.1 error path again, which the error-order test must see at 1.0 GHz on the RTL of the design file
[[fault]]
name = "e6_fix_removed_order"
patch = "tests/faults/r14/e6_fix_removed_order.patch"
command = "make e6-test-1.4-rtl"
says = "error order test failed: 5 cases"

[[fault]]
name = "withdrawn_in_release"
patch = "tests/faults/withdrawn_in_release.patch"
build = "make release"
command = "scripts/check_withdrawn.sh build/release"
says = "withdrawn: FAIL"

# Derivative C is release 1.4's netlist laid out fresh in an outline of its own
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "pin_order"]
reason = "The chip takes C in place of release 1.4, which has release 1.0's ports and pins, so C's ports, pin names, pin edges and the order along each edge stay those of 1.0. The outline is C's own, so pin places move with the shorter edges. Placement, clock trees, repair and the spare cells are new."

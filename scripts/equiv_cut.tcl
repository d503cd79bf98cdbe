# Register cuts for an equivalence run

yosys -import

# Take the reference, top, output, form and register lists from the command line
# Lists are comma separated, or "-" when empty. A cut register becomes an input for its output and an output
# for its input. An inserted register, written NEW:CUT, is one that a release added in front of the cut
# register CUT. A bypassed register is replaced by a wire from its input to its output.
lassign $argv reference top output form cut_list inserted_list bypass_list
foreach name {cut inserted bypass} {
    set list [set ${name}_list]
    set $name [expr {$list eq "-" ? {} : [split $list ,]}]
}
if {$form ni {words gates}} {
    error "equiv_cut: unknown form $form"
}
puts "equiv_cut: $reference to $output in $form"

# Read the flat reference
read_verilog -icells $reference
hierarchy -top $top

# Check that each register is one flop cell, found by the wire that it drives
set registers $cut
foreach pair $inserted {
    lassign [split $pair :] new existing
    if {$existing ni $cut} {
        error "equiv_cut: inserted register $new feeds $existing, which is not cut"
    }
    lappend registers $new
}
lappend registers {*}$bypass
set patterns {}
foreach register $registers {
    select -assert-count 1 w:$register %ci1:+\$dff\[Q\] t:\$dff %i
    lappend patterns w:$register
}

# Turn the registers into ports
# All go in one call, because a later call names a register that an earlier one feeds after the earlier
# register's port. The clock outputs carry the clock alone, so they are deleted.
if {[llength $registers]} {
    set operators [lrepeat [expr {[llength $patterns] - 1}] %u]
    expose -evert-dff {*}$patterns {*}$operators %ci1:+\$dff\[Q\] t:\$dff %i
    foreach register $registers {
        delete w:$register.c
    }
}
foreach register $cut {
    puts "equiv_cut: cut $register"
}

# Compare each inserted register's input in place of the cut register's input
yosys cd $top
foreach pair $inserted {
    lassign [split $pair :] new existing
    delete -port w:$new.q w:$existing.d
    renames -hide w:$new.q w:$existing.d
    renames $new.d $existing.d
    puts "equiv_cut: $new compared at its input in place of $existing, the path from $new to $existing left out"
}

# Join each bypassed register's input to its output
foreach register $bypass {
    delete -port w:$register.q w:$register.d
    connect -nounset -set $register.q $register.d
    puts "equiv_cut: bypassed $register"
}
yosys cd ..
opt_clean

# Lower the candidate to Yosys's gate cells, with each x set to 0
# No clean-up follows, so that bits which nothing reads stay as flops, as they do in the reference.
if {$form eq "gates"} {
    techmap
    setundef -zero
}

# Hide the flops' cell names, so that both sides write each flop under the name of its output
renames -hide t:\$dff t:\$_DFF_P_ %u

# Write the design and its ports
tee -q -o $output.ports select -list i:* o:*
write_verilog -noattr -noexpr $output
puts "equiv_cut: wrote $output"

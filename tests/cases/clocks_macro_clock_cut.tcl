# One macro clock pin disconnected in the loaded copy

proc plant_fault {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            [$inst findITerm clk] disconnect
            puts "report_clocks: test case disconnected [$inst getName]/clk"
            return
        }
    }
}

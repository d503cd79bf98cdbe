# Buffer added to the loaded copy under a name that no flow step gives

proc plant_fault {} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    odb::dbInst_create [ord::get_db_block] $master spare_buffer
    puts "report_clocks: test case added spare_buffer"
}

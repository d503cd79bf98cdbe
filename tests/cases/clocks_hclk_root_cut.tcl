# Every load of the hclk port cut off in the loaded copy, leaving a tree with no buffer

proc plant_fault {} {
    set net [[[ord::get_db_block] findBTerm hclk] getNet]
    foreach iterm [$net getITerms] {
        puts "report_clocks: test case disconnected [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from hclk"
        $iterm disconnect
    }
}

# ==============================================================================
# cts_macros.tcl : SRAM clock pins out of the tree
# ==============================================================================

# The pins are reconnected by post_cts.tcl, in the same session.
set ::caf_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "A_CLK" || [$iterm getNet] eq "NULL"} continue
        lappend ::caf_sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "cts_macros: [llength $::caf_sram_clock_pins] SRAM clock pins left out of the tree"

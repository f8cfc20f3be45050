# ==============================================================================
# spare_reach.tcl : delay of the longest connection from a spare cell
# ==============================================================================

source [file join [file dirname [info script]] .. flow design_query.tcl]

foreach lib $::env(CAF_LIBS) { read_liberty $lib }
read_db $::env(CAF_LAYOUT_ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. flow set_rc.tcl]

# The longest connection that a metal-only change adds runs from the far end
# of a group to a site at the spread limit from its near end, in Manhattan
# distance. Each spare function drives one such net into an sg13g2_inv_1.
set reach $::env(CAF_SPARE_REACH)
set group spare_g00
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> name]} { set group $name; break }
}
set box {}
foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} continue
    lappend box {*}[caf_box $inst]
}
set x0 [tcl::mathfunc::min {*}[lmap {a b c d} $box {set a}]]
set x1 [tcl::mathfunc::max {*}[lmap {a b c d} $box {set c}]]
set y0 [lindex $box 1]
set length [expr {$x1 - $x0 + $reach}]
puts [format "spare_reach: %s, %.1f um long, the connection %.1f um" $group [expr {$x1 - $x0}] $length]

set load_master [[ord::get_db] findMaster sg13g2_inv_1]
set index 0
foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[string match *tie* [$master getName]] || [$master isSequential]} continue
    lassign [caf_box $inst] cx0 cy0 cx1 cy1
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    $inst setDoNotTouch 0
    # The load goes west of the group, so that the net spans the whole group
    set load [odb::dbInst_create $block $load_master reach_load_$index]
    $load setLocation [caf_dbu [expr {$cx1 - $length}]] [caf_dbu $y0]
    $load setPlacementStatus PLACED
    set net [odb::dbNet_create $block reach_net_$index]
    $output connect $net
    [$load findITerm A] connect $net
    incr index
}
estimate_parasitics -placement

foreach inst [$block getInsts] {
    if {![string match ${group}_* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[string match *tie* [$master getName]] || [$master isSequential]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        set sink [lindex [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : $other}}] 0]
        set driver_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set load_pin [get_pins [[$sink getInst] getName]/A]
        puts "spare_reach: [$master getName] [get_full_name $driver_pin] -> [get_full_name $load_pin]"
        report_net -digits 3 [$net getName]
        foreach input [$inst getITerms] {
            if {![$input isInputSignal]} continue
            report_dcalc -from [get_pins [$inst getName]/[[$input getMTerm] getName]] -to $driver_pin -digits 3
            break
        }
    }
}

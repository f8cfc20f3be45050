# ==============================================================================
# save_layout.tcl : layout picture of a placed or routed database
# ==============================================================================

# Without the GUI the display controls can't be set, so the picture takes the
# default view: instances, supply grid and any routed wires.
read_db $::env(CAF_CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
set resolution 2.0
save_image -resolution $resolution \
    -area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] $::env(CAF_IMAGE)

# Spare groups as pixel boxes of the picture, for a marked copy
if {[info exists ::env(CAF_SPARE_MARKS)]} {
    set groups {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} continue
        set box [$inst getBBox]
        dict lappend groups $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set file [open $::env(CAF_SPARE_MARKS) w]
    set height [expr {[$die yMax] / double($scale) / $resolution}]
    dict for {group coordinates} $groups {
        set xs [lmap {x0 y0 x1 y1} $coordinates {list $x0 $x1}]
        set ys [lmap {x0 y0 x1 y1} $coordinates {list $y0 $y1}]
        set x0 [expr {[tcl::mathfunc::min {*}[join $xs]] / double($scale) / $resolution}]
        set x1 [expr {[tcl::mathfunc::max {*}[join $xs]] / double($scale) / $resolution}]
        set y0 [expr {$height - [tcl::mathfunc::max {*}[join $ys]] / double($scale) / $resolution}]
        set y1 [expr {$height - [tcl::mathfunc::min {*}[join $ys]] / double($scale) / $resolution}]
        puts $file [format "%s %.0f %.0f %.0f %.0f" $group [expr {$x0 - 4}] [expr {$y0 - 4}] [expr {$x1 + 4}] [expr {$y1 + 4}]]
    }
    close $file
    puts "save_layout: [dict size $groups] spare groups marked"
}

# Clock gates as pixel boxes of the picture, for a marked copy
if {[info exists ::env(CAF_GATE_MARKS)] && $::env(CAF_GATE_MARKS) ne ""} {
    set file [open $::env(CAF_GATE_MARKS) w]
    set height [expr {[$die yMax] / double($scale) / $resolution}]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match *lgcp* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($scale) / $resolution}]
        set x1 [expr {[$box xMax] / double($scale) / $resolution}]
        set y0 [expr {$height - [$box yMax] / double($scale) / $resolution}]
        set y1 [expr {$height - [$box yMin] / double($scale) / $resolution}]
        puts $file [format "%s %.0f %.0f %.0f %.0f" [$inst getName] [expr {$x0 - 5}] [expr {$y0 - 5}] [expr {$x1 + 5}] [expr {$y1 + 5}]]
        incr count
    }
    close $file
    puts "save_layout: $count clock gates marked"
}

# DESIGN
# NET_SLEWS_DB and NET_SLEWS_SDC name a stage's database and constraints in the results folder.
# NET_SLEWS_PARASITICS is placement, global_routing or the path of a slow-corner SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(NET_SLEWS_DB) $::env(NET_SLEWS_SDC)
set parasitics $::env(NET_SLEWS_PARASITICS)
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} else {
    set_propagated_clock [all_clocks]
    read_spef -corner slow $parasitics
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::find_corner slow]
set count [expr {[info exists ::env(NET_SLEWS_COUNT)] ? $::env(NET_SLEWS_COUNT) : 25}]

# Long nets: at least this much load, or at least this long between their outermost pins.
set long_cap_ff 60.0
set long_length_um 250.0

# SRAM ROWS
# A net crosses a row when its pins lie on both sides of the row's middle.
set row_middles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle ni $row_middles} { lappend row_middles $middle }
}

# DATA NETS
# Every signal net that is not part of a clock network, with the worst slew among its pins
# at the slow corner.
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} continue
    set driver ""
    set clock 0
    set worst 0.0
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set pin [sta::db_to_sta_pin $iterm]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            if {[llength [get_property $pin clocks]]} { set clock 1 }
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {$clock || $driver eq "" || [llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    set crossing 0
    foreach middle $row_middles {
        if {[lindex $ys 0] < $middle && [lindex $ys end] > $middle} { set crossing 1 }
    }
    set cap [expr {1e15 * [sta::Net_capacitance [sta::db_net_to_sta $net] $corner max]}]
    set cell [[[$driver getInst] getMaster] getName]
    lappend nets [list $worst [$net getName] [[$driver getInst] getName] $cell $cap $length \
        [expr {[llength $iterms] - 1}] $crossing]
}
set nets [lsort -real -decreasing -index 0 $nets]

# SUMMARY
proc line {slew name inst cell cap length fanout crossing} {
    set mark [expr {$crossing ? "row" : ""}]
    puts [format "%7.3f %7.1f %7.1f %4d %-4s %-22s %s (%s)" $slew $cap $length $fanout $mark $cell $inst $name]
}
puts "NET_SLEWS $::env(NET_SLEWS_DB) with $parasitics parasitics, slow corner, [llength $nets] data nets"
foreach limit {0.5 0.75 1.0 1.5 2.0} {
    set over [llength [lsearch -all -real -index 0 -exact [lmap item $nets {expr {[lindex $item 0] > $limit}}] 1]]
    puts [format "data nets with a slew over %.2f ns: %d" $limit $over]
}

# WORST SLEWS
puts "\nworst $count data-net slews: slew ns, load fF, span um, fanout, row crossing, driver"
foreach item [lrange $nets 0 [expr {$count - 1}]] {
    line {*}$item
}

# UNIT DRIVERS ON LONG NETS
set unit {}
foreach item $nets {
    lassign $item slew name inst cell cap length fanout crossing
    if {![regexp {_1$} $cell]} continue
    if {$cap >= $long_cap_ff || $length >= $long_length_um} { lappend unit $item }
}
set crossing_unit [llength [lsearch -all -index 7 -exact $unit 1]]
puts [format "\nunit drivers on nets of %.0f fF or %.0f um and more: %d, %d of them across an SRAM row" \
    $long_cap_ff $long_length_um [llength $unit] $crossing_unit]
foreach item [lrange $unit 0 [expr {$count - 1}]] {
    line {*}$item
}

# TIMING
# Setup at the slow corner by path group, hold at the fast corner.
proc worst {delay corner args} {
    set ends [find_timing_paths -path_delay $delay -corner [sta::find_corner $corner] \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return "none" }
    format %.3f [get_property [lindex $ends 0] slack]
}
puts ""
foreach group [concat [lsort [lmap clock [all_clocks] {get_full_name $clock}]] asynchronous] {
    puts "worst setup slack in $group at slow: [worst max slow -path_group $group] ns"
}
puts "worst hold slack at fast: [worst min fast] ns"
report_tns -digits 3
report_design_area

# One end's worst path, named by NET_SLEWS_END (a register pin).
if {[info exists ::env(NET_SLEWS_END)] && [llength [get_pins -quiet $::env(NET_SLEWS_END)]]} {
    report_checks -path_delay max -corner slow -to [get_pins $::env(NET_SLEWS_END)] \
        -fields {capacitance slew fanout} -digits 3
}

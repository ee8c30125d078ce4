# LIBRARY
# Every cell but the spare logic types is barred. The mapper will not start without a buffer,
# so where the spare list has none the smallest is left free for it alone: nothing here asks
# for buffers, and the calling script refuses a netlist that holds one.
read_liberty $::env(REMAP_LIBERTY)
set spares $::env(REMAP_CELLS)
set barred {}
set buffers {}
set spare_buffer 0
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $spares} { lappend barred $name }
    if {[get_property $cell is_buffer] && ![get_property $cell dont_use]} {
        lappend buffers [list $name [get_property $cell area]]
        if {$name in $spares} { set spare_buffer 1 }
    }
}
if {!$spare_buffer} {
    set smallest [lindex [lsort -real -index 1 $buffers] 0 0]
    set barred [lsearch -all -inline -not -exact $barred $smallest]
    puts "remap: $smallest left free for the mapper alone"
}
set_dont_use $barred
set_port_buffer -none
set_thread_count 1

# CONE
read_rtl -top $::env(REMAP_TOP) $::env(REMAP_SOURCE)

# MAPPING
# Without timing the cone is built for area. With the base layout's arrivals and required
# times it is built to meet them, so that late sources pass few gates.
if {[info exists ::env(REMAP_SDC)]} {
    read_sdc $::env(REMAP_SDC)
    synthesize -effort high
} else {
    synthesize -goal area -effort high
}
write_netlist -flat -noattr $::env(REMAP_NETLIST)
report_cell_usage

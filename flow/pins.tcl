# PINS
# Ports are spread evenly along a stretch of one edge, in the order given.
proc spread_pins {ports edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    set count [llength $ports]
    set index 0
    foreach port $ports {
        set share [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
        switch $edge {
            north { set layer Metal2; set location [list [expr {$share * $width}] $height] }
            south { set layer Metal2; set location [list [expr {$share * $width}] 0] }
            east  { set layer Metal3; set location [list $width [expr {$share * $height}]] }
            west  { set layer Metal3; set location [list 0 [expr {$share * $height}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
proc ports_named {args} {
    set names {}
    foreach pattern $args {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $names
}

# PIPE on the north edge, over the link logic
spread_pins [ports_named {pipe_rx_data[*]} {pipe_rx_datak[*]} pipe_rx_valid pipe_link_up pipe_clk pipe_rst_n \
    pipe_link_recover {pipe_tx_datak[*]} {pipe_tx_data[*]}] north 0.25 0.75

# samples on the south edge, under the centre and east end of the south band
spread_pins [ports_named sample_clk sample_rst_n sample_valid {sample_data[*]}] south 0.45 0.90

# controller port on the upper half of the east edge, trigger out on the lower half
spread_pins [ports_named ctrl_tx_valid {ctrl_tx_data[*]} ctrl_tx_last {ctrl_tx_keep[*]} ctrl_tx_ready \
    ctrl_rx_valid {ctrl_rx_data[*]} ctrl_rx_last {ctrl_rx_keep[*]} ctrl_rx_error ctrl_rx_ready] east 0.55 0.95
spread_pins [ports_named trig_out] east 0.20 0.30

# scan on the west edge: sample-clock chains low, link-clock chains high
set west_ports {}
foreach chain {0 1 2 3} {
    lappend west_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west_ports scan_en scan_mode
foreach chain {4 5 6 7} {
    lappend west_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $west_ports west 0.15 0.85

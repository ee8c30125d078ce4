# NAMES
# Names read from the netlist carry brackets bare, and the database escapes those that are not
# bus bits.
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

proc driver_strength {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {_(\d+)$} [[[$iterm getInst] getMaster] getName] -> size]} {
            return $size
        }
    }
    return 0
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# SPARES
proc is_tie {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Free: every data input on a tie cell's net and no output read. A flop's clock, reset and
# scan pins are its pool's and do not count.
proc is_free {inst} {
    set flop [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
            if {$flop && $pin in {CLK RESET_B SCE SCD}} continue
            if {![is_tie [$iterm getNet]]} { return 0 }
        } elseif {!$flop && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
            return 0
        }
    }
    return 1
}


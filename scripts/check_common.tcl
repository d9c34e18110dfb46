# Calabar-ORS check helpers

source [file dirname [info script]]/../flow/scripts/settings.tcl

set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]
file mkdir $checks_dir

# Stop with a failure when the input can't be judged.
proc give_up {check reason} {
    global checks_dir
    set out [open $checks_dir/$check.rpt w]
    puts $out "FAIL $check: $reason"
    close $out
    puts "FAIL $check: $reason"
    exit 1
}

# Print the verdict, write the report and leave with the matching status.
proc finish {check passed figure details} {
    global checks_dir
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    set out [open $checks_dir/$check.rpt w]
    puts $out "$verdict $check: $figure"
    puts $out ""
    foreach line $details { puts $out $line }
    close $out
    puts "$verdict $check: $figure"
    puts "report in $checks_dir/$check.rpt"
    exit [expr {$passed ? 0 : 1}]
}

# Read CHECK_INPUT, a database or a DEF over the kit's abstracts.
proc read_input {check} {
    set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : ""}]
    if {$input eq "" || ![file exists $input]} {
        give_up $check "no input file '$input'"
    }
    puts "$check: reading $input"
    if {[string match *.odb $input]} {
        if {[catch {read_db $input} message]} { give_up $check $message }
    } elseif {[string match *.def $input]} {
        read_abstracts
        if {[catch {read_def $input} message]} { give_up $check $message }
    } else {
        give_up $check "unknown input type '$input'"
    }
    if {[ord::get_db_block] eq "NULL"} { give_up $check "no block in $input" }
    return $input
}

# Return 1 if any net of the block carries routed wires.
proc block_is_routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

# Load parasitics and return where they came from.
# A routed database is timed only from the SPEF that check_parasitics.tcl
# extracted, because a placement estimate would ignore the real wires.
proc load_parasitics {check} {
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
    if {[block_is_routed]} {
        if {$spef eq "" || ![file exists $spef]} {
            give_up $check "the database is routed and no extracted SPEF was found ('$spef')"
        }
        if {[catch {read_spef $spef} message]} { give_up $check $message }
        return "extracted parasitics ($spef)"
    }
    estimate_parasitics -placement
    return "placement estimate (not routed)"
}

# Trace one clock from its port through buffers, inverters, gates and muxes.
# Returns a dict of the tree's nets, its pin names, and its sinks (clock
# pins of registers and macros) with the net that feeds each.
proc clock_network {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
    set nets [list [$bterm getNet]]
    set seen [dict create [[$bterm getNet] getName] 1]
    set sinks {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            set gate [string match ICG* [$master getName]]
            if {[$master isBlock]} {
                lappend sinks [list [$iterm getName] [$net getName] macro]
                continue
            }
            if {[$master isSequential] && !$gate} {
                if {$pin eq "CLK"} {
                    lappend sinks [list [$iterm getName] [$net getName] register]
                }
                continue
            }
            if {$gate && $pin ne "CLK"} continue
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {![$output isOutputSignal] || $next eq "NULL"} continue
                if {[dict exists $seen [$next getName]]} continue
                dict set seen [$next getName] 1
                lappend nets $next
            }
        }
    }
    set pins [list $port]
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend pins [$iterm getName] }
        }
    }
    return [dict create nets $nets pins $pins sinks $sinks]
}

# Return the STA pin or port of a name from the tree.
proc sta_pin {name} {
    if {[string first / $name] < 0} { return [get_ports $name] }
    return [get_pins $name]
}

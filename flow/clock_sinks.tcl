# Clock sinks and their arrivals, for the clock stage and its report

# Nominal arrival (ns) of the rising clock edge at a pin, for each clock and
# corner: midway between the early and the late derated arrival
proc rise_arrivals {pin} {
    get_property $pin arrival_max_rise
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} {
                dict lappend found $clock,$corner [expr {[$path arrival] * 1e9}]
            }
        }
        $paths finish
    }
    set result {}
    dict for {key values} $found {
        lassign [split $key ,] clock corner
        dict set result $clock $corner \
            [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
    return $result
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# An early macro's clock pin and the latches on its read data, as
# instance/pin names
proc early_sinks {macro} {
    global early_clock_pin
    set inst [[ord::get_db_block] findInst $macro.u_sram]
    if {$inst eq "NULL"} {
        error "no macro $macro.u_sram"
    }
    lassign $early_clock_pin clock_pin data_pins
    set latches {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [string match $data_pins [[$iterm getMTerm] getName]]} {
            lappend queue [$iterm getNet]
        }
    }
    # Through the read-data buffers at the macro edge and any repair buffers
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            set master [$load_inst getMaster]
            if {[$master findMTerm GATE_N] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
                lappend latches [$load_inst getName]/GATE_N
            } elseif {[string match *__buf_* [$master getName]]} {
                set output [[$load_inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return [list [$inst getName]/$clock_pin $latches]
}

# Clock pins of the registers that take a macro's read data, through any
# logic between them
proc capture_pins {macro} {
    global early_clock_pin
    set block [ord::get_db_block]
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [[sta::sta_to_db_inst $cell] getName] 1
    }
    set inst [$block findInst $macro.u_sram]
    if {$inst eq "NULL"} {
        error "no macro $macro.u_sram"
    }
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [string match [lindex $early_clock_pin 1] [[$iterm getMTerm] getName]]} {
            lappend queue [$iterm getNet]
        }
    }
    set visited {}
    set captures {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            if {[[$load_inst getMaster] isBlock]} {
                continue
            }
            if {[dict exists $registers [$load_inst getName]]} {
                set clock_pin [expr {[[$load_inst getMaster] findMTerm GATE_N] ne "NULL" ? "GATE_N" : "CLK"}]
                dict set captures [$load_inst getName]/$clock_pin 1
                continue
            }
            foreach output [$load_inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict keys $captures]
}

# STA pin of an instance/pin name as odb spells it
proc sta_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no pin $name"
    }
    return $pin
}

# odb spelling of an STA pin
proc pin_name {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Length and polarity of each scan chain, traced in the database

proc fail {message} {
    puts "SCAN CHAINS FAIL: $message"
    exit 1
}

foreach name {ODB CHAINS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(ODB)]} {
    fail "no database $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Scan inputs and scan outputs of a net, seen through buffers and inverters.
# Each entry is {kind object inverted}.
proc scan_loads {net inverted} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop $inst $inverted]
        } elseif {[regexp {__(buf|bufbuf|clkbuf|dlygate[a-z0-9]*|dlymetal[a-z0-9]*|clkdlybuf[a-z0-9]*)_[0-9]+$} $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
        } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend loads [list port $bterm $inverted]
        }
    }
    return $loads
}

# Each chain from scan_in[n] through SCD and Q to scan_out[n]
set handle [open $::env(CHAINS) w]
set chains 0
set total 0
for {set chain 0} {[set input [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set net [$input getNet]
    set inverted 0
    set length 0
    set visited [dict create]
    while {1} {
        if {$net eq "NULL"} {
            fail "chain $chain is open after $length flops"
        }
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            fail "chain $chain has [llength $loads] scan loads after $length flops"
        }
        lassign [lindex $loads 0] kind object inverted
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on [$object getName]"
            }
            break
        }
        if {[dict exists $visited [$object getName]]} {
            fail "chain $chain closes a loop at [$object getName]"
        }
        # A falling-edge flop would add no cycle between rising-edge ones
        if {![regexp {__s[a-z]*df[a-z]*p_[0-9]+$} [[$object getMaster] getName]]} {
            fail "chain $chain passes [$object getName], a [[$object getMaster] getName]"
        }
        dict set visited [$object getName] 1
        incr length
        set net [[$object findITerm Q] getNet]
    }
    puts [format "chain %2d: %4d flops%s" $chain $length [expr {$inverted ? ", inverted" : ""}]]
    puts $handle "$chain $length $inverted"
    incr chains
    incr total $length
}
close $handle

# Every scan flop lies on a chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
puts "chains: $chains, $total flops on them, $scan_flops scan flops in the database"
if {$chains == 0} {
    fail "no scan_in ports"
}
if {$total != $scan_flops} {
    fail "[expr {$scan_flops - $total}] scan flops are on no chain"
}
puts "SCAN CHAINS PASS"

# Scan chains in placement order, each inside one clock domain

set block [ord::get_db_block]
set row_height [expr {40 * [$block getDefUnits]}]

# Domain of a clock net: back through clock gates and buffers to a root mux
proc clock_domain {net} {
    global scan_domains
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        foreach {domain root} $scan_domains {
            if {[string match "$root.*" [$inst getName]]} {
                return $domain
            }
        }
        set net [[$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    error "scan: no root clock mux behind [$net getName]"
}

# Flops by domain. A synchronizer's second stage always follows its first,
# so that no chain ends on a first stage and its output feeds nothing else.
set total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        set domain [clock_domain [[$inst findITerm CLK] getNet]]
        incr total
        set unit($inst) [list $inst]
        lappend members($domain) $inst
    }
}
foreach domain [array names members] {
    foreach inst $members($domain) {
        if {[regsub {\.meta(\\?\[|\$|$)} [$inst getName] {.sync\1} name] && [set second [$block findInst $name]] ne "NULL"} {
            lappend unit($inst) $second
            unset unit($second)
        }
    }
}

# Chains per domain in proportion to its flops, one at least
set assigned 0
foreach {domain root} $scan_domains {
    set chains($domain) [expr {max(1, round(double($scan_chains) * [llength $members($domain)] / $total))}]
    incr assigned $chains($domain)
}
incr chains(core) [expr {$scan_chains - $assigned}]

set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach {domain root} $scan_domains {
    set units {}
    foreach inst $members($domain) {
        if {[info exists unit($inst)]} {
            lassign [$inst getLocation] x y
            lappend units [list $y $x $unit($inst)]
        }
    }
    set units [lsort -integer -index 0 $units]
    set length [expr {int(ceil(double([llength $units]) / $chains($domain)))}]

    # One horizontal band of flops a chain, in serpentine rows of 40 um
    for {set band 0} {$band < $chains($domain)} {incr band} {
        set ordered {}
        foreach entry [lrange $units [expr {$band * $length}] [expr {($band + 1) * $length - 1}]] {
            lassign $entry y x flops
            set row [expr {$y / $row_height}]
            lappend ordered [list $row [expr {$row % 2 ? -$x : $x}] $flops]
        }
        set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

        # Stitch
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach entry $ordered {
            foreach inst [lindex $entry 2] {
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $scan_enable
                if {[[$inst findITerm Q] getNet] eq "NULL"} {
                    [$inst findITerm Q] connect [odb::dbNet_create $block "[$inst getName]_scan"]
                }
                set previous [[$inst findITerm Q] getNet]
            }
        }
        set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
        foreach iterm [$output getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            # The synthesized tie buffer goes with its input net if nothing else uses it
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            if {[llength [$input getITerms]] == 1} {
                set tie [[lindex [$input getITerms] 0] getInst]
                odb::dbInst_destroy $tie
            }
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $output
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        puts "scan: chain $chain in $domain, [llength $ordered] units"
        incr chain
    }
}
global_connect

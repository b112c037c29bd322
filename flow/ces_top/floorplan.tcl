# ces_top floorplan, west to east along the data flow

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Area of the scan-mapped cells and of the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set scan_master [[ord::get_db] findMaster [regsub {__(df)} [$master getName] {__s\1}]]
    if {[regexp {__df} [$master getName]] && $scan_master ne "NULL"} {
        set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Taps take one site in every 2 x tap_distance of each row
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {double([$tap_master getWidth]) / $dbu / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

# Outline 1.4 times as wide as tall, with the core on the row and site grid
lassign $core_margin margin_x margin_y
set row_height 2.72
set site_width 0.46
set linear [expr {2.0 * $aspect_ratio * $margin_y - 2.0 * $margin_x}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $aspect_ratio * $core_area)) / (2.0 * $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {$aspect_ratio * ($core_height + 2.0 * $margin_y) - 2.0 * $margin_x}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set starting_utilization [expr {100.0 * ($cell_area + $macro_area * (1.0 - $tap_share) + $tap_share * $core_width * $core_height) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $starting_utilization]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# Macros by master and instance name
proc find_macro {name} {
    global sram_masters
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0
            && [regexp "(^|\\.)$name\\.u_sram\$" [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro $name"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# A macro's top edge sits 0.8 um above a multiple of 6.9 um, which routes
# clean past the macros' port 1 pins; x is on the site grid. The south row
# and the state column move up to the next such edge and the north row down,
# so the spacing asked for is kept.
proc place_sram {inst x y orientation {snap up}} {
    lassign [macro_size $inst] width height
    set x [expr {ceil($x / 0.46) * 0.46}]
    if {$snap eq "up"} {
        set top [expr {ceil(($y + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    } else {
        set top [expr {floor(($y + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    }
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [list $x $y [expr {$x + $width}] $top]
}

# Jitter buffers in two rows along the south and north core edges, so that the
# playout logic between them has the whole centre band and its nets leave it
# on every side. The south row is R0 and the north row MX: port 1 edges (read
# data, port 1 clock) face the centre band, and port 0 edges (write data) face
# the core edge across a routing strip fed from the west band and the gap
# between the columns.
lassign [macro_size [find_macro jb0]] jb_width jb_height
lassign [macro_size [find_macro pts]] column_width column_macro_height
set south_row [expr {$core_bottom + $macro_row_clearance}]
set north_row [expr {$core_top - $macro_row_clearance - $jb_height}]
set jb_left [expr {$core_left + $west_band}]
set jb_second [expr {$jb_left + $jb_width + $jitter_buffer_channel}]
set box(jb0) [place_sram [find_macro jb0] $jb_left $south_row R0]
set box(jb1) [place_sram [find_macro jb1] $jb_second $south_row R0]
set box(jb2) [place_sram [find_macro jb2] $jb_left $north_row MX down]
set box(jb3) [place_sram [find_macro jb3] $jb_second $north_row MX down]

# The pending-timestamp macro closes the south row, east of jb1; it is read
# into one register stage only, so it may sit apart from the engine
set box(pts) [place_sram [find_macro pts] [expr {[lindex $box(jb1) 2] + $macro_spacing}] $south_row R0]

# State macros as a pair in the centre east, st_a (R0) under st_b (MX), with
# their port 1 edges facing each other across the engine's read stage. The
# pair is centred on the core and kept clear of pts.
set column_left [expr {$core_right - $east_band - $column_width}]
set pair_height [expr {2.0 * $column_macro_height + $state_port1_gap}]
set pair_bottom [expr {$core_bottom + ($core_height - $pair_height) / 2.0}]
if {$column_left < [lindex $box(pts) 2] + $macro_spacing} {
    set pair_bottom [expr {max($pair_bottom, [lindex $box(pts) 3] + $macro_spacing)}]
}
if {[lindex $box(pts) 2] > $core_right - $east_band} {
    error "floorplan: the south row runs into the east band"
}
set box(st_a) [place_sram [find_macro st_a] $column_left $pair_bottom R0]
set box(st_b) [place_sram [find_macro st_b] $column_left \
    [expr {[lindex $box(st_a) 3] + $state_port1_gap}] MX]
if {[lindex $box(st_b) 3] > $core_top - $macro_row_clearance} {
    error "floorplan: the state pair reaches the north edge"
}

# Soft blockages keep the placer from packing the channels between macros
# and the routing strips under the rows, whose mouths otherwise overflow in
# global routing. Narrow channels are covered whole, the engine's read stage
# between st_a and st_b only at its open ends.
set mouth 20.0
proc soft_blockage {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}
foreach {left right} {jb0 jb1 jb2 jb3 jb1 pts} {
    soft_blockage [lindex $box($left) 2] [lindex $box($left) 1] [lindex $box($right) 0] [lindex $box($left) 3]
}
soft_blockage [lindex $box(jb0) 0] $core_bottom [lindex $box(pts) 2] [lindex $box(jb0) 1]
soft_blockage [lindex $box(jb2) 0] [lindex $box(jb2) 3] [lindex $box(jb3) 2] $core_top
soft_blockage [lindex $box(st_a) 0] [lindex $box(pts) 3] [lindex $box(pts) 2] [lindex $box(st_a) 1]
foreach x [list [lindex $box(st_a) 0] [expr {[lindex $box(st_a) 2] - $mouth}]] {
    soft_blockage $x [lindex $box(st_a) 3] [expr {$x + $mouth}] [lindex $box(st_b) 1]
}

# Pins by edge. The rows along the north and south edges leave those edges
# pins the spans west of them, above and below the west band, where the AHB
# slave has the open band to reach the core side of its crossing. The clock
# inputs are fixed first: hclk in the middle of its span,
# tdm_ref in the middle of the east edge, and core_clk in the gap between jb0
# and jb1, below the middle of the core-clock region.
proc fixed_pin {name layer x y} {
    if {$layer eq "met2"} {
        set x [expr {floor($x / 0.46) * 0.46 + 0.23}]
        set size {0.28 2.0}
    } else {
        set y [expr {floor($y / 0.68) * 0.68 + 0.34}]
        set size {2.0 0.3}
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary
}
set north_span [list 0 [expr {[lindex $box(jb2) 0] - $macro_edge_clearance}]]
set south_span [list 0 [expr {[lindex $box(jb0) 0] - $macro_edge_clearance}]]
fixed_pin hclk $vertical_pin_layer [expr {([lindex $north_span 0] + [lindex $north_span 1]) / 2.0}] $die_height
fixed_pin tdm_ref $horizontal_pin_layer $die_width [expr {$die_height / 2.0}]
fixed_pin core_clk $vertical_pin_layer [expr {([lindex $box(jb0) 2] + [lindex $box(jb1) 0]) / 2.0}] 0

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}
set pin_side(left) {gem_* pon_*}
set pin_side(top) {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp hresetn}
set pin_side(right) {trib_* tdm_rst_n}
set pin_side(bottom) {irq scan_* test_mode core_rst_n}
set pin_span(left) *
set pin_span(top) [join $north_span -]
set pin_span(right) *
set pin_span(bottom) [join $south_span -]
foreach side {left top right bottom} {
    set_io_pin_constraint -region $side:$pin_span($side) -pin_names [ports_matching $pin_side($side)]
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2

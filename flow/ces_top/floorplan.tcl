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
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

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
# clean past the macros' port 1 pins; x is on the site grid. Both only move
# the macro up or right, so the spacing asked for is kept.
proc place_sram {inst x y orientation} {
    lassign [macro_size $inst] width height
    set x [expr {ceil($x / 0.46) * 0.46}]
    set top [expr {ceil(($y + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    set y [expr {$top - $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [list $x $y [expr {$x + $width}] $top]
}

# Jitter buffers, two rows in the centre west. The lower row is R0 and the upper
# row MX, so that both rows' port 1 edges (read data and port 1 clock on the
# north edge of the macro) face the inner channel where playout reads happen.
lassign [macro_size [find_macro jb0]] jb_width jb_height
lassign [macro_size [find_macro pts]] column_width column_macro_height

# The west and east bands shrink alike when the core is too narrow for them
set spare [expr {$core_width - 2.0 * $jb_width - $jitter_buffer_channel - $column_width - $macro_spacing - 1.0}]
if {$west_band + $east_band > $spare} {
    set scale [expr {$spare / ($west_band + $east_band)}]
    set west_band [expr {$west_band * $scale}]
    set east_band [expr {$east_band * $scale}]
}
puts [format "floorplan: west band %.1f um, east band %.1f um" $west_band $east_band]
set jb_left [expr {$core_left + $west_band}]
set jb_block_height [expr {2.0 * $jb_height + $jitter_buffer_inner_channel}]
set jb_bottom [expr {$core_bottom + ($core_height - $jb_block_height) / 2.0}]
set jb_upper [expr {$jb_bottom + $jb_height + $jitter_buffer_inner_channel}]
set jb_second [expr {$jb_left + $jb_width + $jitter_buffer_channel}]
set box(jb0) [place_sram [find_macro jb0] $jb_left $jb_bottom R0]
set box(jb1) [place_sram [find_macro jb1] $jb_second $jb_bottom R0]
set box(jb2) [place_sram [find_macro jb2] $jb_left $jb_upper MX]
set box(jb3) [place_sram [find_macro jb3] $jb_second $jb_upper MX]

# State and pending macros, a column in the centre east: pts at the bottom,
# then st_a (R0) and st_b (MX) with their port 1 edges facing each other
# across the engine's read stage
set column_left [expr {$core_right - $east_band - $column_width}]
set column_height [expr {3.0 * $column_macro_height + $macro_spacing + $state_port1_gap}]
set column_bottom [expr {$core_bottom + ($core_height - $column_height) / 2.0}]
set gap [expr {$column_left - [lindex $box(jb3) 2]}]
if {$gap < $macro_spacing} {
    error "floorplan: only $gap um between the jitter buffers and the state column"
}
set box(pts) [place_sram [find_macro pts] $column_left $column_bottom R0]
set box(st_a) [place_sram [find_macro st_a] $column_left \
    [expr {[lindex $box(pts) 3] + $macro_spacing}] R0]
set box(st_b) [place_sram [find_macro st_b] $column_left \
    [expr {[lindex $box(st_a) 3] + $state_port1_gap}] MX]

# Soft blockages keep the placer from packing the channels between macros,
# whose mouths otherwise overflow in global routing. Narrow channels are
# covered whole, wide ones only at their open ends.
set mouth 20.0
proc soft_blockage {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}
foreach {left right} {jb0 jb1 jb2 jb3} {
    soft_blockage [lindex $box($left) 2] [lindex $box($left) 1] [lindex $box($right) 0] [lindex $box($left) 3]
}
foreach {lower upper} {jb0 jb2 jb1 jb3} {
    set x1 [lindex $box($lower) 0]
    set x2 [lindex $box($lower) 2]
    set y1 [lindex $box($lower) 3]
    set y2 [lindex $box($upper) 1]
    if {$lower eq "jb0"} {
        soft_blockage $x1 $y1 [expr {$x1 + $mouth}] $y2
    } else {
        soft_blockage [expr {$x2 - $mouth}] $y1 $x2 $y2
    }
}
soft_blockage [lindex $box(pts) 0] [lindex $box(pts) 3] [lindex $box(pts) 2] [lindex $box(st_a) 1]
foreach x [list [lindex $box(st_a) 0] [expr {[lindex $box(st_a) 2] - $mouth}]] {
    soft_blockage $x [lindex $box(st_a) 3] [expr {$x + $mouth}] [lindex $box(st_b) 1]
}

# Pins by edge. The clock inputs are fixed first: hclk in the middle of the
# north edge, tdm_ref in the middle of the east edge, and core_clk on the south
# edge below the middle of the core-clock region (west band to state column).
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
fixed_pin hclk $vertical_pin_layer [expr {$die_width / 2.0}] $die_height
fixed_pin tdm_ref $horizontal_pin_layer $die_width [expr {$die_height / 2.0}]
fixed_pin core_clk $vertical_pin_layer [expr {($core_left + [lindex $box(st_a) 2]) / 2.0}] 0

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
foreach side {left top right bottom} {
    set_io_pin_constraint -region $side:* -pin_names [ports_matching $pin_side($side)]
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2

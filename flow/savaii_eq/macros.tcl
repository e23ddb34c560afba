source flow/lib.tcl

lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
lassign [site_size] site_width row_height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# south band, pins up
# EST leaves a gap east of the CORE_CLK pad for the clock
set cap [find_macro *u_cap.u_mem]
set est [find_macro *u_est.u_mem]
lassign [macro_size $cap] cap_width band_height
set cap_x [snap_up [expr {$core_x0 + $::env(RX_STRIP)}] $site_width]
place_fixed $cap $cap_x $core_y0 MX
set clock_x [pad_center_x u_pad_core_clk]
set est_x [snap_up [expr {max($cap_x + $cap_width, $clock_x) + $::env(CLOCK_GAP)}] $site_width]
place_fixed $est $est_x $core_y0 MX

# partition
set partition [find_instance_of eq_mf]
lassign [macro_size $partition] partition_width partition_height
set partition_x $cap_x
set partition_y [snap_up [expr {$core_y0 + $band_height + $::env(SOUTH_CHANNEL)}] $row_height]
if {$partition_y + $partition_height > $core_y1} {
  error "the partition does not fit between the south band and the core's north edge"
}
place_fixed $partition $partition_x $partition_y R0

# feedback macros
# the east region is narrower than a macro is long, so these are rotated: R90
# puts the pins east and R270 west
set fb_names {u_fb0 u_fb1 u_fb2}
lassign [macro_size [find_macro *u_fb0.u_mem]] fb_length fb_width
set east_x [expr {$partition_x + $partition_width + $::env(PARTITION_CHANNEL)}]
set free [expr {$core_x1 - $east_x - 3 * $fb_width - $::env(BACK_GAP)}]
set dfe_channel [snap_down [expr {$free - $::env(OUTPUT_STRIP)}] $site_width]
if {$dfe_channel < $::env(DFE_CHANNEL_MIN)} {
  error "the east region is too narrow for the feedback macros and the DFE channel"
}
set fb_y $partition_y
set x [snap_up $east_x $site_width]
foreach name $fb_names orient {R90 R270 R90} step [list [expr {$fb_width + $dfe_channel}] [expr {$fb_width + $::env(BACK_GAP)}] 0] {
  place_fixed [find_macro *${name}.u_mem] $x $fb_y $orient
  puts [format "macro %s at %.2f %.2f %s" $name $x $fb_y $orient]
  set x [snap_up [expr {$x + $step}] $site_width]
}

# strip west of FB0
# the placer filled the strip between the partition and FB0 with the register
# ring, receive and equalizer cells (1,251 cells after global placement in
# run 20, despite the equalizer's fence), whose nets then crossed FB0, over
# which no layer has capacity. No cell stands there beside the macro.
set fb0 [[find_macro *u_fb0.u_mem] getBBox]
set partition_box [$partition getBBox]
odb::dbBlockage_create $block [$partition_box xMax] [$fb0 yMin] [$fb0 xMin] [$fb0 yMax]

# process monitor keep-out
set keep_out [expr {round($::env(KEEP_OUT) * $dbu)}]
set ux [expr {round($core_x1 * $dbu)}]
set uy [expr {round($core_y1 * $dbu)}]
odb::dbBlockage_create $block [expr {$ux - $keep_out}] [expr {$uy - $keep_out}] $ux $uy
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {$ux - $keep_out}] [expr {$uy - $keep_out}] $ux $uy
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMax] > $ux - $keep_out && [$box yMax] > $uy - $keep_out} {
    error "[$inst getName] reaches into the keep-out"
  }
}

source flow/savaii_eq/fences.tcl

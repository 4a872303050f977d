# Engine floorplan

set block [ord::get_db_block]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Sort the macros into stages
# Stage and bank numbers come from the instance names, the role from the master.
set stages [dict create]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![regexp -nocase {stage\D*(\d+)} [$inst getName] -> stage]} {
    error "floorplan: no stage in macro name [$inst getName]"
  }
  dict lappend stages $stage [$inst getName]
}
set stage_keys [lsort -integer [dict keys $stages]]
if {[llength $stage_keys] != 3} {
  error "floorplan: expected three stages of macros, found $stage_keys"
}

# Size the core
# The free area holds the routed cell area and the spares at the target
# utilization. Heights snap to 2.16 um so that rows and the macros' M4 pins
# both sit on their grids, so the height is snapped first and the width
# takes the area on the 0.216 um grid. Where that is too narrow for the
# macro row, the core grows wider.
set spare_clusters [expr {[llength $spare_regions] / 2 + [lindex $spare_grid 0] * [lindex $spare_grid 1] + 2}]
set spare_area [expr {$spare_clusters * [spare_cluster_area]}]
set outline_cell_area [expr {$routed_cell_area + $spare_area}]
puts [format "floorplan: %d spare clusters, %.1f um2" $spare_clusters $spare_area]
set bank_width [microns [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set directory_width [microns [[[ord::get_db] findMaster fakeram7_256x32] getWidth]]
set group_width [expr {2 * $bank_width + $directory_width + $bank_channel + $directory_channel}]
set row_width [expr {$west_strip + $east_strip + 3 * $group_width + 2 * $group_gap_min}]
set free_area [expr {$outline_cell_area / $target_utilization}]
set core_area [expr {$free_area + $macro_area}]
set core_height [snap [expr {sqrt($core_area / $aspect_ratio)}] 2.16]
set core_width [expr {max([snap [expr {$core_area / $core_height}] 0.216], [snap [expr {$row_width + 0.108}] 0.216])}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: scan netlist %.0f um2, outline cells %.0f um2, macros %.0f um2, row %.2f um, core %.2f x %.2f um (%.2f:1)" \
  $cell_area $outline_cell_area $macro_area $row_width $core_width $core_height [expr {$core_width / $core_height}]]

# Cede the north band in the second revision
# The band holds a share of the base core's free area, over the core's width
# (Hash join engine plan, section Outline). Pins are placed from the base
# outline: west, south and east pins keep their coordinates, and the north
# pins keep their x positions on the lower north edge.
set base_die_height $die_height
if {$::env(REV) eq "r2"} {
  set r2_band [expr {round(100 * $r2_free_share * ($core_width * $core_height - $macro_area) / $core_width) / 100.0}]
  set core_height [expr {$core_height - $r2_band}]
  set die_height [expr {$die_height - $r2_band}]
  puts [format "floorplan: r2 cedes %.2f um, core %.3f x %.2f um, die %.3f x %.2f um" \
    $r2_band $core_width $core_height $die_width $die_height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the macro row
# Each stage is a group from west to east: bank 0 mirrored with its pins east,
# the wide channel, the directory facing it, the narrow channel and bank 1
# with its pins facing the directory's back.
set group_gap [expr {($core_width - $west_strip - $east_strip - 3 * $group_width) / 2}]
if {$group_gap < 0} {
  error "floorplan: core too narrow for the macro row ($group_gap um short)"
}
set group_x {}
foreach stage $stage_keys {
  set x0 [expr {$core_margin + $west_strip + [llength $group_x] * ($group_width + $group_gap)}]
  lappend group_x $x0
  set banks {}
  foreach name [lsort -dictionary [dict get $stages $stage]] {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
      set directory $name
    } else {
      lappend banks $name
    }
  }
  if {[llength $banks] != 2 || ![info exists directory]} {
    error "floorplan: stage $stage needs one directory and two banks"
  }
  set directory_x [expr {$x0 + $bank_width + $bank_channel}]
  set bank1_x [expr {$directory_x + $directory_width + $directory_channel}]
  place_macro -macro_name [lindex $banks 0] -location [list [snap $x0 0.054] $core_margin] -orientation MY
  place_macro -macro_name $directory -location [list [snap $directory_x 0.054] $core_margin] -orientation R0
  place_macro -macro_name [lindex $banks 1] -location [list [snap $bank1_x 0.054] $core_margin] -orientation R0
  unset directory
}

# Guide the macro-facing logic into the channels
# Each channel is a region that holds the logic within reach of its macro
# pins: the fan-in of the address and enable pins, the fan-out of the read
# data, and the registers named in the setup. The global placer keeps other
# cells out of a region, and the place stage removes the regions before
# legalization.
proc stops_cone {inst} {
  regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]
}

proc channel_cone {start forward stage members} {
  global channel_flops mask_flops
  set frontier $start
  while {[llength $frontier]} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
        set inst [$other getInst]
        set name [$inst getName]
        if {[dict exists $members $name] || [[$inst getMaster] isBlock]} continue
        if {[stops_cone $inst]} {
          set patterns [concat [lmap pattern $channel_flops { set _ "stage$stage.$pattern" }] $mask_flops]
          foreach pattern $patterns {
            if {[string match $pattern $name]} {
              dict set members $name $inst
              break
            }
          }
          continue
        }
        dict set members $name $inst
        foreach pin [$inst getITerms] {
          if {$forward ? [$pin isOutputSignal] : [$pin isInputSignal]} {
            lappend next $pin
          }
        }
      }
    }
    set frontier $next
  }
  return $members
}

set halo [ord::microns_to_dbu $macro_halo]
foreach stage $stage_keys {
  set members [dict create]
  set regions {}
  foreach side {1 2} {
    set region [odb::dbRegion_create $block channel${stage}_$side]
    $region setRegionType INCLUSIVE
    lappend regions $region
    lappend groups($stage) [odb::dbGroup_create $region channel${stage}_$side]
  }

  # Bound each channel by the macros on either side
  set row [lsort -integer -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
    [lmap name [dict get $stages $stage] { $block findInst $name }]]
  foreach region $regions west [lrange $row 0 1] east [lrange $row 1 2] {
    set west_box [$west getBBox]
    odb::dbBox_create $region [expr {[$west_box xMax] + $halo}] [$west_box yMin] \
      [expr {[[$east getBBox] xMin] - $halo}] [$west_box yMax]
  }

  # Take the directory first, so C1 stays in the wide channel with its read data
  lassign $row bank0 directory bank1
  foreach macro [list $directory $bank1 $bank0] side {0 1 0} {
    set inputs {}
    set outputs {}
    foreach iterm [$macro getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(addr_in|ce_in|we_in)} $pin]} {
        lappend inputs $iterm
      } elseif {[string match rd_out* $pin]} {
        lappend outputs $iterm
      }
    }
    set before $members
    set members [channel_cone $inputs 0 $stage $members]
    set members [channel_cone $outputs 1 $stage $members]
    set group [lindex $groups($stage) $side]
    foreach name [dict keys $members] {
      if {[dict exists $before $name]} continue
      $group addInst [dict get $members $name]
    }
  }

  # Add the named pipeline registers
  foreach side {1 2} group $groups($stage) {
    foreach pattern [dict get $channel_registers $side] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [string match stage$stage.$pattern [$inst getName]]} {
          $group addInst $inst
        }
      }
    }
  }

  # Report the channel loads
  foreach group $groups($stage) {
    set area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "floorplan: %s holds %d cells, %.0f um2" [$group getName] [llength [$group getInsts]] $area]
  }
}

# Cut rows around the macros and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Pins
proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Spread pins evenly over one stretch of an edge, each on its own track
proc spread_pins {ports side low high} {
  global die_width die_height
  set step [expr {($high - $low) / max([llength $ports], 1)}]
  set index 0
  foreach port $ports {
    set along [expr {0.012 + [snap [expr {$low + ($index + 0.5) * $step - 0.012}] 0.048]}]
    switch $side {
      west  { set layer M4; set location [list 0 $along] }
      east  { set layer M4; set location [list $die_width $along] }
      south { set layer M5; set location [list $along 0] }
      north { set layer M5; set location [list $along $die_height] }
    }
    if {$layer eq "M4"} {
      set size {0.240 0.024}
    } else {
      set size {0.024 0.240}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# West and east links stay below the second revision's band
set side_low [expr {$core_margin + 1.0}]
set side_high [expr {(1.0 - $pin_top_fraction) * $base_die_height - 1.0}]
spread_pins [ports_like probe_*] west $side_low $side_high
spread_pins [ports_like result_*] east $side_low $side_high

# Table load under stages 1 and 2, load_ready next to rst_n and clk at the middle
set middle [expr {$die_width / 2}]
set load_ports [concat [lsearch -all -inline -not [ports_like load_*] load_ready] load_ready]
spread_pins $load_ports south [lindex $group_x 0] [expr {$middle - 1.0}]
spread_pins {rst_n clk} south [expr {$middle - 1.0}] [expr {$middle + 0.5}]
spread_pins [ports_like scan_*] south [lindex $group_x 2] [expr {[lindex $group_x 2] + $group_width}]

# Register interface in the middle of the north edge
set axi_ports [ports_like s_axi_*]
set half [expr {[llength $axi_ports] / 2}]
set axi_ports [concat [lrange $axi_ports 0 [expr {$half - 1}]] axi_clk axi_rst_n [lrange $axi_ports $half end]]
spread_pins $axi_ports north [expr {$middle - 0.2 * $die_width}] [expr {$middle + 0.2 * $die_width}]

# ----------------------------------------------------------------------------
# pdn.tcl  VDD, VDD_EVT and VSS grids of the top level
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

foreach name {VDD VDD_EVT VSS} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
  }
}

# Region cells, and the taps and end caps that fall inside the fence, run on
# VDD_EVT. A rule with -region leaves cells on VDD, so the taps and end caps
# inside the fence are renamed with an EVT_ prefix for the name rule.
set region [$block findRegion evt]
if {$region eq "NULL"} {
  error "pdn: the floorplan has no evt region"
}
set region_taps 0
foreach inst [$block getInsts] {
  if {![string match "TAPCELL*" [[$inst getMaster] getName]] || [string match "EVT_*" [$inst getName]]} continue
  set box [$inst getBBox]
  foreach boundary [$region getBoundaries] {
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
        && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
      $inst rename "EVT_[$inst getName]"
      incr region_taps
    }
  }
}
set evt_pattern {^(u_evt/.*|EVT_.*)$}

# The first rule that matches a pin wins, so the region rule comes first and
# holds through every later global_connect.
add_global_connection -net VDD_EVT -inst_pattern $evt_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set evt_count 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "VDD_EVT"} {
    incr evt_count
  }
}
puts "pdn: $evt_count cells on VDD_EVT, $region_taps of them taps and end caps"

# pdngen takes one rectangle for each voltage domain, so each arm of the L
# gets a domain of its own on the same VDD_EVT net. The strip's domain stops
# at the empty rows below the band, where the two grids would otherwise
# share a rail.
set_voltage_domain -name CORE -power VDD -ground VSS
set evt_domains {}
# Each area also reaches 0.2 um past its outer rows, or the rails on its
# edges lose their vias.
set index 0
set seam [expr {round(0.54 * $dbu)}]
set margin [expr {round(0.2 * $dbu)}]
set region_top 0
foreach boundary [$region getBoundaries] {
  set region_top [expr {max($region_top, [$boundary yMax])}]
}
foreach boundary [$region getBoundaries] {
  set top [$boundary yMax]
  if {$top < $region_top} {
    set top [expr {$top - $seam}]
  }
  if {[$block findRegion "evt_supply$index"] eq "NULL"} {
    set arm [odb::dbRegion_create $block "evt_supply$index"]
    odb::dbBox_create $arm [$boundary xMin] [expr {[$boundary yMin] - $margin}] \
      [$boundary xMax] [expr {$top + $margin}]
  }
  set_voltage_domain -name "EVT$index" -region "evt_supply$index" -power VDD_EVT -ground VSS
  lappend evt_domains "EVT$index"
  incr index
}

# ----------------------------------------------------------------------------
# Mesh geometry
# ----------------------------------------------------------------------------

# VDD or VDD_EVT alternates with VSS on M8 and M9, so that every bump covers
# two straps of its own net. The power strap is centred MESH_SHIFT before
# each bump row and column, the ground strap MESH_SHIFT after it.
lassign $::env(BUMP_ORIGIN) bump_x0 bump_y0
set mesh_pitch $::env(MESH_PITCH)
set mesh_width $::env(MESH_WIDTH)
set mesh_space [expr {$mesh_pitch / 2.0 - $mesh_width}]

# pdngen centres the first strap at -offset from the edge of its domain, so
# the offset is taken to the strap centre. A domain starts with whichever
# net's line comes first inside it. Started with the power strap, the band
# had no M8 for its lowest 9 um.
proc strap_start {origin bump} {
  global mesh_pitch mesh_width
  set first {}
  foreach {net centre} [list POWER [expr {$bump - $::env(MESH_SHIFT)}] GROUND [expr {$bump + $::env(MESH_SHIFT)}]] {
    set offset [expr {fmod($centre - $origin - $mesh_width / 2.0, $mesh_pitch)}]
    if {$offset < 0} { set offset [expr {$offset + $mesh_pitch}] }
    set offset [expr {$offset + $mesh_width / 2.0}]
    if {$first eq "" || $offset < [lindex $first 1]} {
      set first [list $net $offset]
    }
  }
  return [list -starts_with [lindex $first 0] -offset [format %.3f [lindex $first 1]]]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Always-on grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch \
  {*}[strap_start $core_y0 $bump_y0]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch \
  {*}[strap_start $core_x0 $bump_x0]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# VDD_EVT grid
# ----------------------------------------------------------------------------

# One grid for each arm, with the strap offsets taken from the corner of
# its domain so that the straps stay on the bump lattice.
set index 0
foreach boundary [$region getBoundaries] {
  set grid "evt$index"
  set area [lindex [[$block findRegion "evt_supply$index"] getBoundaries] 0]
  set area_x0 [expr {[$area xMin] / double($dbu)}]
  set area_y0 [expr {[$area yMin] / double($dbu)}]
  define_pdn_grid -name $grid -voltage_domains "EVT$index"

  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid $grid -layer M8 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch \
    {*}[strap_start $area_y0 $bump_y0]
  add_pdn_stripe -grid $grid -layer M9 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch \
    {*}[strap_start $area_x0 $bump_x0]

  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  incr index
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Slices are fed through their M6 supply pins from the M7 straps above.
define_pdn_grid -name slices -macro -cells pbm_slice -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAM supply rails on M4 meet the M5 straps of the region grid, in the arm
# that holds each macro. Above and below a macro the grid's halo is the rows'
# halo: pdngen drops the rail vias inside it, and at 2 um the last rows under
# each macro, fed from their ends alone, dropped 106 mV. Beside the pin edge
# the via stacks of a strap 1 um away meet the macro's obstructions
# (PDN-0195), so the sides keep the placement halo.
set sram_halo [list [lindex $::env(MACRO_PLACE_HALO) 0] $::env(MACRO_ROWS_HALO_Y) \
                    [lindex $::env(MACRO_PLACE_HALO) 0] $::env(MACRO_ROWS_HALO_Y)]
set index 0
foreach boundary [$region getBoundaries] {
  set srams {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "u_evt/*" [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
        && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
      lappend srams [$inst getName]
    }
  }
  if {[llength $srams]} {
    define_pdn_grid -name "srams$index" -macro -instances $srams -voltage_domains "EVT$index" \
      -halo $sram_halo
    add_pdn_connect -grid "srams$index" -layers {M4 M5}
  }
  incr index
}

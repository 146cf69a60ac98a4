# ----------------------------------------------------------------------------
# region_supply.tcl  Supply rule names for cells added after the floorplan
# ----------------------------------------------------------------------------

# The grid's supply rules go by instance name: u_evt/* and EVT_* take
# VDD_EVT, every other cell VDD. Buffers of repair and the tree, and fill,
# take names that say nothing of where they stand, so a cell inside the
# fence would be tied to VDD over VDD_EVT rails, and a u_evt/* buffer left
# outside it to VDD_EVT over always-on rails. Each such cell is renamed to
# match its rows before the supplies are connected again.
set block [ord::get_db_block]
set group [$block findGroup evt]
if {$group eq "NULL"} {
  utl::error FLW 980 "region_supply: the block has no evt group"
}
set arms [[$group getRegion] getBoundaries]

# Before legalization the place of a movable cell proves nothing, so only
# the group counts, and for taps and end caps their fixed place. Once cells
# are legal, place counts for all, fill included, and every placed cell must
# end on the supply of its rows.
set by_location [expr {[info exists ::region_supply_final] && $::region_supply_final}]

proc inside_arms {inst arms} {
  set box [$inst getBBox]
  foreach arm $arms {
    if {[$box xMin] >= [$arm xMin] && [$box xMax] <= [$arm xMax]
        && [$box yMin] >= [$arm yMin] && [$box yMax] <= [$arm yMax]} {
      return 1
    }
  }
  return 0
}

# Within global route's repair the router's pin access keeps instance names,
# so names wait for the final stage there (grt_pre.tcl); the supply pin is
# connected below either way.
set keep_names [expr {[info exists ::region_supply_keep_names] && $::region_supply_keep_names}]

set into_region 0
set out_of_region 0
set moved 0
set evt_net [$block findNet VDD_EVT]
set aon_net [$block findNet VDD]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set named_region [regexp {^(u_evt/|EVT_)} $name]
  set grouped [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "evt"}]
  set fixed [expr {[$inst getPlacementStatus] in {LOCKED FIRM COVER}}]
  if {$by_location || $fixed} {
    set in_region [expr {$grouped || [inside_arms $inst $arms]}]
  } else {
    set in_region $grouped
  }
  if {$in_region && !$named_region} {
    if {!$keep_names} { $inst rename "EVT_$name" }
    incr into_region
  } elseif {!$in_region && $named_region} {
    if {!$keep_names} { $inst rename "AON_[string map {/ _} $name]" }
    incr out_of_region
  }

  # global_connect leaves a pin that is already connected where it is
  set iterm [$inst findITerm VDD]
  if {$iterm eq "NULL"} continue
  set supply [expr {$in_region ? $evt_net : $aon_net}]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $supply} {
    $iterm disconnect
    $iterm connect $supply
    incr moved
  }
}
global_connect

set on_evt 0
set wrong 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set evt_supply [expr {[[$iterm getNet] getName] eq "VDD_EVT"}]
  incr on_evt $evt_supply
  if {$by_location && [$inst isPlaced] && ![[$inst getMaster] isBlock] && $evt_supply != [inside_arms $inst $arms]} {
    incr wrong
  }
}
set verb [expr {$keep_names ? {left for the final stage:} : {renamed}}]
utl::info FLW 981 "Region supply names $verb $into_region into the region, $out_of_region out of it; $moved pins moved to the other supply, $on_evt cells on VDD_EVT"
if {$wrong} {
  utl::error FLW 982 "region_supply: $wrong placed cells on the supply of the other rows"
}

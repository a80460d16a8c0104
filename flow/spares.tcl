# Spare cell groups and the revision tie cells, after the first global placement

# The groups are spread so that every register has one within SPARE_RADIUS (doc/plan.rst, Spare cells).
# scripts/spare_sites.py picks the centres from the registers' places, and each group takes the free row
# segment nearest to its centre, clear of taps, end caps, macros and blockages. The groups are locked
# there, and the placement that follows moves the logic around them.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_window [expr {round($::env(SPARE_WINDOW) * $dbu)}]

# group contents: two rows of cells, one above the other, so that a group fits the channels between macros
set spare_rows {
  {TIELOx1 SDFHx1 NAND2xp5 NOR2xp33 NAND3xp33 AOI21xp5 AOI22xp5 XOR2xp5 INVx2 BUFx2}
  {TIEHIx1 SDFHx1 NAND2xp5 NOR2xp33 NOR3xp33 OAI21xp5 OAI22xp5 XNOR2xp5 INVx2 HB1xp67}
}
set spare_masters {}
set spare_width 0
set used {}
foreach cells $spare_rows {
  set masters {}
  set width 0
  foreach cell $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    set kind [string tolower [regsub {x[0-9p]+$} $cell {}]]
    set index [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
    dict set used $kind [expr {$index + 1}]
    lappend masters [list ${kind}_$index $master]
    incr width [$master getWidth]
  }
  lappend spare_masters $masters
  set spare_width [expr {max($spare_width, $width)}]
}
set spare_count [llength [concat {*}$spare_masters]]

# free intervals of each row
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
proc take {y_min y_max x_min x_max} {
  foreach row $::row_boxes {
    lassign $row row_y row_x0 row_x1
    if {$row_y >= $y_max || $row_y + $::row_height <= $y_min || $row_x0 >= $x_max || $row_x1 <= $x_min} {
      continue
    }
    dict lappend ::taken "$row_y $row_x0" [list $x_min $x_max]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![$inst isBlock]} {
    set box [$inst getBBox]
    take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
# The band's density target is no place blockage, and is left out.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# free intervals of a row, from its key
proc free_gaps {row} {
  lassign $row row_y row_x0 row_x1
  set key "$row_y $row_x0"
  set busy [lsort -integer -index 0 [expr {[dict exists $::taken $key] ? [dict get $::taken $key] : {}}]]
  set gaps {}
  set from $row_x0
  foreach interval $busy {
    lassign $interval lo hi
    if {$lo > $from} {
      lappend gaps [list $from $lo]
    }
    set from [expr {max($from, $hi)}]
  }
  if {$from < $row_x1} {
    lappend gaps [list $from $row_x1]
  }
  return $gaps
}

# nearest free start for a group of the given width on a row and the row above it, near (x, y), or an
# empty list
proc free_start {x y width} {
  set best {}
  set best_cost 1e18
  foreach row $::row_boxes {
    lassign $row row_y row_x0 row_x1
    set dy [expr {abs($row_y + $::row_height - $y)}]
    if {$dy > $::spare_window} {
      continue
    }
    set above [lsearch -inline -all -index 0 $::row_boxes [expr {$row_y + $::row_height}]]
    foreach upper $above {
      foreach gap [free_gaps $row] {
        foreach upper_gap [free_gaps $upper] {
          set lo [expr {max([lindex $gap 0], [lindex $upper_gap 0])}]
          set hi [expr {min([lindex $gap 1], [lindex $upper_gap 1])}]
          set lo [expr {$row_x0 + (($lo - $row_x0 + $::site_width - 1) / $::site_width) * $::site_width}]
          if {$hi - $lo < $width} {
            continue
          }
          set start [expr {min(max($x - $width / 2, $lo), $hi - $width)}]
          set start [expr {$row_x0 + (($start - $row_x0) / $::site_width) * $::site_width}]
          set dx [expr {abs($start + $width / 2 - $x)}]
          if {$dx > $::spare_window} {
            continue
          }
          if {$dx + $dy < $best_cost} {
            set best_cost [expr {$dx + $dy}]
            set best [list $start [list $row $upper]]
          }
        }
      }
    }
  }
  return $best
}

# groups
set clock_net [[$block findBTerm clk] getNet]
# The scan enable comes from the net that reaches the other flops, behind the port's buffer, where the
# scan_en tree is built later.
set scan_en_net ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_en_net [[$inst findITerm SE] getNet]
    break
  }
}
set spare_list [open $::env(RESULTS_DIR)/spares.tsv w]
puts $spare_list "group\tx_um\ty_um\tcells"

# group centres from the registers' places
set sites_in [open $::env(RESULTS_DIR)/spare_sites_in.txt w]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $sites_in [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
# A row takes a group if it is a micron longer than the group, for its end caps.
foreach row $row_boxes {
  lassign $row row_y row_x0 row_x1
  set box [format "%.3f %.3f %.3f %.3f" [expr {double($row_x0) / $dbu}] [expr {double($row_y) / $dbu}] \
    [expr {double($row_x1) / $dbu}] [expr {double($row_y + $row_height) / $dbu}]]
  puts $sites_in "row $box"
  if {$row_x1 - $row_x0 >= $spare_width + $dbu} {
    puts $sites_in "site $box"
  }
}
close $sites_in
puts [exec python3 $flow_dir/../scripts/spare_sites.py $::env(RESULTS_DIR)/spare_sites_in.txt $::env(SPARE_RADIUS) \
  $::env(SPARE_BIN) $::env(RESULTS_DIR)/spare_sites.txt]

set sites_out [open $::env(RESULTS_DIR)/spare_sites.txt]
set centres [split [string trim [read $sites_out]] "\n"]
close $sites_out

# Late fixes gather in the register unit (status, settings, counters and their read path), so it gets
# more groups about the centre of its registers (SPARE_UNIT_GROUPS, UNIT:COUNT separated by commas).
# The unit's registers can stand on both sides of a macro, so that their mean falls on the macro:
# the groups aim at the register nearest that mean instead.
foreach entry [split $::env(SPARE_UNIT_GROUPS) ,] {
  lassign [split $entry :] unit extra
  set sum_x 0.0
  set sum_y 0.0
  set places {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match "${unit}.*" [$inst getName]]} {
      set box [$inst getBBox]
      set place_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set place_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set sum_x [expr {$sum_x + $place_x}]
      set sum_y [expr {$sum_y + $place_y}]
      lappend places [list $place_x $place_y]
    }
  }
  if {[llength $places] == 0} {
    error "spares: no registers of $unit"
  }
  set mean_x [expr {$sum_x / [llength $places]}]
  set mean_y [expr {$sum_y / [llength $places]}]
  set nearest {}
  set nearest_distance 1e18
  foreach place $places {
    lassign $place place_x place_y
    set distance [expr {abs($place_x - $mean_x) + abs($place_y - $mean_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $place
    }
  }
  puts [format "spares: %s registers' mean (%.2f, %.2f), nearest register at (%.2f, %.2f)" \
    $unit $mean_x $mean_y {*}$nearest]
  for {set index 0} {$index < $extra} {incr index} {
    lappend centres $nearest
  }
}

set groups 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set spot [free_start [expr {round($centre_x * $dbu)}] [expr {round($centre_y * $dbu)}] $spare_width]
  if {$spot eq ""} {
    error "spares: no free row segment within $::env(SPARE_WINDOW) um of ($centre_x, $centre_y)"
  }
  lassign $spot start pair

  set group "spare_$groups"
  set low_net [odb::dbNet_create $block ${group}_tie_low]
  foreach row $pair masters $spare_masters {
    lassign $row row_y row_x0 row_x1 orient
    dict lappend taken "$row_y $row_x0" [list $start [expr {$start + $spare_width}]]
    set cell_x $start
    foreach entry $masters {
      lassign $entry kind master
      set inst [odb::dbInst_create $block $master ${group}_$kind]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus LOCKED
      incr cell_x [$master getWidth]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        # The scan stitching joins each flop's SI to its chain.
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect $clock_net}
          SE {$iterm connect $scan_en_net}
          SI {}
          default {$iterm connect $low_net}
        }
      }
      if {[string match tielo* $kind]} {
        [$inst findITerm L] connect $low_net
      }
      # Flops are left free of dont_touch, which stops the tree builder. Their place is locked.
      if {![string match sdfh* $kind]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $low_net setDoNotTouch 1
  puts $spare_list [format "%s\t%.3f\t%.3f\t%d" $group [expr {double($start + $spare_width / 2) / $dbu}] \
    [expr {double([lindex $pair 0 0] + $row_height) / $dbu}] $spare_count]
  incr groups
}
close $spare_list
puts [format "spares: %d groups of %d cells, %.3f um wide on two rows" $groups $spare_count [expr {double($spare_width) / $dbu}]]

# revision tie cells
# They come from the RTL, one per bit of ID[7:0]. They and their nets stay as they are through every repair.
set revision_cells 0
foreach inst [$block getInsts] {
  if {[string match {u_revision*} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_cells
  }
}
if {$revision_cells != 8} {
  error "spares: $revision_cells revision tie cells, 8 expected"
}

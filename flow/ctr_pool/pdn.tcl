source flow/partition_grid.tcl
source flow/ctr_pool/outline.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Channel rails, M5 straps, and the M8 and M9 mesh
#
# The M8 straps follow the partitions' drop points (flow/partition_grid.tcl): 1 um wide,
# VSS and VDD in turn every 2.457 um, so that the stacks onto each partition's M5 supply
# pins stand every 4.914 um along each strap, in both bank rows. pdngen centres the first
# strap (VSS) its offset above the core's origin. With that pitch the margin rows above and
# below the partitions reach straps of both nets, and need no pair of their own.
# The bumps sit on the M9 straps at x = 10 um (VSS) and 30 um (VDD) every 40 um. The other
# M9 straps carry no bump, and only shorten the current's path along M8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
set core_y [lindex $core_area 1]
add_pdn_stripe -grid core -layer M8 -width $drop_width \
  -spacing [expr {$drop_pitch / 2 - $drop_width}] -pitch $drop_pitch \
  -offset [expr {[dict get $drop_centre VSS] - $core_y}]
foreach {offset spacing} {10 18 20 3 35 3 5 8} {
  add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing $spacing -pitch 40.000 -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# ASAP7's deck wants 45 nm between V6 cuts and the M8-M9 cuts farther apart than
# pdngen's default arrays. M6 may be at most 0.64 um wide across its direction. The M5-M8
# stacks keep 4 rows of cuts: with twice as many stacks as under the earlier 9.828-um M8
# pattern, that keeps about the same share of M6 tracks over the partitions free.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.340 0.080} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, whose M5 straps are their supply pins
# A halo of 0.2 um to the north and south lets the channel's M5 straps reach the rails
# of the second row from a partition's edge. With 0.5 um those rails had no via to M5.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ctr_bank ctr_index} \
  -halo {0.5 0.2 0.5 0.2}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.340 0.080} -max_rows 4

pdngen

# Every supply pin of every partition lies under an M8 strap of its net and carries a stack.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m8 [[ord::get_db_tech] findLayer M8]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m8_straps {}
  set stacks [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M5"} {
          dict lappend stacks [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      } elseif {[$box getTechLayer] eq $m8} {
        lappend m8_straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set missing 0
  set pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
      error "[$inst getName]: orientation $orient not handled"
    }
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m5} {
          continue
        }
        set x1 [expr {[$box xMin] + [$shape xMin]}]
        set x2 [expr {[$box xMin] + [$shape xMax]}]
        if {$orient eq "R0"} {
          set y1 [expr {[$box yMin] + [$shape yMin]}]
          set y2 [expr {[$box yMin] + [$shape yMax]}]
        } else {
          set y1 [expr {[$box yMax] - [$shape yMax]}]
          set y2 [expr {[$box yMax] - [$shape yMin]}]
        }
        incr pins
        set covered 0
        foreach strap $m8_straps {
          if {[lindex $strap 0] <= $y1 && [lindex $strap 1] >= $y2} {
            set covered 1
          }
        }
        # pdngen centres a stack on its strap
        set stacked 0
        set x [expr {($x1 + $x2) / 2}]
        if {[dict exists $stacks $x]} {
          foreach y [dict get $stacks $x] {
            if {$y > $y1 && $y < $y2} {
              set stacked 1
              break
            }
          }
        }
        if {!$covered || !$stacked} {
          incr missing
          if {$missing <= 10} {
            puts "[$inst getName] $net_name pin at $x1 $y1: M8 [expr {$covered ? "yes" : "no"}], stack [expr {$stacked ? "yes" : "no"}]"
          }
        }
      }
    }
  }
  if {$missing > 0} {
    error "$net_name: $missing of $pins partition supply pins without an M8 strap or a stack"
  }
  puts "$net_name: all $pins partition supply pins under M8 with a stack"
}

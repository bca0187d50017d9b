# Counter memories
set memory_master fakeregfile_128x64
source flow/partition_pdn.tcl

# Supply pins at the top's drop points, from this stage on
set_supply_pins_at_drop_points

# Rail stubs beside the memories
# The rows stop 1.08 um west of each memory, and in the first two slices the M5 straps just
# west of the memory fall in that gap, so the last 4 to 5 um of each rail were fed from one
# side only. The bank's worst drop (0.76% of 0.8%, at a clock buffer beside sub-bank 1's
# memories) was there. Each rail that ends up to 1 um short of a strap of its net, and that
# strap at least 0.2 um clear of the memory, is drawn on to the strap's far edge and joined
# to it with the grid's own M2 to M5 stack. Slice 0's VDD strap stands 0.028 um from its
# memory and gets none.
proc add_rail_stubs {} {
  set block [ord::get_db_block]
  set vias {}
  foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      error "rail stubs: the grid has no via $name"
    }
    lappend vias $via
  }
  set clear [ord::microns_to_dbu 0.2]
  set reach [ord::microns_to_dbu 1.0]
  set stubs 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    set rails {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        switch [[$box getTechLayer] getName] {
          M5 { lappend straps $box }
          M1 - M2 { lappend rails [list $box $swire] }
        }
      }
    }
    foreach memory [$block getInsts] {
      if {![[$memory getMaster] isBlock]} {
        continue
      }
      set outline [$memory getBBox]
      foreach strap $straps {
        if {[$strap xMax] > [$outline xMin] - $clear || [$strap xMin] < [$outline xMin] - 2 * $reach} {
          continue
        }
        foreach rail $rails {
          lassign $rail box swire
          if {[$box yMin] < [$outline yMin] || [$box yMax] > [$outline yMax]} {
            continue
          }
          if {[$box xMax] >= [$strap xMin] || [$box xMax] < [$strap xMin] - $reach} {
            continue
          }
          set layer [$box getTechLayer]
          odb::dbSBox_create $swire $layer [$box xMax] [$box yMin] [$strap xMax] [$box yMax] FOLLOWPIN
          if {[$layer getName] eq "M2"} {
            set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach via $vias {
              odb::dbSBox_create $swire $via $x $y STRIPE
            }
            incr stubs
          }
        }
      }
    }
  }
  if {$stubs == 0} {
    error "rail stubs: none drawn"
  }
  puts "rail stubs: $stubs, each with an M2 to M5 stack"
}
add_rail_stubs

source flow/ctr_bank/outline.tcl
set place_density 0.60
set pin_halo 1.080
set memory_halo 0.540

# Sum loops
#
# Each memory's sum and write-back registers stand in a strip beside its data pins (the
# lower 19 um of the memory's west edge), so the read, add and write paths stay short.
set strip_width 6.0
set stack_bottom $bank_height
set strips [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] != "fakeregfile_128x64"} {
    continue
  }
  regexp {^(.*)\.u_(bytes|pkts)_mem\.u_ram$} [$inst getName] -> sub kind
  lassign [block_box $inst] x1 y1 x2 y2
  set stack_bottom [expr {min($stack_bottom, $y1)}]
  set right [expr {$x1 - $pin_halo}]
  set box [list [expr {$right - $strip_width}] $y1 $right [expr {$y1 + 19.0}]]
  dict lappend strips $sub $box
}

# Slices
#
# Each sub-bank's registers and the logic that feeds them, as far as it feeds no other
# sub-bank, stay in the sub-bank's column west of its memories, from the pin edge to the
# far side. The memories block M2 and M4, so a cell on the wrong side of one pulls
# its nets across it.
set owner [dict create]
for {set sub 0} {$sub < 4} {incr sub} {
  set flops [instances_named [list "g_sub\\\[$sub\\\]."]]
  set inputs {}
  set sinks [concat $flops [instances_named [list "g_sub\\\[$sub\\\].u_sub.u_bytes_mem" \
    "g_sub\\\[$sub\\\].u_sub.u_pkts_mem"]]]
  foreach inst $sinks {
    if {![[$inst getMaster] isSequential] && [[$inst getMaster] getType] != "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  foreach inst [concat $flops [fanin_logic $inputs 40]] {
    if {[$inst getGroup] != "NULL" || [[$inst getMaster] getType] == "BLOCK"} {
      continue
    }
    if {[dict exists $owner $inst] && [dict get $owner $inst] != $sub} {
      dict set owner $inst shared
    } else {
      dict set owner $inst $sub
    }
  }
}
for {set sub 0} {$sub < 4} {incr sub} {
  set members {}
  dict for {inst who} $owner {
    if {$who == $sub} {
      lappend members $inst
    }
  }
  set x1 [expr {$sub * $slice_width + ($sub > 0 ? 0.27 : 0)}]
  set x2 [expr {($sub + 1) * $slice_width - ($sub < 3 ? 0.27 : 0)}]
  set column_right [expr {($sub + 1) * $slice_width - 8.36 - $pin_halo}]
  set top [expr {$bank_height - 0.270}]

  guide_instances "slice$sub" [list $x1 0.270 $column_right $top] $members
}

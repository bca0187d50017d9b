# Scan chains of a structural netlist, traced from scan_in[k] through SI and QN to scan_out[k]
#   tclsh trace_chains.tcl TOP CHAINS|auto NETLIST...
# Prints one CHAIN line per chain, a FLOPS line and a MASTER line per leaf cell type.
# Buffers pass a chain on, inverters flip it, and a partition instance adds its own chain.

lassign $argv top chain_count
set files [lrange $argv 2 end]

proc bare {name} {
  return [string trim [string trimleft [string trim $name] "\\"]]
}

# Bits of a connection, most significant first
proc expand {module expr} {
  set expr [string trim $expr]
  if {$expr eq ""} {
    return {}
  }
  if {[string index $expr 0] eq "\{"} {
    set bits {}
    foreach part [split [string range $expr 1 end-1] ","] {
      lappend bits {*}[expand $module $part]
    }
    return $bits
  }
  set name [bare $expr]
  if {[regexp {^([^\[]+)\[(\d+):(\d+)\]$} $name -> base high low]} {
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set i $high} {$i != $low + $step} {incr i $step} {
      lappend bits "$base\[$i\]"
    }
    return $bits
  }
  if {[dict exists $::range $module $name]} {
    lassign [dict get $::range $module $name] high low
    set bits {}
    for {set i $high} {$i >= $low} {incr i -1} {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  return [list $name]
}

# Netlist
set range [dict create]
set ports [dict create]
set modules {}
foreach file $files {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text "" text
  regsub -all {\mendmodule\M} $text "endmodule;" text

  set module ""
  foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module (\S+?) ?\(} $statement -> module]} {
      lappend modules $module
      dict set ::insts $module {}
      continue
    }
    if {$statement eq "endmodule"} {
      set module ""
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^(input|output|inout|wire) (\[(\d+):(\d+)\] )?(.+)$} $statement -> kind - high low names]} {
      foreach name [split $names ","] {
        set name [bare $name]
        if {$high ne ""} {
          dict set range $module $name [list $high $low]
        }
        if {$kind ne "wire"} {
          dict set ports $module $name $kind
        }
      }
      continue
    }
    if {[regexp {^assign (.+?) = (.+)$} $statement -> left right]} {
      foreach to [expand $module $left] from [expand $module $right] {
        lappend ::sinks($module/$from) [list assign $to]
      }
      continue
    }
    if {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> master name pins]} {
      set name [bare $name]
      set connections [dict create]
      foreach {- pin expr} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(([^()]*)\)} $pins] {
        dict set connections $pin [expand $module $expr]
      }
      dict set ::insts $module $name [list $master $connections]
    }
  }
}

if {[lsearch -exact $modules $top] < 0} {
  puts "ERROR no module $top in the netlist"
  exit 1
}

# Sinks by net, after every module is known, so partition pins can be split into bits
foreach module $modules {
  dict for {name inst} [dict get $::insts $module] {
    lassign $inst master connections
    dict for {pin bits} $connections {
      if {[lsearch -exact $modules $master] >= 0} {
        set widths [dict get $range $master]
        if {[dict exists $widths $pin]} {
          lassign [dict get $widths $pin] high low
          set index $high
          foreach bit $bits {
            lappend ::sinks($module/$bit) [list $name "$pin\[$index\]"]
            incr index -1
          }
          continue
        }
      }
      foreach bit $bits {
        lappend ::sinks($module/$bit) [list $name $pin]
      }
    }
  }
}

proc pin_net {module inst pin} {
  lassign [dict get $::insts $module $inst] master connections
  if {[regexp {^(.+)\[(\d+)\]$} $pin -> base index] && [dict exists $connections $base]} {
    lassign [dict get $::range $master $base] high low
    return [lindex [dict get $connections $base] [expr {$high - $index}]]
  }
  if {[dict exists $connections $pin]} {
    return [lindex [dict get $connections $pin] 0]
  }
  return ""
}

proc is_scan_out {module net} {
  if {![regexp {^(scan_out)\[\d+\]$} $net -> base]} {
    return 0
  }
  return [expr {[dict exists $::ports $module $base] && [dict get $::ports $module $base] eq "output"}]
}

# Scan inputs that a net reaches through buffers and inverters
proc targets {module net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net flip
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[is_scan_out $module $net]} {
      lappend found [list port $net $flip]
    }
    if {![info exists ::sinks($module/$net)]} {
      continue
    }
    foreach sink $::sinks($module/$net) {
      lassign $sink inst pin
      if {$inst eq "assign"} {
        lappend queue [list $pin $flip]
        continue
      }
      set master [lindex [dict get $::insts $module $inst] 0]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $flip]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
        lappend queue [list [pin_net $module $inst Y] $flip]
      } elseif {$pin eq "A" && [string match INV* $master]} {
        lappend queue [list [pin_net $module $inst Y] [expr {!$flip}]]
      } elseif {[regexp {^scan_in\[} $pin] && [lsearch -exact $::modules $master] >= 0} {
        lappend found [list partition $inst:$pin $flip]
      }
    }
  }
  return $found
}

# Follows a chain from a net to a scan_out port: {ok flops inversions port} or {broken reason}
proc trace {module net} {
  set flops 0
  set flips 0
  set visited [dict create]
  while {1} {
    set found [targets $module $net]
    if {[llength $found] == 0} {
      return [list broken "net $net in $module reaches no scan input or port"]
    }
    if {[llength $found] > 1} {
      return [list broken "net $net in $module reaches [llength $found] scan inputs or ports"]
    }
    lassign [lindex $found 0] kind where flip
    set flips [expr {$flips + $flip}]
    switch $kind {
      port {
        return [list ok $flops $flips $where]
      }
      flop {
        if {[dict exists $visited $where]} {
          return [list broken "loop at $where in $module"]
        }
        dict set visited $where 1
        incr flops
        incr flips
        set net [pin_net $module $where QN]
        if {$net eq ""} {
          return [list broken "QN of $where in $module is open"]
        }
      }
      partition {
        lassign [split $where :] inst pin
        set master [lindex [dict get $::insts $module $inst] 0]
        set inner [trace $master $pin]
        if {[lindex $inner 0] ne "ok"} {
          return $inner
        }
        lassign $inner - inner_flops inner_flips port
        set flops [expr {$flops + $inner_flops}]
        set flips [expr {$flips + $inner_flips}]
        set net [pin_net $module $inst $port]
        if {$net eq ""} {
          return [list broken "$port of $inst in $module is open"]
        }
      }
    }
  }
}

# Scan flip-flops in a module and the partitions below it
proc flop_count {module} {
  set count 0
  dict for {name inst} [dict get $::insts $module] {
    set master [lindex $inst 0]
    if {[string match SDF* $master]} {
      incr count
    } elseif {[lsearch -exact $::modules $master] >= 0} {
      incr count [flop_count $master]
    }
  }
  return $count
}

# Chains of the top, by default as many as scan_in has bits
if {$chain_count eq "auto"} {
  if {![dict exists $range $top scan_in]} {
    puts "ERROR $top has no scan_in bus"
    exit 1
  }
  set chain_count [expr {[lindex [dict get $range $top scan_in] 0] + 1}]
}
puts "CHAINS $chain_count"
set chained 0
for {set k 0} {$k < $chain_count} {incr k} {
  set result [trace $top "scan_in\[$k\]"]
  if {[lindex $result 0] ne "ok"} {
    puts "CHAIN $k broken [lindex $result 1]"
    continue
  }
  lassign $result - flops flips port
  if {$port ne "scan_out\[$k\]"} {
    puts "CHAIN $k broken ends at $port"
    continue
  }
  puts "CHAIN $k flops $flops inversions $flips"
  incr chained $flops
}
puts "FLOPS total [flop_count $top] chained $chained"

set masters [dict create]
foreach module $modules {
  dict for {name inst} [dict get $::insts $module] {
    set master [lindex $inst 0]
    if {[lsearch -exact $modules $master] < 0} {
      dict set masters $master 1
    }
  }
}
foreach master [lsort [dict keys $masters]] {
  puts "MASTER $master"
}

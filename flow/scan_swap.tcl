# Scan flip-flops in place of plain ones, before placement
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of its size and Vt, with SE on scan_en.
# SI sits on the flop's own D net until the chains are stitched, so shift mode captures as functional mode does.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge size vt]} {
    if {[string match DFF* $master]} {
      lappend kept "[$inst getName] ($master)"
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm SI] connect $data
  [$scan findITerm SE] connect $scan_enable
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  if {$placed} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

puts "scan_swap: $swapped flip-flops now scan flip-flops"
foreach flop $kept {
  puts "scan_swap: kept $flop, which has no scan twin"
}

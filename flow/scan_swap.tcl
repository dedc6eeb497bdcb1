# Scan flop swap

source flow/setup.tcl
read_db $out_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop for its scan twin
# Each flop is rebuilt under its own name with the scan master, so the
# register names of synthesis survive. SCE goes to scan_en; SCD is left for
# the stitching after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__df(\w+)_(\d+)$} $master_name -> kind drive]} continue
  set scan_master [$db findMaster sky130_fd_sc_hd__sdf${kind}_$drive]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name ([$inst getName])"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped"

# Every flop must now be a scan flop
# Latches (dlx, dlr) count too; delay cells (dlygate) are not storage.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(df|edf|dlx|dlr)} $master_name]} {
    error "scan_swap: [$inst getName] is still $master_name"
  }
}

write_db $out_dir/4_1_scan.odb

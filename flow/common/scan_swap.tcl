# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Skip the synchronizer flops listed by synthesis
set skip {}
if {[info exists ::env(SCAN_EXCLUDE)] && [file exists $::env(SCAN_EXCLUDE)]} {
  set skip [split [string trim [read [open $::env(SCAN_EXCLUDE)]]] "\n"]
}

# Find or make the scan enable net
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Replace each DFFHQN by the SDFH of the same size and threshold
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    continue
  }
  set name [$inst getName]
  if {[string map {\\ {}} $name] in $skip} {
    incr kept
    continue
  }
  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}.scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer flops left alone"

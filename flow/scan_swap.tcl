# Scan flop swap

set flow_dir [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow_dir/read_design.tcl
read_db $::env(FLOORPLAN_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Replace a flop by its scan twin under the same name
# odb swaps masters only between cells of the same pins, so the flop is rebuilt and its nets moved over.
proc replace_flop {block inst scan_master scan_enable_net} {
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    set iterm [$scan findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan: [$scan_master getName] has no pin $pin for $name"
    }
    $iterm connect $net
  }
  [$scan findITerm SE] connect $scan_enable_net
  if {$group ne "NULL"} {
    $group addInst $scan
  }
}

# Swap every core and APB flop for its scan twin
# The TAP sets up the test, so its flops stay plain.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
    continue
  }
  if {[string match "u_tap.*" [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }
  replace_flop $block $inst $scan_master $scan_enable_net
  incr swapped
}
global_connect

# Report what stays unscanned
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name] && ![string match "u_tap.*" [$inst getName]]} {
    lappend plain "[$inst getName] ($name)"
  }
}
puts "scan: swapped $swapped flops, kept $kept TAP flops plain"
if {[llength $plain]} {
  error "scan: [llength $plain] flops outside the TAP have no scan twin: [lrange $plain 0 9]"
}

write_db $out/$::env(DESIGN_NAME).scan.odb
write_def $out/$::env(DESIGN_NAME).scan.def
puts "scan: wrote $out/$::env(DESIGN_NAME).scan.odb"

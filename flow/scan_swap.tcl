set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive and Vt. SI is looped to the flop's own QN until the
# chains are stitched, so no input floats and shift mode already sees a local scan path.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    if {[regexp {^(DFF|ASYNC_DFF)} $name]} { lappend kept "[$inst getName] ($name)" }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set loop [dict get $nets QN]
  if {$loop eq "NULL"} {
    set loop [odb::dbNet_create $block ${inst_name}_scan_loop]
    [$scan_inst findITerm QN] connect $loop
  }
  [$scan_inst findITerm SI] connect $loop
  incr swapped
}

# CLOCK GATE TEST ENABLES
# Yosys ties SE of the gates that it infers low. They take scan_en like the RTL's own gates, so every gated
# register clocks in shift mode.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

# CONSTANT CLOCK GATES
# An inferred gate whose enable became a tie-high cell after mapping passes every edge, and OpenSTA times none
# of its registers (no rising edge passes an ICG with ENA held at 1). The gate is removed and its registers
# take its input clock. The RTL's own gates are only reported.
set removed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm ENA] getNet]
  if {$enable eq "NULL"} continue
  set tied 0
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} { set tied [$iterm getInst] }
  }
  if {$tied eq 0} continue
  if {![regexp {^_[0-9]+_$} [$inst getName]]} {
    puts "Scan swap: RTL clock gate [$inst getName] has its enable tied high"
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  if {[llength [$enable getITerms]] == 1} {
    odb::dbInst_destroy $tied
    odb::dbNet_destroy $enable
  }
  incr removed
}

puts "Scan swap: $removed inferred clock gates with a tied-high enable removed"
puts "Scan swap: $swapped flops replaced by SDFH, $moved clock gate test enables moved to scan_en"
foreach name $kept {
  puts "Scan swap: kept $name"
}

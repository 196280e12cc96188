# The RTL ties scan_out low, and the testbench holds it to 0 in functional operation. Each chain's last QN
# therefore reaches its port through an AND with scan_en, placed at the port buffer.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set enable_net [[[$block findInst scan_en_buffer] findITerm Y] getNet]

for {set index 0} {$index < 21} {incr index} {
  set buffer [$block findInst scan_out_buffer_$index]
  set buffer_input [$buffer findITerm A]
  set shift_net [$buffer_input getNet]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $shift_net
  [$gate findITerm B] connect $enable_net
  set gated_net [odb::dbNet_create $block scan_out_gated_$index]
  $buffer_input disconnect
  $buffer_input connect $gated_net
  [$gate findITerm Y] connect $gated_net
}

global_connect
detailed_placement
puts "Scan output gate: 21 scan outputs gated by scan_en"

# The faults of tests/cases/floorplan_faults.tcl for the six-bank part, whose state macros are flipped, and four spare-cell faults.
# UTILISATION
# Unconnected buffers worth a tenth of the core.
set filler [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set added [expr {int(0.10 * [core_area] / [master_area $filler])}]
for {set index 0} {$index < $added} {incr index} {
  odb::dbInst_create [block] $filler fault_filler_$index
}

# PIN SIDE
# An acknowledgment pin moved to the east edge.
set port [[block] findBTerm ack_valid]
set die [[block] getDieArea]
foreach pin [$port getBPins] {
  set layer [[lindex [$pin getBoxes] 0] getTechLayer]
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 50}] $middle [$die xMax] [expr {$middle + 24}]
$pin setPlacementStatus PLACED

# MACRO ORIENTATION
# A state macro unflipped, with its read data turned away from the middle.
set state [lindex [insts_of_master fakeram_256x128] 2]
$state setPlacementStatus PLACED
$state setOrient MY
$state setPlacementStatus FIRM

# ROUTING LAYERS
set layers(signal_max) M8
set_layers

# SCAN CHAINS
# Chain 2 cut short after ten flops: the rest hang from the scan input.
lassign [trace_chain 2] chain
[[lindex $chain 10] findITerm SI] connect [[[block] findBTerm scan_in\[2\]] getNet]

# SPARES
# One spare gate's input taken off its tie, one cluster's cells removed, one
# spare flop clocked straight from core_clk past its cluster's gate, one
# reset tap moved onto its cluster's low tie, and one spare clock gate moved
# 30 um out of its cluster, as a tree stage that takes it for a design gate
# would.
set gate [[block] findInst spare_3_8_NAND2xp5_ASAP7_75t_R]
$gate setDoNotTouch 0
[$gate findITerm A] disconnect
foreach inst [[block] getInsts] {
  if {[string match spare_20_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
set flop [[block] findInst spare_5_20_DFFASRHQNx1_ASAP7_75t_R]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect [[[block] findBTerm core_clk] getNet]
set tap [[block] findInst spare_7_4_BUFx2_ASAP7_75t_R]
$tap setDoNotTouch 0
[$tap findITerm A] disconnect
[$tap findITerm A] connect [[block] findNet spare_7_tie_low]
set gate [[block] findInst spare_9_3_ICGx1_ASAP7_75t_R]
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation [expr {$x + [dbu 30.0]}] $y

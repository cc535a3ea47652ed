# A spare that a change left half made: one input of a free NOR3 of the first
# cluster taken off its tie onto the buffered reset, with its output free.
set gate [[block] findInst spare_18_8_NOR3xp33_ASAP7_75t_R]
$gate setDoNotTouch 0
set input [$gate findITerm A]
$input disconnect
$input connect [[block] findNet eco2_core_rst]

# A used spare left on its tie, for the used spare check: the NAND2 of the trigger
# interrupt's write side takes its B input back from apb_pwdata[6] to its group's low tie.
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]

set inst [$block findInst spare_band101_nand2_1]
set tie [$block findNet spare_band101_low]
if {$inst eq "NULL" || $tie eq "NULL"} { error "no spare_band101_nand2_1 or spare_band101_low in $::env(CHECK_SOURCE)" }
puts "spare_band101_nand2_1/B was on [[[$inst findITerm B] getNet] getName]"
$tie setDoNotTouch 0
[$inst findITerm B] disconnect
[$inst findITerm B] connect $tie
$tie setDoNotTouch 1

write_db $::env(CHECK_OUTPUT)
